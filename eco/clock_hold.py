"""Clock wires held through the B-stepping's detailed route

The requirements freeze the clock wires, and OpenROAD's detailed router rips up any net in a tile
that it repairs: neither the dont-touch mark nor a FIXED wire type holds one (eco-b-5 rerouted 367
of 1,638 clock nets). The router does not route special nets; it takes their special wiring as
fixed shapes of the net. So, for the routing session only:

  hold     every clock net becomes special, its wire's shapes are copied into special wiring, and
           its wire is detached from it and kept in the database, out of the router's sight; its
           global-route guides are removed, since the router stops on guides of a net that it
           does not route (DRT-0218, eco-b-7's first attempt);
  release  the special wiring is destroyed, the net is made a signal net again and gets its own
           wire back, and each wire is compared, item by item, with the one taken at the hold.

The router keeps the spacing of the default rule from the held shapes, not that of a clock net's
non-default rule. It does not keep the corner spacing of M2 to M4 from them (a special net's
shapes): eco-b-13 routed with 0 violations in the router's count, and the router's own check
found 324 corner-spacing violations between signal and clock nets once they were released, none
in the held database. It does keep that rule from routing obstructions (the same check, on the
held database with one clock net's shapes copied as obstructions, found the violation at that
net). So hold also copies every metal shape of the held wires above M1 (segments, patches and the
metal of vias) as a routing obstruction, marked by a property, and release removes them again.

Hold also removes the access points that the database keeps from A's route (each instance pin's
preferred points and each cell pin's sets). The router computes its own anyway, and writes them
back at its end; with the stored points left in, that write crashed on the held database
(odb::dbITerm::setAccessPoint in drt::io::Writer::updateDbAccessPoints, eco-b-7), and the router's
pin access alone showed the same crash in 8 minutes. With them removed, or with the same held
database read from DEF, which carries no access points, pin access ran through with the same
counts (run record Closure of the A-stepping, B-stepping with the clock wires held, second
attempt).

  openroad -python -no_splash -exit eco/clock_hold.py hold    IN.odb OUT.odb HELD.txt START.odb
  openroad -python -no_splash -exit eco/clock_hold.py release IN.odb OUT.odb HELD.txt REROUTED.txt
  openroad -python -no_splash -exit eco/clock_hold.py compare IN.odb START.odb REROUTED.txt

Compare, for a routing session run without the hold, lists the clock nets of IN.odb whose wire
differs, entry by entry, from the one in START.odb.

Hold also compares each clock wire with the one in START.odb, the A database that the ECO began
from, and fails on any difference, since the repair session must not change them either.
HELD.txt has a line a net: the net's name, the id of its detached wire and a digest of the wire's
decoded items. REROUTED.txt lists the nets whose wire at release differs from the hold (none is
expected, since the router never sees those wires); release fails on a missing or changed wire.
"""

import hashlib
import sys

import odb


def fail(text):
    print(f"clock_hold: FAIL: {text}")
    sys.exit(1)


WOP_RECT = 14
WOP_OPERAND = 11
WOP_MASK = 0x1F


def digest(wire):
    """A digest of the wire's encoding, entry by entry: any change to it changes the digest."""
    entries = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    return hashlib.sha256(repr(entries).encode()).hexdigest()[:32]


def rect_patches(wire):
    """The wire's patches (RECT entries) as (layer, x1, y1, x2, y2), from its last point and the
    four offsets of the encoding, since the path iterator leaves them out."""
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & WOP_MASK == WOP_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = []
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if len(patches) >= len(raw) or point is None or layer is None:
                fail(f"net {wire.getNet().getName()}: a patch without its place")
            index = raw[len(patches)]
            if index + 3 >= wire.length() or any(wire.getOpcode(index + k) & WOP_MASK != WOP_OPERAND for k in (1, 2, 3)):
                fail(f"net {wire.getNet().getName()}: patch {index} without its four offsets")
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            x, y = point
            patches.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    if len(patches) != len(raw):
        fail(f"net {wire.getNet().getName()}: {len(raw)} patches encoded, {len(patches)} decoded")
    return patches


MARK = "cabac_clock_copy"


