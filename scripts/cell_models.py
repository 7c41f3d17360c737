#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
GROUP_PATTERN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_PATTERN = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# LIBERTY READER
# Only the groups and attributes that give a cell's function are kept. Tables are skipped by
# counting braces outside quoted strings.
def read_cells(path, wanted):
    cells = {}
    stack = []
    cell = None
    group = None
    with open_text(path) as stream:
        for line in stream:
            bare = re.sub(r'"[^"]*"', "", line)
            opened = bare.count("{")
            closed = bare.count("}")
            match = GROUP_PATTERN.match(line)
            if match and opened:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                depth = len(stack)
                if kind == "cell" and depth == 1:
                    cell = None
                    if wanted is None or argument in wanted:
                        cell = {"name": argument, "pins": {}, "ff": None, "latch": None, "gate": None}
                    if cell is not None:
                        cells[argument] = cell
                elif cell is not None and depth == 2:
                    if kind == "pin":
                        group = {"kind": "pin", "name": argument}
                        cell["pins"][argument] = group
                    elif kind in ("ff", "latch"):
                        group = {"kind": kind, "states": [name.strip() for name in argument.split(",")]}
                        cell[kind] = group
                    else:
                        group = None
                stack.append(kind)
                opened -= 1
            elif cell is not None:
                attribute = ATTRIBUTE_PATTERN.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif len(stack) == 3 and group is not None:
                        group[key] = value
            for _ in range(opened):
                stack.append("")
            for _ in range(closed):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if len(stack) == 2:
                    group = None
                if len(stack) == 1 and kind == "cell":
                    cell = None
    return cells


# FUNCTIONS
# Liberty's operators are ! and ' (not), * & and juxtaposition (and), ^ (xor), + and | (or).
def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&^+|()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "~" + parse_not()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"function not understood: {text}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return result


# VERILOG
def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["gate"]:
        # Integrated clock gate: the latch is open while the clock is low.
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {cell['gate']} has no model")
        clock = next(pin for pin, group in pins.items() if group.get("clock_gate_clock_pin") == "true")
        enable = next(pin for pin, group in pins.items() if group.get("clock_gate_enable_pin") == "true")
        test = next(pin for pin, group in pins.items() if group.get("clock_gate_test_pin") == "true")
        out = next(pin for pin, group in pins.items() if group.get("clock_gate_out_pin") == "true")
        lines += ["  reg enable_latch;",
                  f"  always @(*) if (!{clock}) enable_latch = {enable} | {test};",
                  f"  assign {out} = {clock} & enable_latch;"]
    elif cell["ff"] or cell["latch"]:
        # State updates by nonblocking assignment, so that a flop behind a clock gate or buffer still
        # takes the old value of a flop on the ungated clock, as on silicon with a balanced tree.
        kind = "ff" if cell["ff"] else "latch"
        group = cell[kind]
        state, inverse = group["states"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = expression(group["clear"]) if "clear" in group else None
        preset = expression(group["preset"]) if "preset" in group else None
        if kind == "ff":
            clock = group["clocked_on"]
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            events = [edge]
            for control in (clear, preset):
                if control:
                    events.append(f"negedge {control[1:]}" if control.startswith("~") else f"posedge {control}")
            lines.append(f"  always @({' or '.join(events)})")
            body = f"{state} <= {expression(group['next_state'])};"
        else:
            lines.append("  always @(*)")
            body = f"if ({expression(group['enable'])}) {state} <= {expression(group['data_in'])};"
        if clear and preset:
            lines.append(f"    if ({clear}) {state} <= 1'b0; else if ({preset}) {state} <= 1'b1; else {body}")
        elif clear or preset:
            level = clear or preset
            lines.append(f"    if ({level}) {state} <= 1'b{0 if clear else 1}; else {body}")
        else:
            lines.append(f"    {body}")

    for pin in outputs:
        if not cell["gate"]:
            if "function" not in pins[pin]:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_masters(paths):
    masters = set()
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    return masters


# Tap, fill and decap cells have no Liberty view, so their names come from the LEF.
def physical_masters(paths):
    masters = set()
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO" and PHYSICAL_PATTERN.match(words[1]):
                    masters.add(words[1])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="model only the cells these use")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        wanted = used_masters(arguments.netlist) if arguments.netlist else None
        physical = physical_masters(arguments.lef)
        cells = {}
        for path in arguments.liberty:
            cells.update(read_cells(path, wanted))
        names = wanted if wanted is not None else set(cells) | physical
        models = []
        for master in sorted(names):
            if master in cells:
                models.append(model(cells[master]))
            elif master in physical or PHYSICAL_PATTERN.match(master):
                models.append(f"module {master} ();\nendmodule")
            else:
                raise ValueError(f"no Liberty cell for {master}")
        if not models:
            raise ValueError("no cell found")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n")
        stream.write("\n\n".join(models) + "\n")
    print(f"cell_models: {len(models)} cell models written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
