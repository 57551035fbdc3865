"""Replace the obstructions of an abstract LEF by a cover of the L-shaped core on M1 to M7.

Usage: python3 scripts/views/abstract_cover.py LEF_IN LEF_OUT DIE_WIDTH DIE_HEIGHT NOTCH_X NOTCH_Y

Every layer from M1 to M7 is obstructed over the die outside the notch, except on each pin's own
shapes. An edge pin on a signal layer also keeps a clearance of two tracks on the sides that run
along its edge, so that the chip's wire can reach it from outside. The supply pins, our M7 straps,
are reached from M8 and keep no clearance.
"""

import sys

LAYERS = [f"M{index}" for index in range(1, 8)]
SCALE = 10000
CLEARANCE = {"M1": 0.072, "M2": 0.072, "M3": 0.072, "M4": 0.096, "M5": 0.096, "M6": 0.128, "M7": 0.128}


def scaled(value):
    return round(float(value) * SCALE)


def parse(lines):
    pins = {}
    pin = None
    use = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            box = [scaled(value) for value in words[1:5]]
            pins.setdefault(layer, []).append((pin, use, box))
        elif words[0] == "POLYGON" and pin is not None:
            raise SystemExit(f"abstract_cover: pin {pin} has a polygon, which the cover does not handle")
    return pins


def windows(pins, layer, width, height):
    """Rectangles left open on one layer: the pins' shapes and the edge pins' side clearance."""
    clearance = scaled(CLEARANCE[layer])
    result = []
    for _, use, (x1, y1, x2, y2) in pins.get(layer, []):
        if use in ("POWER", "GROUND"):
            result.append((x1, y1, x2, y2))
        elif x1 <= 0 or x2 >= width:
            result.append((x1, max(0, y1 - clearance), x2, min(height, y2 + clearance)))
        elif y1 <= 0 or y2 >= height:
            result.append((max(0, x1 - clearance), y1, min(width, x2 + clearance), y2))
        else:
            raise SystemExit(f"abstract_cover: signal pin {_} on {layer} is not on the die's edge")
    return result


def cover(open_boxes, width, height, notch_x, notch_y):
    """The L-shaped core less the open boxes, as rectangles merged along y."""
    xs = sorted({0, width, notch_x} | {x for box in open_boxes for x in (box[0], box[2])})
    ys = sorted({0, height, notch_y} | {y for box in open_boxes for y in (box[1], box[3])})
    xs = [x for x in xs if 0 <= x <= width]
    ys = [y for y in ys if 0 <= y <= height]

    def covered(cx, cy):
        if cx > notch_x and cy > notch_y:
            return False
        return not any(box[0] < cx < box[2] and box[1] < cy < box[3] for box in open_boxes)

    columns = []
    for left, right in zip(xs, xs[1:]):
        cx = (left + right) / 2
        runs = []
        for bottom, top in zip(ys, ys[1:]):
            if covered(cx, (bottom + top) / 2):
                if runs and runs[-1][1] == bottom:
                    runs[-1][1] = top
                else:
                    runs.append([bottom, top])
        columns.append((left, right, [tuple(run) for run in runs]))

    rects = []
    for left, right, runs in columns:
        if rects and rects[-1][0][1] == left and rects[-1][1] == runs:
            rects[-1][0][1] = right
        else:
            rects.append(([left, right], runs))
    return [(x[0], y[0], x[1], y[1]) for x, runs in rects for y in runs]


def text(value):
    return f"{value / SCALE:.4f}".rstrip("0").rstrip(".")


def main():
    lef_in, lef_out = sys.argv[1:3]
    width, height, notch_x, notch_y = (scaled(value) for value in sys.argv[3:7])
    with open(lef_in) as stream:
        lines = stream.read().splitlines()
    pins = parse(lines)

    # Obstructions of the writer, on layers other than M1 to M7, are kept
    kept = []
    start = end = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            start = index
        elif start is not None and end is None and words == ["END"]:
            end = index
        elif start is not None and end is None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif start is not None and end is None and layer not in LAYERS and words:
            kept.append((layer, line))
    if start is None or end is None:
        raise SystemExit("abstract_cover: no OBS section in the abstract")

    body = ["  OBS"]
    count = 0
    for layer in LAYERS:
        body.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in cover(windows(pins, layer, width, height), width, height, notch_x, notch_y):
            body.append(f"      RECT {text(x1)} {text(y1)} {text(x2)} {text(y2)} ;")
            count += 1
    current = None
    for layer, line in kept:
        if layer != current:
            body.append(f"    LAYER {layer} ;")
            current = layer
        body.append(line)
    body.append("  END")

    with open(lef_out, "w") as stream:
        stream.write("\n".join(lines[:start] + body + lines[end + 1:]) + "\n")
    print(f"abstract_cover: {count} obstruction rectangles on M1 to M7, "
          f"{sum(len(pins.get(layer, [])) for layer in LAYERS)} pin shapes left open")


if __name__ == "__main__":
    main()
