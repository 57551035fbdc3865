"""Boxes of the B-stepping's signal-clock violations for a layout picture (scripts/layout_image.py)

Takes the die and macro lines of a boxes file from scripts/layout_boxes.tcl and adds a 1 um square
at each place of each list that eco/b_drc.tcl wrote, coloured by the list's order: the first list
as 'hard' (red), the second as 'engine1' (orange), the third as 'engine0' (green), the fourth as
'init' (cyan).

  python3 scripts/drc_places.py LAYOUT.boxes OUT.boxes LIST1 [LIST2 ...]
"""

import sys

KINDS = ["hard", "engine1", "engine0", "init"]


def main(layout_path, out_path, lists):
    if not lists or len(lists) > len(KINDS):
        sys.exit("drc_places: give one to four lists")
    lines = [line for line in open(layout_path) if line.split()[0] in ("die", "macro")]
    if not any(line.startswith("die ") for line in lines):
        sys.exit(f"drc_places: no die line in {layout_path}")
    for kind, path in zip(KINDS, lists):
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"drc_places: line not read in {path}: {line!r}")
            x0, y0, x1, y1 = map(int, fields[2].split())
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            lines.append(f"{kind} {x - 500} {y - 500} {x + 500} {y + 500}\n")
    with open(out_path, "w") as stream:
        stream.writelines(lines)


main(sys.argv[1], sys.argv[2], sys.argv[3:])
