# ECO record and audit of the B-stepping against the routed A database (openroad -python)

import argparse
import glob
import gzip
import json
import os
import re
import sys

import odb

MOVED_LIMIT_PCT = 2.0
SHOWN = 20


# Liberty functions
# Logic does not depend on the threshold voltage, so the RVT typical libraries serve every flavour,
# keyed by the cell name without its _R, _L or _SL ending.

def base_name(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        groups = []
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip().rstrip("\\").rstrip()
                match = re.match(r"(\w+)\s*\((.*)\)\s*\{$", text)
                if match:
                    groups.append((match.group(1), match.group(2).strip().strip('"')))
                    if len(groups) == 2 and match.group(1) == "cell":
                        cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
                        cells[base_name(match.group(2))] = cell
                    elif len(groups) == 3 and groups[1][0] == "cell" and \
                            match.group(1) in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell["sequential"] = True
                elif len(groups) == 2 and groups[1][0] == "cell":
                    if text.startswith("clock_gating_integrated_cell"):
                        cell["clock_gate"] = True
                elif len(groups) == 3 and groups[1][0] == "cell" and groups[2][0] == "pin":
                    pin = groups[2][1]
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                    if match and match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match and match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                closing = text.count("}")
                if closing:
                    del groups[len(groups) - closing:]
    return cells


def truth_table(function, inputs):
    """Bit i of the result is the output for the input pattern i."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    values = {}
    for index, name in enumerate(inputs):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        values[name] = mask
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return primary() ^ full
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown name {token} in {function}")
        while peek() == "'":
            take()
            value ^= full
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {function}")
    return result


def signature(cell, order=None):
    """Sorted outputs with their truth tables over the inputs in the given order."""
    inputs = order or sorted(cell["inputs"])
    return tuple(sorted((pin, truth_table(function, inputs)) for pin, function in cell["outputs"].items()
                        if function is not None))


def is_buffer(cell):
    if cell["sequential"] or cell["clock_gate"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    function = next(iter(cell["outputs"].values()))
    return function is not None and truth_table(function, cell["inputs"]) == 0b10


def is_inverter(cell):
    if cell["sequential"] or cell["clock_gate"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    function = next(iter(cell["outputs"].values()))
    return function is not None and truth_table(function, cell["inputs"]) == 0b01


# Databases

class Layout:
    def __init__(self, path, liberty):
        if not os.path.exists(path):
            raise SystemExit(f"CHECK eco_audit FAIL no database at {path}")
        self.database = odb.read_db(odb.dbDatabase.create(), path)
        self.block = self.database.getChip().getBlock()
        self.path = path
        self.dbu = self.block.getDbUnitsPerMicron()
        self.instances = {}
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        self.net_type = {}
        for net in self.block.getNets():
            name = net.getName()
            self.net_type[name] = net.getSigType()
            self.drivers[name] = []
            self.loads[name] = []
        for instance in self.block.getInsts():
            master = instance.getMaster()
            signal = [term for term in instance.getITerms()
                      if term.getSigType() not in ("POWER", "GROUND")]
            record = {
                "master": master.getName(),
                "location": tuple(instance.getLocation()),
                "orient": instance.getOrient(),
                "macro": master.isBlock(),
                "physical": not signal,
                "area": master.getWidth() * master.getHeight() / self.dbu ** 2,
                "inputs": [],
                "outputs": [],
            }
            name = instance.getName()
            for term in signal:
                pin = f"{name}/{term.getMTerm().getName()}"
                net = term.getNet()
                if term.getIoType() == "OUTPUT" or term.getIoType() == "INOUT":
                    record["outputs"].append(term.getMTerm().getName())
                else:
                    record["inputs"].append(term.getMTerm().getName())
                if net is None:
                    continue
                self.net_of[pin] = net.getName()
                if term.getIoType() in ("OUTPUT", "INOUT"):
                    self.drivers[net.getName()].append(pin)
                if term.getIoType() in ("INPUT", "INOUT"):
                    self.loads[net.getName()].append(pin)
            self.instances[name] = record
        self.ports = {}
        for term in self.block.getBTerms():
            net = term.getNet()
            pin = f"<{term.getName()}>"
            shapes = []
            for bpin in term.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self.ports[term.getName()] = {"direction": term.getIoType(), "shapes": sorted(shapes)}
            if net is None:
                continue
            self.net_of[pin] = net.getName()
            if term.getIoType() == "INPUT":
                self.drivers[net.getName()].append(pin)
            else:
                self.loads[net.getName()].append(pin)
        die = self.block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    def driver(self, pin):
        net = self.net_of.get(pin)
        if net is None:
            return None
        drivers = self.drivers[net]
        return drivers[0] if len(drivers) == 1 else tuple(sorted(drivers)) or None

    def wire(self, name):
        """The net's routing as decoded items, without junction numbers."""
        net = self.block.findNet(name)
        wire = net.getWire() if net else None
        if wire is None:
            return ()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        items = []
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                items.append((opcode, layer))
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                items.append((opcode, layer, tuple(decoder.getPoint())))
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getLayer().getName()
                items.append((opcode, decoder.getVia().getName()))
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getLayer().getName()
                items.append((opcode, decoder.getTechVia().getName()))
            elif opcode == odb.dbWireDecoder.RECT:
                items.append((opcode, layer))
            elif opcode == odb.dbWireDecoder.ITERM:
                term = decoder.getITerm()
                items.append((opcode, term.getInst().getName(), term.getMTerm().getName()))
            elif opcode == odb.dbWireDecoder.BTERM:
                items.append((opcode, decoder.getBTerm().getName()))
            elif opcode == odb.dbWireDecoder.RULE:
                items.append((opcode, decoder.getRule().getName()))
        items.append(("length", wire.getLength()))
        return tuple(sorted(items, key=repr))

    def supply_shapes(self):
        shapes = {}
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            boxes = []
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        boxes.append(("via", via.getName(), tuple(box.getViaXY())))
                    else:
                        boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                      box.yMax(), box.getWireShapeType()))
            shapes[net.getName()] = sorted(boxes, key=repr)
        return shapes


