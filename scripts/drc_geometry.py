"""The metal at each of the router's markers, measured in the GDS with every shape of a layer merged

The router's rule check (eco/b_drc.tcl) judges each wire, via and pin shape on its own. The GDS,
which the sign-off DRC's deck reads, merges the shapes of a layer into polygons. For each marker of
a list from scripts/drc_compare.py (TYPE<tab>LAYER<tab>X1 Y1 X2 Y2 in DBU<tab>...), this script takes
the merged metal of the marker's layer within REACH um of the marker's box and measures there:
  space: the least distance between two edges (of two polygons, or a notch of one), euclidean,
         among the edge pairs under 40 nm whose box touches the marker's box, and the length over
         which that pair's edges face each other (run; 0 for a corner facing a corner);
  width: the least width among the edge pairs under 40 nm that touch the marker's box.
It prints one line a marker with both figures (or "none" under 40 nm) and counts by rule and layer
how many markers have a space under the layer's least spacing, a corner facing a corner under the
corner spacing (20 nm on M2 and M3), or a width under the least width (the kit's technology LEF:
18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7).

  $PYTHON_EXE scripts/drc_geometry.py MARKERS GDS DBU_PER_UM OUT [REACH]

It fails when the GDS has no such layer or top cell, or on a line that it cannot read.
"""

import collections
import sys

import klayout.db as db

# ASAP7 GDS layers of the routing metals (the platform's layer map), and the least spacing and
# width of each in the technology LEF, nm
LAYERS = {"M2": (20, 18, 18), "M3": (30, 18, 18), "M4": (40, 24, 24), "M5": (50, 24, 24),
          "M6": (60, 32, 32), "M7": (70, 32, 32)}
PROBE_NM = 40
# The corner-to-corner spacing of LEF58_CORNERSPACING (CONVEXCORNER), nm
CORNER = {"M2": 20, "M3": 20}


def run_length(pair):
    """Length over which the pair's two edges face each other (0 for a corner to a corner)"""
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    elif first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    else:
        return 0
    return max(0, high - low)


def least(pairs, touch):
    best = None
    for pair in pairs.each():
        if not pair.bbox().touches(touch):
            continue
        key = (pair.distance(), -run_length(pair))
        if best is None or key < best:
            best = key
    return best


def main(markers_path, gds_path, dbu_per_um, out_path, reach):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"drc_geometry: no top cell in {gds_path}")
    scale = 1.0 / (dbu_per_um * layout.dbu)
    indices = {}
    for name, (number, _, _) in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"drc_geometry: no layer {number}/0 ({name}) in {gds_path}")
        indices[name] = index
    counts = collections.defaultdict(lambda: [0, 0, 0])
    with open(markers_path) as stream, open(out_path, "w") as out:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or len(fields[2].split()) != 4 or fields[1] not in LAYERS:
                sys.exit(f"drc_geometry: line {number} of {markers_path} not read: {line!r}")
            x0, y0, x1, y1 = (round(int(v) * scale) for v in fields[2].split())
            marker = db.Box(x0, y0, x1, y1)
            grow = round(reach / layout.dbu)
            region = db.Region(top.begin_shapes_rec_touching(indices[fields[1]], marker.enlarged(grow, grow)))
            region.merge()
            probe = round(PROBE_NM / 1000 / layout.dbu)
            touch = marker.enlarged(1, 1)
            space = least(region.space_check(probe, False, db.Metrics.Euclidian), touch)
            width = least(region.width_check(probe, False, db.Metrics.Euclidian), touch)
            _, min_space, min_width = LAYERS[fields[1]]
            space_nm = None if space is None else space[0] * layout.dbu * 1000
            run_nm = None if space is None else -space[1] * layout.dbu * 1000
            width_nm = None if width is None else width[0] * layout.dbu * 1000
            row = counts[(fields[0], fields[1])]
            row[0] += 1
            # Under the least spacing, or a corner facing a corner (no run) under the corner rule
            if space_nm is not None and (space_nm < min_space - 1e-6 or
                                         (run_nm <= 0 and space_nm < CORNER.get(fields[1], 0) - 1e-6)):
                row[1] += 1
            if width_nm is not None and width_nm < min_width - 1e-6:
                row[2] += 1
            text = lambda value: "none" if value is None else f"{value:.1f}"
            out.write(f"{line.rstrip(chr(10))}\tspace {text(space_nm)}\trun {text(run_nm)}\twidth {text(width_nm)}\n")
    print(f"drc_geometry: {gds_path}, merged metal within {reach} um of each marker")
    print(f"{'rule':28s} {'layer':5s} {'markers':>7s} {'space under':>11s} {'width under':>11s}")
    for (rule, layer), row in sorted(counts.items(), key=lambda item: (-item[1][0], item[0])):
        print(f"{rule:28s} {layer:5s} {row[0]:7d} {row[1]:11d} {row[2]:11d}")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4],
         float(sys.argv[5]) if len(sys.argv) == 6 else 0.2)
