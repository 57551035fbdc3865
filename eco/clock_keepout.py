"""Keep-out for the B-stepping's new cells under the clock wires on M2

With every clock wire held through the route, eco-b-12's first full route left 4 violations, all
M2 shorts at the output pin of a new buffer (three BUFx2 and a BUFx6f of the slew repair) that
legalization had put beside a flop of a gated clock, under an M2 shape of that clock's leaf net:
the pin's access on M2 was taken by a wire that the router may not move. New and moved cells are
therefore kept off the sites under the clock nets' M2 shapes while they are legalized.

  add    IN.odb OUT.odb KEEPOUT.txt   hard placement blockages, marked by a property, over the sites under every clock
                                      wire's M2 segments and vias (each widened by one M1 pitch
                                      in x and one M2 pitch in y, merged along each row); the
                                      intervals are listed in KEEPOUT.txt (row y, x from, x to)
  check  IN.odb START.odb KEEPOUT.txt fails if a cell that is not in START.odb, or that moved
                                      from its place there, overlaps an interval, or if IN.odb
                                      still has a marked blockage or another count of blockages

The repair session (eco/b_stepping.tcl) legalizes with the blockages in and destroys the marked
ones after.

  openroad -python -no_splash -exit eco/clock_keepout.py add|check ...
"""

import sys

import odb


def fail(text):
    print(f"clock_keepout: FAIL: {text}")
    sys.exit(1)


def row_spans(block):
    spans = sorted({(row.getBBox().yMin(), row.getBBox().yMax()) for row in block.getRows()})
    if not spans:
        fail("the database has no rows")
    return spans


def clock_boxes(block, layer_name):
    """Every segment and via of every clock net's wire that has a shape on the layer."""
    boxes = []
    nets = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        wire = net.getWire()
        if wire is None:
            fail(f"clock net {net.getName()} has no wire")
        nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() if box.getType() == odb.dbShape.TECH_VIA else box.getVia()
                    if via is None:
                        fail(f"net {net.getName()}: a via without its definition")
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    if layer_name in layers:
                        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                elif box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if nets == 0:
        fail("the database has no clock net")
    return nets, boxes


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


MARK = "cabac_clock_keepout"


def marked(block):
    return [b for b in block.getBlockages() if odb.dbBoolProperty_find(b, MARK) is not None]


def add(block, keepout_path):
    if marked(block):
        fail(f"the database has {len(marked(block))} keep-out blockages already")
    tech = block.getDb().getTech()
    m1_pitch = tech.findLayer("M1").getPitch()
    m2_pitch = tech.findLayer("M2").getPitch()
    if m1_pitch <= 0 or m2_pitch <= 0:
        fail("no M1 or M2 pitch in the technology")
    nets, boxes = clock_boxes(block, "M2")
    spans = row_spans(block)
    per_row = {}
    for x1, y1, x2, y2 in boxes:
        x1 -= m1_pitch
        x2 += m1_pitch
        y1 -= m2_pitch
        y2 += m2_pitch
        for low, high in spans:
            if y1 < high and y2 > low:
                per_row.setdefault((low, high), []).append((x1, x2))
    count = 0
    lines = []
    for (low, high), intervals in sorted(per_row.items()):
        for x1, x2 in merge(intervals):
            # One dbu inside the row, so that the blockage does not reach the rows beside it
            blockage = odb.dbBlockage_create(block, x1, low + 1, x2, high - 1)
            odb.dbBoolProperty_create(blockage, MARK, True)
            lines.append(f"{low} {high} {x1} {x2}")
            count += 1
    with open(keepout_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"clock_keepout: {len(boxes)} M2 shapes of {nets} clock nets; {count} blockages over the rows below them")


def check(block, start, keepout_path):
    left = len(marked(block))
    if left:
        fail(f"{left} keep-out blockages left in the database")
    if len(list(block.getBlockages())) != len(list(start.getBlockages())):
        fail(f"{len(list(block.getBlockages()))} blockages in the database, {len(list(start.getBlockages()))} at the start")
    rows = {}
    with open(keepout_path) as stream:
        for line in stream:
            if line.strip():
                low, high, x1, x2 = map(int, line.split())
                rows.setdefault((low, high), []).append((x1, x2))
    if not rows:
        fail(f"{keepout_path} lists no interval")
    before = {inst.getName(): inst.getLocation() for inst in start.getInsts()}
    checked = 0
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        name = inst.getName()
        if name in before and before[name] == inst.getLocation():
            continue
        checked += 1
        bbox = inst.getBBox()
        for (low, high), intervals in rows.items():
            if bbox.yMin() < high and bbox.yMax() > low:
                if any(bbox.xMin() < x2 and bbox.xMax() > x1 for x1, x2 in intervals):
                    inside.append(name)
                    break
    if inside:
        fail(f"{len(inside)} of {checked} new or moved cells lie under a clock wire on M2, {inside[0]} first")
    print(f"clock_keepout: {checked} new or moved cells, none under a clock wire on M2")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("add", "check"):
        fail("usage: clock_keepout.py add IN.odb OUT.odb KEEPOUT.txt | check IN.odb START.odb KEEPOUT.txt")
    db = odb.read_db(odb.dbDatabase.create(), sys.argv[2])
    if db is None:
        fail(f"cannot read {sys.argv[2]}")
    block = db.getChip().getBlock()
    if sys.argv[1] == "add":
        add(block, sys.argv[4])
        odb.write_db(db, sys.argv[3])
    else:
        start = odb.read_db(odb.dbDatabase.create(), sys.argv[3])
        if start is None:
            fail(f"cannot read {sys.argv[3]}")
        check(block, start.getChip().getBlock(), sys.argv[4])


main()
