"""Which of the router's markers lie in the windows that the sign-off DRC judged, and what its deck found there

The sign-off command's DRC runs the flow's KLayout deck on some of the die's windows (window*.gds in
its drc folder) and lists every marker of the deck in violations.txt (RULE X1 Y1 X2 Y2, um). The
windows are the die cut into a grid of about 10 um (248.4 by 155.52 um: 25 by 16, 400 windows, as the
command's note counts them). Each window's GDS holds the shapes that touch its window, so the window
is the grid cell that holds the centre of the x range of its M3 shapes (vertical wires, GDS layer 30)
and the y range of its M2 shapes (horizontal, GDS layer 20).
For each marker of a list from scripts/drc_compare.py (TYPE<tab>LAYER<tab>X1 Y1 X2 Y2 in DBU<tab>...),
this script tells whether it lies in a judged window and, if so, which deck markers lie within
MARGIN um of it, and prints the counts by rule and layer.

  $PYTHON_EXE scripts/drc_windows.py MARKERS DRC_FOLDER DBU_PER_UM [MARGIN]

It fails when the folder has no window or no violations.txt, or a line that it cannot read.
"""

import collections
import glob
import os
import sys

import klayout.db as db


def windows(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = []
        for layer in (30, 20):
            index = layout.find_layer(layer, 0)
            if index is None:
                sys.exit(f"drc_windows: no layer {layer}/0 in {path}")
            box = top.dbbox_per_layer(index)
            if box.empty():
                sys.exit(f"drc_windows: layer {layer}/0 empty in {path}")
            boxes.append(box)
        die = top.dbbox()
        columns, rows = round(die.width() / 10), round(die.height() / 10)
        pitch_x, pitch_y = die.width() / columns, die.height() / rows
        column = int(((boxes[0].left + boxes[0].right) / 2 - die.left) // pitch_x)
        row = int(((boxes[1].bottom + boxes[1].top) / 2 - die.bottom) // pitch_y)
        found.append((os.path.basename(path), die.left + column * pitch_x, die.bottom + row * pitch_y,
                      die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y))
    if not found:
        sys.exit(f"drc_windows: no window*.gds in {folder}")
    if len({window[1:] for window in found}) != len(found):
        sys.exit(f"drc_windows: two windows of {folder} fall on one grid cell")
    return found


def deck_markers(folder):
    path = os.path.join(folder, "violations.txt")
    markers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_windows: line {number} of {path} not read: {line!r}")
            markers.append((fields[0], *map(float, fields[1:])))
    return markers


def main(markers_path, folder, dbu, margin):
    judged = windows(folder)
    deck = deck_markers(folder)
    rows = collections.defaultdict(lambda: [0, 0, 0, collections.Counter()])
    with open(markers_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or len(fields[2].split()) != 4:
                sys.exit(f"drc_windows: line {number} of {markers_path} not read: {line!r}")
            x0, y0, x1, y1 = (int(v) / dbu for v in fields[2].split())
            row = rows[(fields[0], fields[1])]
            row[0] += 1
            inside = [w for w in judged if w[1] <= x0 and x1 <= w[3] and w[2] <= y0 and y1 <= w[4]]
            if not inside:
                continue
            row[1] += 1
            near = [m[0] for m in deck if m[1] <= x1 + margin and x0 - margin <= m[3]
                    and m[2] <= y1 + margin and y0 - margin <= m[4]]
            if near:
                row[2] += 1
                row[3].update(set(near))
    print(f"drc_windows: {len(judged)} judged windows, {len(deck)} deck markers, margin {margin} um")
    print(f"{'rule':28s} {'layer':5s} {'markers':>7s} {'judged':>7s} {'deck near':>9s}  deck rules near")
    for (rule, layer), row in sorted(rows.items(), key=lambda item: (-item[1][0], item[0])):
        rules = ", ".join(f"{name} {count}" for name, count in row[3].most_common())
        print(f"{rule:28s} {layer:5s} {row[0]:7d} {row[1]:7d} {row[2]:9d}  {rules}")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]) if len(sys.argv) == 5 else 0.1)