# Audit

class Audit:
    def __init__(self, start, eco, liberty):
        self.start = start
        self.eco = eco
        self.liberty = liberty
        self.faults = []
        self.added = []
        self.removed = []
        self.resized = []
        self.threshold_only = []
        self.moved = []
        self.swapped = []
        self.root_cache = {}

    def fault(self, kind, text):
        self.faults.append((kind, text))

    def cell(self, master):
        return self.liberty.get(base_name(master))

    def clock_network(self):
        """Nets and cells of both trees in A, from the clock ports through buffers, inverters and clock gates."""
        layout = self.start
        nets = set()
        cells = set()
        pending = [layout.net_of[f"<{name}>"] for name, port in layout.ports.items()
                   if f"<{name}>" in layout.net_of and layout.net_type[layout.net_of[f"<{name}>"]] == "CLOCK"]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for load in layout.loads[net]:
                if load.startswith("<"):
                    continue
                instance, pin = load.rsplit("/", 1)
                record = layout.instances[instance]
                cell = self.cell(record["master"])
                if cell is None:
                    continue
                passes = is_buffer(cell) or is_inverter(cell) or (cell["clock_gate"] and not pin.startswith(("E", "SE")))
                if not passes:
                    continue
                cells.add(instance)
                for output in record["outputs"]:
                    driven = layout.net_of.get(f"{instance}/{output}")
                    if driven:
                        pending.append(driven)
        return nets, cells

    def root(self, pin):
        """The A driver behind a B pin, through buffers that the ECO added."""
        if pin in self.root_cache:
            return self.root_cache[pin]
        seen = set()
        driver = self.eco.driver(pin)
        while isinstance(driver, str) and not driver.startswith("<"):
            instance = driver.rsplit("/", 1)[0]
            if instance in self.start.instances or instance in seen:
                break
            seen.add(instance)
            record = self.eco.instances[instance]
            cell = self.cell(record["master"])
            if cell is None or not is_buffer(cell):
                break
            driver = self.eco.driver(f"{instance}/{cell['inputs'][0]}")
        self.root_cache[pin] = driver
        return driver

    def run(self):
        start, eco = self.start, self.eco
        clock_nets, clock_cells = self.clock_network()
        self.clock_nets = clock_nets
        self.clock_cells = clock_cells
        clock_drivers = {driver for net in clock_nets for driver in start.drivers[net]}

        # Outline, ports and supply
        if start.die != eco.die:
            self.fault("outline", f"die {eco.die} differs from A's {start.die}")
        if start.ports != eco.ports:
            changed = sorted(name for name in set(start.ports) | set(eco.ports)
                             if start.ports.get(name) != eco.ports.get(name))
            self.fault("pins", f"{len(changed)} ports differ in direction or shapes, among them {changed[:5]}")
        start_supply = start.supply_shapes()
        eco_supply = eco.supply_shapes()
        for net in sorted(set(start_supply) | set(eco_supply)):
            if start_supply.get(net) != eco_supply.get(net):
                self.fault("supply", f"the special wires of {net} differ from A's "
                           f"({len(start_supply.get(net, []))} shapes in A, {len(eco_supply.get(net, []))} in B)")

        # Instances
        logic = [name for name, record in start.instances.items() if not record["physical"]]
        self.logic_count = len(logic)
        for name in logic:
            before = start.instances[name]
            after = eco.instances.get(name)
            if after is None:
                self.removed.append(name)
                self.fault("removed", f"{name} ({before['master']}) is not in B")
                continue
            cell_before = self.cell(before["master"])
            cell_after = self.cell(after["master"])
            moved = after["location"] != before["location"] or after["orient"] != before["orient"]
            if before["macro"]:
                if after["master"] != before["master"] or moved:
                    self.fault("macro", f"macro {name} changed or moved")
                continue
            if cell_before is None or cell_after is None:
                self.fault("liberty", f"{name}: no Liberty function for {before['master']} or {after['master']}")
                continue
            sequential = cell_before["sequential"] or cell_after["sequential"]
            if after["master"] != before["master"]:
                if sequential:
                    self.fault("flop", f"sequential cell {name} changed from {before['master']} to {after['master']}")
                elif name in clock_cells:
                    self.fault("clock", f"clock-tree cell {name} changed from {before['master']} to {after['master']}")
                elif set(cell_before["inputs"]) != set(cell_after["inputs"]) or \
                        signature(cell_before) != signature(cell_after):
                    self.fault("function", f"{name} changed function: {before['master']} to {after['master']}")
                elif base_name(after["master"]) == base_name(before["master"]):
                    self.threshold_only.append(name)
                else:
                    self.resized.append(name)
            if moved:
                if sequential:
                    self.fault("flop", f"sequential cell {name} moved")
                elif name in clock_cells:
                    self.fault("clock", f"clock-tree cell {name} moved")
                self.moved.append(name)

        # Added instances
        for name, record in eco.instances.items():
            if name in start.instances or record["physical"]:
                continue
            self.added.append(name)
            cell = self.cell(record["master"])
            if cell is None or not is_buffer(cell):
                self.fault("added", f"{name} ({record['master']}) is added and is no buffer or delay cell")
                continue
            source = self.root(f"{name}/{cell['inputs'][0]}")
            if source in clock_drivers:
                self.fault("clock", f"{name} is added on the clock net of {source}")
            if source is None or isinstance(source, tuple):
                self.fault("added", f"{name} is fed by no single driver")
            output = f"{name}/{next(iter(cell['outputs']))}"
            if output not in eco.net_of or not eco.loads[eco.net_of[output]]:
                self.fault("added", f"{name} drives nothing")

        # Connections
        # Each input of an A cell, and each output port, must still be fed by its A driver, through
        # added buffers at most. A swap of like pins passes where the cell's function is symmetric in them.
        for name in logic:
            if name not in eco.instances:
                continue
            record = start.instances[name]
            before = {pin: start.driver(f"{name}/{pin}") for pin in record["inputs"]}
            after = {pin: self.root(f"{name}/{pin}") for pin in eco.instances[name]["inputs"]}
            if before == after:
                continue
            cell = self.cell(eco.instances[name]["master"])
            if cell and not record["macro"] and sorted(map(repr, before.values())) == sorted(map(repr, after.values())) \
                    and set(before) == set(after) and self.symmetric(cell, before, after):
                self.swapped.append(name)
                continue
            changed = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
            for pin in changed[:3]:
                self.fault("connection", f"{name}/{pin} is fed by {after.get(pin)} in B, by {before.get(pin)} in A")
        for port, shape in start.ports.items():
            if shape["direction"] == "INPUT":
                continue
            pin = f"<{port}>"
            if start.driver(pin) != self.root(pin):
                self.fault("connection", f"output {port} is fed by {self.root(pin)} in B, by {start.driver(pin)} in A")

        # Clock nets and their wires
        for net in sorted(clock_nets):
            pins_before = sorted(start.drivers[net] + start.loads[net])
            pins_after = sorted(eco.drivers.get(net, []) + eco.loads.get(net, []))
            if pins_before != pins_after:
                self.fault("clock", f"clock net {net} connects other pins in B")
            elif start.wire(net) != eco.wire(net):
                self.fault("clock", f"the wires of clock net {net} differ from A's")

        moved_pct = 100.0 * len(self.moved) / max(self.logic_count, 1)
        if moved_pct > MOVED_LIMIT_PCT:
            self.fault("moved", f"{len(self.moved)} instances moved, {moved_pct:.2f}% of A's {self.logic_count} "
                       f"(at most {MOVED_LIMIT_PCT}%)")
        self.moved_pct = moved_pct

    def symmetric(self, cell, before, after):
        inputs = sorted(cell["inputs"])
        by_driver = {}
        for pin, driver in before.items():
            by_driver.setdefault(repr(driver), []).append(pin)
        order = []
        for pin in inputs:
            candidates = by_driver.get(repr(after.get(pin)))
            if not candidates:
                return False
            order.append(candidates.pop())
        return signature(cell, order) == signature(cell, inputs)

    def hold_buffers(self, layout, names):
        buffers = []
        for name in names:
            cell = self.cell(layout.instances[name]["master"])
            if name.startswith("hold") and cell is not None and is_buffer(cell):
                buffers.append(name)
        return len(buffers), sum(layout.instances[name]["area"] for name in buffers)


