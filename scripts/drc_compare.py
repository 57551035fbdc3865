"""Marker-by-marker compare of the router's rule check on two databases (A and B)

eco/b_drc.tcl writes two lists for a database: the violations between one signal net and a clock
net, and the others. Each line is TYPE<tab>LAYER<tab>X1 Y1 X2 Y2<tab>SOURCES (in the first list,
SIGNAL NET<tab>CLOCK NET). This script reads both lists of A and of B, keys each marker by its
rule, layer, box and sources, and prints for each rule and layer how many markers are in both
databases, in A alone and in B alone, and of those in B alone how many name one source only (the
router names one net where the other side is the same net or a shape that no net owns) and how
many name two. The markers in B alone are written to OUT (same line format, with the kind of
sources appended) for judgement against the deck.

  python3 scripts/drc_compare.py A_CLOCK A_OTHER B_CLOCK B_OTHER OUT

It fails on a missing file, a line that it cannot read, or a marker listed twice in one database.
"""

import collections
import sys


def read(paths):
    markers = {}
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 5:
                    sources = [fields[3], fields[4]]
                elif len(fields) == 4:
                    sources = [s.strip() for s in fields[3].split(",")]
                else:
                    sys.exit(f"drc_compare: line {number} of {path} not read: {line!r}")
                box = fields[2].split()
                if len(box) != 4 or not all(v.lstrip("-").isdigit() for v in box):
                    sys.exit(f"drc_compare: box not read on line {number} of {path}: {line!r}")
                if not fields[0] or not fields[1] or not all(sources):
                    sys.exit(f"drc_compare: empty field on line {number} of {path}: {line!r}")
                key = (fields[0], fields[1], tuple(int(v) for v in box), tuple(sources))
                if key in markers:
                    sys.exit(f"drc_compare: marker listed twice in {path}: {line!r}")
                markers[key] = sources
    return markers


def main(a_clock, a_other, b_clock, b_other, out_path):
    a = read([a_clock, a_other])
    b = read([b_clock, b_other])
    rows = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for key in a.keys() | b.keys():
        row = rows[key[:2]]
        if key in a and key in b:
            row[0] += 1
        elif key in a:
            row[1] += 1
        else:
            row[2] += 1
            row[3 if len(b[key]) == 1 else 4] += 1
    print(f"drc_compare: A {len(a)} markers, B {len(b)} markers")
    print(f"{'rule':28s} {'layer':5s} {'both':>6s} {'A only':>7s} {'B only':>7s} {'one net':>8s} {'two names':>9s}")
    total = [0, 0, 0, 0, 0]
    for (rule, layer), row in sorted(rows.items(), key=lambda item: (-item[1][2], item[0])):
        print(f"{rule:28s} {layer:5s} {row[0]:6d} {row[1]:7d} {row[2]:7d} {row[3]:8d} {row[4]:9d}")
        total = [t + r for t, r in zip(total, row)]
    print(f"{'all':28s} {'':5s} {total[0]:6d} {total[1]:7d} {total[2]:7d} {total[3]:8d} {total[4]:9d}")
    with open(out_path, "w") as stream:
        for key in sorted(k for k in b if k not in a):
            rule, layer, box, sources = key
            what = "one net" if len(sources) == 1 else "two names"
            stream.write(f"{rule}\t{layer}\t{' '.join(map(str, box))}\t{', '.join(sources)}\t{what}\n")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    for path in sys.argv[1:5]:
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"drc_compare: {error}")
    main(*sys.argv[1:])
