# Planted ECOs for the audit's self-test: a lawful one, and the same with one fault each (openroad -python)
# Usage: openroad -python -exit scripts/eco_audit_faults.py START.odb OUT.odb CASE

import sys

import odb

CASES = ["lawful", "function", "wrong_net", "not_buffer", "clock_buffer", "removed", "register",
         "moved", "clock_wire", "supply", "macro"]

start_path, out_path, case = sys.argv[1:4]
if case not in CASES:
    raise SystemExit(f"unknown case {case}; one of {' '.join(CASES)}")
database = odb.read_db(odb.dbDatabase.create(), start_path)
block = database.getChip().getBlock()
serial = 0


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit(f"no master {name}")
    return found


def signal_terms(instance, direction):
    return [term for term in instance.getITerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getIoType() == direction]


def data_nets():
    """Signal nets driven by one combinational cell output and read by two or more cell inputs."""
    found = []
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.getSigType() != "SIGNAL" or net.getBTerms():
            continue
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        loads = [term for term in net.getITerms() if term.getIoType() == "INPUT"]
        if len(drivers) != 1 or len(loads) < 2:
            continue
        driver = drivers[0].getInst().getMaster().getName()
        if driver.startswith(("NAND", "NOR", "AND", "OR", "AO", "OA", "XOR", "XNOR")):
            found.append(net)
        if len(found) == 8:
            break
    return found


def insert_buffer(net, loads, cell="BUFx2_ASAP7_75t_R", prefix="eco_buffer"):
    """A buffer on net that takes over the given loads."""
    global serial
    serial += 1
    buffer = odb.dbInst_create(block, master(cell), f"{prefix}_{serial}")
    driven = odb.dbNet_create(block, f"eco_net_{serial}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(driven)
    for load in loads:
        load.disconnect()
        load.connect(driven)
    driver = next(term for term in net.getITerms() if term.getIoType() == "OUTPUT")
    buffer.setLocation(*(loads[0] if loads else driver).getInst().getLocation())
    buffer.setPlacementStatus("PLACED")
    for term in buffer.getITerms():
        if term.getSigType() == "POWER":
            term.connect(block.findNet("VDD"))
        elif term.getSigType() == "GROUND":
            term.connect(block.findNet("VSS"))
    return buffer


def instances_of(name, count):
    found = [instance for instance in block.getInsts() if instance.getMaster().getName() == name]
    found.sort(key=lambda instance: instance.getName())
    if len(found) < count:
        raise SystemExit(f"fewer than {count} instances of {name}")
    return found[:count]


# Lawful ECO
# Threshold swaps, resizes within the family, a swap of a NAND's inputs, two buffers in a chain and a
# hold buffer on data nets, one moved cell, and fill taken out and put back under another name.
nands = instances_of("NAND2x1_ASAP7_75t_R", 8)
for instance in nands[0:3]:
    instance.swapMaster(master("NAND2x1_ASAP7_75t_SL"))
for instance in nands[3:6]:
    instance.swapMaster(master("NAND2x2_ASAP7_75t_R"))
first, second = nands[6].findITerm("A"), nands[6].findITerm("B")
first_net, second_net = first.getNet(), second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)

nets = data_nets()
loads = [term for term in nets[0].getITerms() if term.getIoType() == "INPUT"]
chain = insert_buffer(nets[0], loads[: max(1, len(loads) // 2)])
chained_loads = [term for term in chain.findITerm("Y").getNet().getITerms() if term.getIoType() == "INPUT"]
insert_buffer(chain.findITerm("Y").getNet(), chained_loads[:1], cell="HB1xp67_ASAP7_75t_R")
loads = [term for term in nets[1].getITerms() if term.getIoType() == "INPUT"]
insert_buffer(nets[1], loads[:1], prefix="hold")

site = block.getRows()[0].getSite().getWidth()
moved = nands[7]
x, y = moved.getLocation()
moved.setLocation(x + site, y)

fillers = sorted((instance for instance in block.getInsts() if instance.getMaster().getName().startswith("FILLER")),
                 key=lambda instance: instance.getName())
location = fillers[0].getLocation()
filler_master = fillers[0].getMaster()
for filler in fillers[:2]:
    odb.dbInst_destroy(filler)
refill = odb.dbInst_create(block, filler_master, "eco_filler_1")
refill.setLocation(*location)
refill.setPlacementStatus("PLACED")

# One fault
if case == "function":
    nands[3].swapMaster(master("NOR2x1_ASAP7_75t_R"))
elif case == "wrong_net":
    loads = [term for term in nets[3].getITerms() if term.getIoType() == "INPUT"]
    wrong = insert_buffer(nets[2], [])
    loads[0].disconnect()
    loads[0].connect(wrong.findITerm("Y").getNet())
elif case == "not_buffer":
    loads = [term for term in nets[4].getITerms() if term.getIoType() == "INPUT"]
    insert_buffer(nets[4], loads[:1], cell="INVx1_ASAP7_75t_R")
elif case == "clock_buffer":
    leaf = next(net for net in sorted(block.getNets(), key=lambda net: net.getName())
                if net.getSigType() == "CLOCK" and not net.getBTerms()
                and sum(term.getIoType() == "INPUT" for term in net.getITerms()) >= 2)
    loads = [term for term in leaf.getITerms() if term.getIoType() == "INPUT"]
    insert_buffer(leaf, loads[:1], cell="BUFx4_ASAP7_75t_R")
elif case == "removed":
    victim = next(term.getInst() for term in nets[5].getITerms() if term.getIoType() == "OUTPUT")
    odb.dbInst_destroy(victim)
elif case == "register":
    flop = instances_of("SDFHx1_ASAP7_75t_R", 1)[0]
    flop.swapMaster(master("SDFHx1_ASAP7_75t_SL"))
elif case == "moved":
    logic = [instance for instance in block.getInsts()
             if instance.getMaster().getName().startswith(("NAND", "NOR", "AO", "OA", "INV", "BUF"))
             and not instance.getName().startswith(("clk", "cabac_"))]
    total = sum(1 for instance in block.getInsts() if signal_terms(instance, "INPUT") or signal_terms(instance, "OUTPUT"))
    for instance in sorted(logic, key=lambda instance: instance.getName())[: int(total * 0.021) + 1]:
        x, y = instance.getLocation()
        instance.setLocation(x + site, y)
elif case == "clock_wire":
    leaf = next(net for net in sorted(block.getNets(), key=lambda net: net.getName())
                if net.getSigType() == "CLOCK" and net.getWire() is not None)
    odb.dbWire_destroy(leaf.getWire())
elif case == "supply":
    swire = block.findNet("VDD").getSWires()[0]
    odb.dbSBox_destroy(swire.getWires()[0])
elif case == "macro":
    macro = sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()),
                   key=lambda instance: instance.getName())[0]
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x, y + 1000)

odb.write_db(database, out_path)
print(f"eco_audit_faults: {case} written to {out_path}")