# Sign-off figures

def signoff_figures(path):
    """Slack, slew and clock figures by mode and corner from the command's report.json."""
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        report = json.load(handle)
    figures = {}
    for check in ("slack", "electrical"):
        for item in report.get("checks", {}).get(check, {}).get("items", []):
            parts = item["name"].split("/")
            if len(parts) != 3 or parts[0] not in ("setup", "hold", "slew"):
                continue
            kind, mode, corner = parts
            entry = figures.setdefault((mode, corner), {})
            text = item["text"]
            if kind == "slew":
                match = re.match(r"(\d+) pins over; worst \S+ ([-0-9.e]+) ns", text)
                if match:
                    entry["slew_over"] = int(match.group(1))
                    entry["slew_ps"] = float(match.group(2)) * 1000
                continue
            match = re.match(r"([-0-9.e]+) ns", text)
            if match:
                entry[kind] = float(match.group(1)) * 1000
            total = re.search(r"(\d+) of (\d+) endpoints miss, by ([-0-9.e]+) ns in all", text)
            entry[f"{kind}_total"] = -float(total.group(3)) * 1000 if total else 0.0
            entry[f"{kind}_failing"] = int(total.group(1)) if total else 0
    return {"verdict": report.get("verdict"), "figures": figures, "path": path}


