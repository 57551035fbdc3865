"""Simulation models of the standard cells a netlist uses, built from the Liberty files."""

import argparse
import gzip
import re
import sys

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^&|()'])")


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as file:
            stack = []
            cell = None
            for line in file:
                target = stack[-1][1] if stack else None
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).replace('"', "").strip()
                    target = None
                    if kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"pins": {}, "groups": [], "attributes": {}}
                            cells[name] = cell
                            target = cell["attributes"]
                    elif cell is not None and len(stack) == 2:
                        if kind == "pin":
                            target = cell["pins"].setdefault(name, {})
                        else:
                            target = {"kind": kind, "names": name}
                            cell["groups"].append(target)
                    stack.append((kind, target))
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and target is not None:
                        target[attribute.group(1)] = attribute.group(2).strip()
                for _ in range(line.count("}")):
                    if not stack:
                        raise ModelError(f"{path}: unbalanced braces")
                    if stack.pop()[0] == "cell":
                        cell = None
            if stack:
                raise ModelError(f"{path}: {len(stack)} groups left open")
    return cells


def expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read '{text}'")
        tokens.append(match.group(1))
        position = match.end()

    # Liberty writes AND as juxtaposition too, so an operand after an operand gets an explicit &.
    verilog = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or token[0].isalnum() or token[0] == "_"
        if previous_operand and operand_start:
            verilog.append("&")
        if token == "'":
            raise ModelError(f"postfix negation in '{text}'")
        if token in ("0", "1"):
            verilog.append("1'b" + token)
        elif token[0].isalpha() or token[0] == "_":
            if token not in names:
                raise ModelError(f"unknown name {token} in '{text}'")
            verilog.append(token)
        else:
            verilog.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous_operand = token == ")" or token[0].isalnum() or token[0] == "_"
    return " ".join(verilog)


def port_lines(pins):
    lines = []
    for name in sorted(pins):
        direction = pins[name].get("direction")
        if direction in ("input", "output"):
            lines.append(f"  {direction} {name};")
        elif direction != "internal":
            raise ModelError(f"pin {name} has direction {direction}")
    return lines


def cell_model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin in sorted(pins) if pins[pin].get("direction") != "internal"]
    lines = [f"module {name} ({', '.join(ports)});"] + port_lines(pins)
    names = set(ports)
    gating = cell["attributes"].get("clock_gating_integrated_cell")

    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate style {gating}")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ModelError(f"{name}: clock gate pins {role}")
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role["clock_gate_test_pin"]
        lines += [
            "  reg enabled;",
            f"  always @({clock} or {enable} or {test})",
            f"    if (!{clock}) enabled = {enable} | {test};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;",
            "endmodule",
        ]
        return "\n".join(lines)

    for group in cell["groups"]:
        if group["kind"] in ("latch", "statetable", "bus", "bundle", "ff_bank", "latch_bank"):
            raise ModelError(f"{name}: {group['kind']} group has no model here")
        if group["kind"] != "ff":
            continue
        if "clear" in group or "preset" in group:
            raise ModelError(f"{name}: flop with clear or preset")
        state, inverse = [part.strip() for part in group["names"].split(",")]
        clocked_on = group["clocked_on"].strip()
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        clock = clocked_on.lstrip("!").strip()
        if clock not in names:
            raise ModelError(f"{name}: clock {clocked_on}")
        next_state = expression(group["next_state"], names)
        lines += [
            f"  reg {state};",
            f"  wire {inverse};",
            f"  assign {inverse} = ~{state};",
            f"  always @({edge} {clock}) {state} <= {next_state};",
        ]
        names |= {state, inverse}

    outputs = 0
    for pin in sorted(pins):
        attributes = pins[pin]
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
        outputs += 1
    if outputs == 0 and ports:
        raise ModelError(f"{name}: pins but no output")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_masters(path):
    connected = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            has_pins = not match.group(3).lstrip().startswith(")")
            connected[master] = connected.get(master, False) or has_pins
    return connected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog file of macro models")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    masters = netlist_masters(arguments.netlist)
    macros = set()
    for path in arguments.model:
        with open(path) as file:
            macros |= set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.MULTILINE))
    masters.pop("cabac_top", None)

    wanted = set(masters) - macros
    try:
        cells = read_liberty(arguments.liberty, wanted)
    except (ModelError, OSError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    models = [f"// Written by cell_models.py from {len(arguments.liberty)} Liberty files",
              "`timescale 1ns/1ps"]
    problems = []
    for master in sorted(wanted):
        try:
            if master in cells:
                models.append(cell_model(master, cells[master]))
            elif not masters[master]:
                models.append(f"module {master};\nendmodule")
            else:
                problems.append(f"{master} is connected but has no Liberty cell")
        except ModelError as error:
            problems.append(str(error))

    for problem in problems:
        print(f"cell models: {problem}", file=sys.stderr)
    if problems:
        return 1
    with open(arguments.output, "w") as file:
        file.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(wanted)} masters, {len(macros & set(masters))} macros from models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