def obstruct(block, layer, x1, y1, x2, y2):
    """A routing obstruction over one metal shape of a held clock wire, above M1; returns 1 if made."""
    if layer.getType() != "ROUTING" or layer.getRoutingLevel() < 2:
        return 0
    obstruction = odb.dbObstruction_create(block, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    odb.dbBoolProperty_create(obstruction, MARK, True)
    return 1


def marked_obstructions(block):
    return [o for o in block.getObstructions() if odb.dbBoolProperty_find(o, MARK) is not None]


def copy_shapes(net, wire):
    """Special wiring with every segment, via and patch of the wire, and a routing obstruction over
    each of their metal shapes above M1; returns the counts of shapes and obstructions."""
    block = net.getBlock()
    copies = 0
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    count = 0
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = shape.point.getX(), shape.point.getY()
                via = box.getTechVia() if box.getType() == odb.dbShape.TECH_VIA else box.getVia()
                if via is None:
                    fail(f"net {net.getName()}: a via without its definition")
                odb.dbSBox.create(swire, via, x, y, "NONE")
                for part in via.getBoxes():
                    if part.getTechLayer() is not None:
                        copies += obstruct(block, part.getTechLayer(), x + part.xMin(), y + part.yMin(),
                                           x + part.xMax(), y + part.yMax())
            elif box.isSegment():
                odb.dbSBox.create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                copies += obstruct(block, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            else:
                fail(f"net {net.getName()}: a wire shape of type {box.getType()} not copied")
            count += 1
    for layer, x1, y1, x2, y2 in rect_patches(wire):
        odb.dbSBox.create(swire, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "NONE")
        copies += obstruct(block, layer, x1, y1, x2, y2)
        count += 1
    if count == 0:
        fail(f"net {net.getName()}: a wire without shapes")
    return count, copies


def clear_access_points(db, block):
    """Removes the stored access points: every instance pin's preferred ones and each cell pin's
    sets, for every pin access index that an instance uses. Returns the count of pins cleared."""
    top = max((inst.getPinAccessIdx() for inst in block.getInsts()), default=-1)
    cleared = 0
    for iterm in block.getITerms():
        if iterm.getPrefAccessPoints():
            iterm.clearPrefAccessPoints()
            cleared += 1
    for lib in db.getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in range(top + 1):
                        mpin.clearPinAccess(index)
    left = sum(1 for iterm in block.getITerms() if iterm.getPrefAccessPoints())
    if left:
        fail(f"{left} instance pins kept their access points")
    return cleared


def hold(block, held_path, start):
    lines = []
    differ = []
    shapes = 0
    copies = 0
    if marked_obstructions(block):
        fail("the database has obstructions of an earlier hold")
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        if net.isSpecial():
            fail(f"clock net {net.getName()} is special already")
        wire = net.getWire()
        if wire is None:
            fail(f"clock net {net.getName()} has no wire to hold")
        print_ = digest(wire)
        original = start.findNet(net.getName())
        if original is None or original.getWire() is None or digest(original.getWire()) != print_:
            differ.append(net.getName())
        count, made = copy_shapes(net, wire)
        shapes += count
        copies += made
        wire.detach()
        net.clearGuides()
        net.setSpecial()
        lines.append(f"{net.getName()} {wire.getId()} {print_}")
    if not lines:
        fail("the database has no clock net")
    if differ:
        fail(f"{len(differ)} clock wires differ from the start database's, {differ[0]} first")
    cleared = clear_access_points(block.getDb(), block)
    with open(held_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"clock_hold: {len(lines)} clock nets held as special nets with {shapes} shapes and {copies} obstructions"
          f" over their metal above M1; their wires detached; stored access points of {cleared} instance pins removed")


def release(block, held_path, rerouted_path):
    held = []
    with open(held_path) as stream:
        for line in stream:
            if line.strip():
                name, wire_id, print_ = line.split()
                held.append((name, int(wire_id), print_))
    if not held:
        fail(f"{held_path} lists no net")
    changed = []
    for name, wire_id, print_ in held:
        net = block.findNet(name)
        if net is None:
            fail(f"held net {name} is not in the database")
        if not net.isSpecial():
            fail(f"held net {name} is no longer special")
        if net.getWire() is not None:
            fail(f"held net {name} was given a wire while held")
        wire = odb.dbWire_getWire(block, wire_id)
        if wire is None or wire.getNet() is not None:
            fail(f"the detached wire {wire_id} of {name} is gone or attached elsewhere")
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        if net.getWire() is None or net.getWire().getId() != wire_id:
            fail(f"the wire of {name} did not attach")
        if digest(wire) != print_:
            changed.append(name)
    copies = marked_obstructions(block)
    for obstruction in copies:
        odb.dbObstruction.destroy(obstruction)
    if marked_obstructions(block):
        fail("obstructions of the hold are left")
    with open(rerouted_path, "w") as stream:
        stream.write("".join(name + "\n" for name in changed))
    left = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK" and net.isSpecial()]
    if left:
        fail(f"{len(left)} clock nets still special, {left[0]} first")
    print(f"clock_hold: {len(held)} clock nets released with their own wires; {len(changed)} differ from the hold;"
          f" {len(copies)} obstructions of the hold removed")


def compare(block, start, rerouted_path):
    changed = []
    count = 0
    for original in start.getNets():
        if original.getSigType() != "CLOCK":
            continue
        count += 1
        net = block.findNet(original.getName())
        wire = net.getWire() if net is not None else None
        if wire is None or original.getWire() is None or digest(wire) != digest(original.getWire()):
            changed.append(original.getName())
    if count == 0:
        fail("the start database has no clock net")
    with open(rerouted_path, "w") as stream:
        stream.write("".join(name + "\n" for name in changed))
    print(f"clock_hold: {count} clock nets compared with the start database; {len(changed)} differ")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "compare":
        db = odb.read_db(odb.dbDatabase.create(), sys.argv[2])
        start = odb.read_db(odb.dbDatabase.create(), sys.argv[3])
        if db is None or start is None:
            fail("cannot read the databases")
        compare(db.getChip().getBlock(), start.getChip().getBlock(), sys.argv[4])
        return
    if len(sys.argv) != 6 or sys.argv[1] not in ("hold", "release"):
        fail("usage: clock_hold.py hold IN.odb OUT.odb HELD.txt START.odb | release IN.odb OUT.odb HELD.txt REROUTED.txt"
             " | compare IN.odb START.odb REROUTED.txt")
    mode, source, target, held_path = sys.argv[1:5]
    db = odb.dbDatabase.create()
    db = odb.read_db(db, source)
    if db is None:
        fail(f"cannot read {source}")
    block = db.getChip().getBlock()
    if mode == "hold":
        start = odb.read_db(odb.dbDatabase.create(), sys.argv[5])
        if start is None:
            fail(f"cannot read {sys.argv[5]}")
        hold(block, held_path, start.getChip().getBlock())
    else:
        release(block, held_path, sys.argv[5])
    odb.write_db(db, target)


main()