def clock_slew_figures(path):
    if not path or not os.path.exists(path):
        return None
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(func|shift)\s+(clk_\w+)\s+(slow|fast)\s+([0-9.]+)\s+(\d+)", line)
            if match:
                key = (match.group(1), {"slow": "SS", "fast": "FF"}[match.group(3)])
                worst, over = figures.get(key, (0.0, 0))
                figures[key] = (max(worst, float(match.group(4))), over + int(match.group(5)))
    return figures


# Record

def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def number(value, digits=1):
    return "" if value is None else f"{value:,.{digits}f}"


def write_record(path, audit, arguments):
    start, eco = audit.start, audit.eco
    share = lambda count: f"{100.0 * count / max(audit.logic_count, 1):.2f}%"
    added_hold, added_hold_area = audit.hold_buffers(eco, audit.added)
    all_hold, all_hold_area = audit.hold_buffers(eco, [name for name, record in eco.instances.items()
                                                       if not record["physical"]])
    start_hold, start_hold_area = audit.hold_buffers(start, [name for name, record in start.instances.items()
                                                             if not record["physical"]])
    cell_area = lambda layout: sum(record["area"] for record in layout.instances.values()
                                   if not record["physical"] and not record["macro"])
    added_area = sum(eco.instances[name]["area"] for name in audit.added)
    lines = [
        f".. Written by scripts/eco_record.py from {start.path} (A) and {eco.path} (B); not edited by hand.",
        "",
        "ECO record of the B-stepping",
        "============================",
        "",
        f"The B database was compared with the A database that it was made from. A has {audit.logic_count:,} "
        "logic instances (standard cells and macros, without tap, fill and decap cells), and the shares below are "
        "of that count.",
        "",
    ]
    lines += table(["Change", "Instances", "Share of A"], [
        ["Added (buffers and delay cells)", f"{len(audit.added):,}", share(len(audit.added))],
        ["Resized (drive changed, threshold voltage may change too)", f"{len(audit.resized):,}",
         share(len(audit.resized))],
        ["Changed in threshold voltage only", f"{len(audit.threshold_only):,}", share(len(audit.threshold_only))],
        ["Like pins swapped", f"{len(audit.swapped):,}", share(len(audit.swapped))],
        ["Moved (resized ones included)", f"{len(audit.moved):,}", share(len(audit.moved))],
        ["Removed", f"{len(audit.removed):,}", share(len(audit.removed))],
    ])
    lines += [
        f"The added cells take {added_area:,.1f} um2. Standard-cell area (without tap, fill and decap cells) is "
        f"{cell_area(start):,.1f} um2 in A and {cell_area(eco):,.1f} um2 in B.",
        "",
        "Hold buffers are those that repair names ``hold<n>``.",
        "",
    ]
    lines += table(["Hold buffers", "Count", "Area (um2)", "Share of cell area"], [
        ["In A", f"{start_hold:,}", number(start_hold_area), f"{100 * start_hold_area / cell_area(start):.2f}%"],
        ["Added by the ECO", f"{added_hold:,}", number(added_hold_area),
         f"{100 * added_hold_area / cell_area(eco):.2f}%"],
        ["In B", f"{all_hold:,}", number(all_hold_area), f"{100 * all_hold_area / cell_area(eco):.2f}%"],
    ])

    before = signoff_figures(arguments.start_report)
    after = signoff_figures(arguments.eco_report)
    lines += ["Timing", "------", ""]
    if before is None or after is None:
        missing = [path for path, figures in ((arguments.start_report, before), (arguments.eco_report, after))
                   if figures is None]
        lines += ["No timing figures: the sign-off report of "
                  f"{' and '.join(path or 'one stepping (not given)' for path in missing)} was not found.", ""]
    else:
        lines += [
            f"Figures are the sign-off command's, from {before['path']} (A, verdict {before['verdict']}) and "
            f"{after['path']} (B, verdict {after['verdict']}). Each stepping is timed with its own constraints, "
            "so A's hold slack counts 5 ps of uncertainty and B's 10 ps. Slack and slew are in ps, and the total "
            "is that of the failing endpoints.",
            "",
        ]
        rows = []
        for key in sorted(set(before["figures"]) | set(after["figures"]), key=lambda key: (key[0], "SSTTFF".index(key[1]))):
            a = before["figures"].get(key, {})
            b = after["figures"].get(key, {})
            rows.append([f"{key[0]} {key[1]}",
                         f"{number(a.get('setup'))} / {number(b.get('setup'))}",
                         f"{number(a.get('setup_total'))} / {number(b.get('setup_total'))}",
                         f"{number(a.get('hold'))} / {number(b.get('hold'))}",
                         f"{number(a.get('hold_total'))} / {number(b.get('hold_total'))}",
                         f"{number(a.get('slew_ps'))} ({a.get('slew_over', '')}) / "
                         f"{number(b.get('slew_ps'))} ({b.get('slew_over', '')})"])
        lines += table(["Mode and corner", "Setup slack A / B", "Setup total A / B", "Hold slack A / B",
                        "Hold total A / B", "Signal slew A / B (pins over)"], rows)
    clock_before = clock_slew_figures(arguments.start_clock_slew)
    clock_after = clock_slew_figures(arguments.eco_clock_slew)
    if clock_before and clock_after:
        lines += [f"Clock slew is that of our own check (``check-clock-slew``), from {arguments.start_clock_slew} "
                  f"and {arguments.eco_clock_slew}, at every pin of both trees.", ""]
        rows = [[f"{key[0]} {key[1]}", f"{clock_before[key][0]:.1f} ({clock_before[key][1]})",
                 f"{clock_after[key][0]:.1f} ({clock_after[key][1]})"]
                for key in sorted(clock_before) if key in clock_after]
        lines += table(["Mode and corner", "A, ps (pins over 80 ps)", "B, ps (pins over 80 ps)"], rows)
    else:
        lines += ["No clock-slew figures: the reports of ``check-clock-slew`` were not given or not found.", ""]

    lines += ["Audit", "-----", ""]
    if audit.faults:
        lines += [f"The audit failed with {plural(len(audit.faults), 'fault')}, of which the first "
                  f"{min(SHOWN, len(audit.faults))} are listed:", ""]
        lines += [f"* {kind}: {text}" for kind, text in audit.faults[:SHOWN]]
    else:
        lines += ["The audit passed: every added instance is a buffer or delay cell on one A net, every resized "
                  "cell keeps its function, no register, macro or clock-tree cell changed, no instance was "
                  f"removed, the {len(audit.clock_nets)} clock nets keep their wires, and pins, supply shapes and "
                  "die are A's."]
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed A database")
    parser.add_argument("--eco", required=True, help="B database")
    parser.add_argument("--start-report", help="report.json of A's sign-off run")
    parser.add_argument("--eco-report", help="report.json of B's sign-off run")
    parser.add_argument("--start-clock-slew", help="clock_slew.rpt of A")
    parser.add_argument("--eco-clock-slew", help="clock_slew.rpt of B")
    parser.add_argument("--record", help="record to write")
    parser.add_argument("--faults", help="file for the list of faults")
    arguments = parser.parse_args(sys.argv[1:])

    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_RVT_TT_*.lib*")))
    liberty = read_liberty(paths)
    if len(liberty) < 100:
        print(f"CHECK eco_audit FAIL only {len(liberty)} cells read from the Liberty files in {library_dir}")
        sys.exit(1)

    audit = Audit(Layout(arguments.start, liberty), Layout(arguments.eco, liberty), liberty)
    audit.run()
    if arguments.record:
        write_record(arguments.record, audit, arguments)
    if arguments.faults:
        with open(arguments.faults, "w") as handle:
            handle.writelines(f"{kind}: {text}\n" for kind, text in audit.faults)
    print(f"eco_audit: {len(audit.added)} added, {len(audit.resized)} resized, {len(audit.threshold_only)} changed "
          f"in threshold voltage only, {len(audit.swapped)} with like pins swapped, {len(audit.moved)} moved "
          f"({audit.moved_pct:.2f}% of {audit.logic_count}), {len(audit.removed)} removed; "
          f"{len(audit.clock_nets)} clock nets and {len(audit.clock_cells)} clock-tree cells compared")
    for kind, text in audit.faults[:SHOWN]:
        print(f"FAULT {kind}: {text}")
    verdict = "FAIL" if audit.faults else "PASS"
    print(f"CHECK eco_audit {verdict} {plural(len(audit.faults), 'fault')} (limit 0)")
    sys.exit(1 if audit.faults else 0)


main()
