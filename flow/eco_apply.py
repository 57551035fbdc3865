# Threshold swaps of the A-stepping's ECO, made on the routed database (openroad -python)
# Usage: openroad -python -exit flow/eco_apply.py START.odb SWAPS OUT.odb

import sys

import odb

start_path, swaps_path, out_path = sys.argv[1:4]
database = odb.read_db(odb.dbDatabase.create(), start_path)
block = database.getChip().getBlock()


def wires(instance):
    prints = {}
    for term in instance.getITerms():
        net = term.getNet()
        if net is None or net.isSpecial():
            continue
        wire = net.getWire()
        prints[net.getName()] = None if wire is None else (wire.length(), wire.count())
    return prints


def footprint(master):
    return master.getWidth(), master.getHeight(), sorted(
        (pin.getName(), [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for mpin in pin.getMPins() for box in mpin.getGeometry() if box.getTechLayer()])
        for pin in master.getMTerms())


count = 0
with open(swaps_path) as stream:
    for line in stream:
        if not line.strip():
            continue
        name, master_name = line.split()
        instance = block.findInst(name)
        master = database.findMaster(master_name)
        if instance is None or master is None:
            raise SystemExit(f"eco_apply: {name} or {master_name} is not in the database")
        old = instance.getMaster()
        if footprint(old) != footprint(master):
            raise SystemExit(f"eco_apply: {name}: {master_name} has not the footprint and pins of {old.getName()}")
        location, before = instance.getLocation(), wires(instance)
        if not instance.swapMaster(master):
            raise SystemExit(f"eco_apply: {name} refused {master_name}")
        if instance.getLocation() != location or wires(instance) != before:
            raise SystemExit(f"eco_apply: {name} moved or lost a wire in the swap")
        if None in before.values():
            raise SystemExit(f"eco_apply: {name} has an unrouted net")
        print(f"eco_apply: {name} {old.getName()} -> {master_name}, wires kept")
        count += 1

if not count:
    raise SystemExit("eco_apply: no swap to make")
odb.write_db(database, out_path)
print(f"eco_apply: {count} cells swapped in threshold, wires and places kept")
