#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEQUENTIAL_INPUTS = {"CLK"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# LIBERTY
# Direction and function of every pin, and whether the cell holds state.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = peek()
        if token == "!":
            take()
            result = f"(MASK ^ {unary()})"
        elif token == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
        elif token == "0":
            take()
            result = "0"
        elif token == "1":
            take()
            result = "MASK"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = f"v[{take()!r}]"
        else:
            raise NetlistError(f"function not understood: {text}")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in {"+", "|", ")"}:
            if peek() in {"*", "&"}:
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in {"+", "|"}:
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise NetlistError(f"function not understood: {text}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def block_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.start()
    raise NetlistError("unbalanced Liberty group")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                own = body[pin.end():block_end(body, pin.end() - 1)]
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            cell.functions = {}
            for output, function in cell.outputs.items():
                if function and not cell.sequential and not cell.clock_gate:
                    cell.functions[output] = parse_function(function)
            cells[name] = cell
    missing = sorted(wanted - set(cells) - {"assign"})
    if missing:
        raise NetlistError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# VERILOG
# A flat netlist: ports, and instances with their pins joined to bit nets.
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while True:
                result.extend(expression())
                token = tokens[position]
                position += 1
                if token == "}":
                    return result
                if token != ",":
                    raise NetlistError(f"concatenation not understood near {token}")
        if re.match(r"\d+'", token):
            position += 1
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            if base != "b":
                value = int(digits, {"h": 16, "d": 10}[base])
                digits = format(value, f"0{width}b")
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = identifier(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index_text = []
            position += 1
            while tokens[position] != "]":
                index_text.append(tokens[position])
                position += 1
            position += 1
            if ":" in index_text:
                msb, lsb = int(index_text[0]), int(index_text[2])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{index_text[0]}]"]
        return netlist.bits(name)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in {"input", "output", "inout", "wire"}:
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = identifier(tokens[position])
                position += 1
                if width:
                    netlist.widths[name] = width
                if token != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = token
                if tokens[position] == ";":
                    position += 1
                    break
                position += 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                instance = f"assign {target}"
                netlist.instances[instance] = ("assign", {"A": source, "Y": target})
        else:
            master = token
            name = identifier(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise NetlistError(f"instance {name} of {master} not understood")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"positional pins on {name}")
                pin = tokens[position + 1]
                position += 3
                nets = [] if tokens[position] == ")" else expression()
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            position += 2
            netlist.instances[name] = (master, pins)
    return netlist


def connect(netlist, cells):
    for name, (master, pins) in netlist.instances.items():
        if master == "assign":
            outputs = {"Y"}
        elif master in cells:
            outputs = set(cells[master].outputs)
        else:
            raise NetlistError(f"no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin in outputs or base in outputs:
                if net in netlist.driver:
                    raise NetlistError(f"net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


def read_registers(path):
    registers = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] != "kept":
                continue
            source, _, instance, pin, polarity, detail = fields[:6]
            gate = detail[len("behind the clock gate "):] if detail.startswith("behind the clock gate ") else ""
            registers[instance] = {"source": source, "pin": pin, "polarity": polarity, "gate": gate}
    return registers


# BOUNDARY
# Both netlists are simulated on the same random words at the same boundary, so that an endpoint
# whose signature or support differs is one whose function changed. Register outputs go by source
# name and polarity, so that a register that synthesis renamed is still the same signal; SRAM outputs
# go by instance and pin, input ports by name.
class Design:
    def __init__(self, netlist, cells, registers):
        self.netlist = netlist
        self.cells = cells
        self.registers = registers

    def boundary_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        if net not in self.netlist.driver:
            if self.netlist.ports.get(net) == "input":
                return f"port:{net}"
            raise NetlistError(f"net {net} has no driver")
        instance, pin = self.netlist.driver[net]
        master = self.netlist.instances[instance][0]
        if master == "assign" or pin in self.cells[master].functions:
            return None
        if instance in self.registers:
            entry = self.registers[instance]
            return f"register:{entry['source']}:{entry['polarity']}"
        return f"pin:{instance}/{pin}"


def word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def simulate(design, keys):
    netlist = design.netlist
    value = {"1'b0": 0, "1'b1": MASK}
    support = {"1'b0": 0, "1'b1": 0}

    def evaluate(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            key = design.boundary_key(net)
            if key is not None:
                value[net] = word(key)
                support[net] = 1 << keys.setdefault(key, len(keys))
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            inputs = [pins[name] for name in pins if name not in (design.cells[master].outputs if master != "assign" else {"Y"})]
            missing = [input_net for input_net in inputs if input_net not in value]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise NetlistError(f"combinational loop through {net}")
                continue
            if master == "assign":
                value[net] = value[pins["A"]]
                support[net] = support[pins["A"]]
            else:
                cell = design.cells[master]
                arguments = {name: value[pins[name]] for name in cell.inputs if name in pins}
                for name in cell.inputs:
                    if name not in pins:
                        raise NetlistError(f"{instance} has {name} open")
                value[net] = cell.functions[pin](arguments)
                total = 0
                for input_net in inputs:
                    total |= support[input_net]
                support[net] = total
            stack.pop()
        return value[start], support[start]

    return evaluate


# ENDPOINTS
# Every input of a register, clock gate or SRAM other than its clock, and every output port.
def endpoints(design):
    netlist = design.netlist
    result = {}
    for instance, (master, pins) in netlist.instances.items():
        if master == "assign":
            continue
        cell = design.cells[master]
        if not (cell.sequential or cell.functions == {} or cell.clock_gate):
            continue
        if instance in design.registers:
            entry = design.registers[instance]
            label = f"register:{entry['source']}"
        else:
            label = f"instance:{instance}"
        for pin, net in pins.items():
            if pin.split("[")[0] in cell.outputs or pin in SEQUENTIAL_INPUTS or pin == "clk":
                continue
            result[f"{label}/{pin}"] = (instance, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[f"port:{port}"] = (None, port, port)
    return result


def clock_branch(design, instance):
    netlist = design.netlist
    net = netlist.instances[instance][1].get("CLK")
    if net is None:
        raise NetlistError(f"register {instance} has no clock pin")
    if netlist.ports.get(net) == "input":
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        raise NetlistError(f"clock of {instance} has no driver")
    master = netlist.instances[driver[0]][0]
    if design.cells[master].clock_gate:
        return driver[0]
    raise NetlistError(f"clock of {instance} comes from {master} {driver[0]}, neither a port nor a clock gate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--release-registers", required=True)
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-netlist", help="netlist written from the start database")
    parser.add_argument("--out", required=True, help="folder for the edits and the reports")
    parser.add_argument("--trial-new", default="", help="sources to rename in the patched netlist, for a dry run")
    parser.add_argument("--trial-changed", default="", help="sources to take as changed, for a dry run")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    release = read_verilog(arguments.release)
    patched = read_verilog(arguments.patched)
    masters = {master for netlist in (release, patched) for master, _ in netlist.instances.values()}
    cells = read_liberty(arguments.liberty, masters)
    for netlist in (release, patched):
        connect(netlist, cells)
    release_registers = read_registers(arguments.release_registers)
    patched_registers = read_registers(arguments.patched_registers)

    # DRY RUN
    # A renamed register stands for a new one, and every reader of it then changes.
    trial_new = [name for name in arguments.trial_new.split(",") if name]
    trial_changed = {name for name in arguments.trial_changed.split(",") if name}
    for source in trial_new:
        found = [instance for instance, entry in patched_registers.items() if entry["source"] == source]
        if not found:
            raise NetlistError(f"no register {source} for the dry run")
        for instance in found:
            entry = patched_registers.pop(instance)
            renamed = instance.replace(source, f"{source}_eco1_trial", 1)
            entry["source"] = f"{source}_eco1_trial"
            patched_registers[renamed] = entry
            patched.instances[renamed] = patched.instances.pop(instance)
            for net, driver in list(patched.driver.items()):
                if driver[0] == instance:
                    patched.driver[net] = (renamed, driver[1])
            for net, loads in patched.loads.items():
                patched.loads[net] = [(renamed if load == instance else load, pin) for load, pin in loads]

    old = Design(release, cells, release_registers)
    new = Design(patched, cells, patched_registers)
    keys = {}
    old_evaluate = simulate(old, keys)
    new_evaluate = simulate(new, keys)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    # REGISTERS
    old_by_source = {entry["source"]: instance for instance, entry in release_registers.items()}
    new_by_source = {entry["source"]: instance for instance, entry in patched_registers.items()}
    added_sources = sorted(set(new_by_source) - set(old_by_source))
    dropped_sources = sorted(set(old_by_source) - set(new_by_source))
    problems = []
    for source in sorted(set(old_by_source) & set(new_by_source)):
        before = release_registers[old_by_source[source]]
        after = patched_registers[new_by_source[source]]
        if before["polarity"] != after["polarity"]:
            problems.append(f"register {source} changed polarity")
        if before["gate"] != after["gate"]:
            problems.append(f"register {source} moved from gate '{before['gate']}' to '{after['gate']}'")

    changed = {}
    reasons = {}
    for source in added_sources:
        changed[source] = new_by_source[source]
        reasons[source] = "new"
    new_keys = {f"register:{source}:{patched_registers[new_by_source[source]]['polarity']}" for source in added_sources}
    other_ends = []
    restructured = 0
    for label, (instance, pin, net) in sorted(new_ends.items()):
        if label not in old_ends:
            if not label.startswith("register:"):
                other_ends.append(f"{label} is new")
            continue
        value_new, support_new = new_evaluate(net)
        value_old, support_old = old_evaluate(old_ends[label][2])
        reads_new = any(support_new >> keys[key] & 1 for key in new_keys if key in keys)
        source = label.split(":", 1)[1].rsplit("/", 1)[0] if label.startswith("register:") else None
        reason = []
        if reads_new:
            reason.append("reads a new register")
        if support_new != support_old:
            reason.append("support differs")
        if value_new != value_old:
            reason.append("function differs")
        if source in trial_changed:
            reason.append("taken as changed for a dry run")
        if not reason:
            continue
        if source is None or pin != "D":
            other_ends.append(f"{label} ({', '.join(reason)})")
            continue
        if source in changed:
            continue
        changed[source] = instance
        reasons[source] = ", ".join(reason)
    for label in sorted(set(old_ends) - set(new_ends)):
        if not label.startswith("register:"):
            other_ends.append(f"{label} is gone")
    for label in other_ends:
        problems.append(f"endpoint other than a register's D changed: {label}")

    # REUSE
    # A patched net whose driver matches a release cell of the same master on the same inputs, down to
    # common boundaries, is that release net. Where the database still holds a net of that name with
    # the same signature, the cone stops there and reads it, rather than copying logic that is there
    # already and loading ports and resets with copies.
    release_net_of_key = {}
    for net in release.driver:
        key = old.boundary_key(net)
        if key is not None:
            release_net_of_key.setdefault(key, net)
    for net, direction in release.ports.items():
        if direction == "input":
            release_net_of_key.setdefault(f"port:{net}", net)
    release_cells = {}
    for instance, (master, pins) in release.instances.items():
        if master == "assign" or not cells[master].functions:
            continue
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in cells[master].outputs))
        release_cells[(master, inputs)] = pins
    database = None
    database_value = {}
    if arguments.database_netlist:
        database = Design(read_verilog(arguments.database_netlist), cells, release_registers)
        missing = {master for master, _ in database.netlist.instances.values() if master not in cells} - {"assign"}
        if missing:
            cells.update(read_liberty(arguments.liberty, missing))
        connect(database.netlist, cells)
        database_evaluate = simulate(database, keys)
    matched = {}

    def release_match(net):
        if net in matched:
            return matched[net]
        result = None
        key = new.boundary_key(net)
        if net in ("1'b0", "1'b1"):
            result = net
        elif key is not None:
            result = release_net_of_key.get(key)
        else:
            instance, pin = patched.driver[net]
            master, pins = patched.instances[instance]
            if master != "assign":
                inputs = []
                for input_pin, input_net in sorted(pins.items()):
                    if input_pin in cells[master].outputs:
                        continue
                    counterpart = release_match(input_net)
                    if counterpart is None:
                        break
                    inputs.append((input_pin, counterpart))
                else:
                    release_pins = release_cells.get((master, tuple(inputs)))
                    if release_pins is not None:
                        result = release_pins.get(pin)
        matched[net] = result
        return result

    reused = {}

    def reusable(net):
        if database is None or net in ("1'b0", "1'b1") or new.boundary_key(net) is not None:
            return None
        counterpart = release_match(net)
        if counterpart is None or counterpart not in database.netlist.driver:
            return None
        if database_evaluate(counterpart)[0] != new_evaluate(net)[0]:
            return None
        return counterpart

    # CONES
    # Logic is copied from the patched netlist back to register, SRAM and port boundaries, or to a
    # reusable release net, once for all changed registers together.
    cone_cells = []
    seen = set()
    boundary_nets = set()
    cone_of = {}
    for source, instance in sorted(changed.items()):
        start = patched.instances[instance][1]["D"]
        stack = [start]
        count = 0
        while stack:
            net = stack.pop()
            if net in ("1'b0", "1'b1") or new.boundary_key(net) is not None:
                boundary_nets.add(net)
                continue
            counterpart = reusable(net)
            if counterpart is not None:
                reused[net] = counterpart
                continue
            driver, _ = patched.driver[net]
            if driver in seen:
                continue
            seen.add(driver)
            cone_cells.append(driver)
            count += 1
            master, pins = patched.instances[driver]
            outputs = cells[master].outputs if master != "assign" else {"Y": None}
            stack.extend(net for pin, net in pins.items() if pin.split("[")[0] not in outputs)
        cone_of[source] = count

    # EDITS
    # Net references: new:NAME for a net that the edit creates, pin:INSTANCE/PIN for the database's
    # net on that pin, net:NAME for a database net, port:NAME for the net of an input port, and tie:0
    # or tie:1.
    def database_instance(instance):
        if instance in patched_registers:
            source = patched_registers[instance]["source"]
            if source in old_by_source:
                return old_by_source[source]
        return instance

    net_names = {}
    new_instances = {new_by_source[source] for source in added_sources}

    def reference(net):
        if net == "1'b0":
            return "tie:0"
        if net == "1'b1":
            return "tie:1"
        if net in reused:
            return f"net:{reused[net]}"
        if net in boundary_nets:
            if patched.ports.get(net) == "input" and net not in patched.driver:
                return f"port:{net}"
            driver, pin = patched.driver[net]
            if driver not in new_instances:
                return f"pin:{database_instance(driver)}/{pin}"
        if net not in net_names:
            net_names[net] = f"eco1_net_{len(net_names) + 1}"
        return f"new:{net_names[net]}"

    lines = []
    cell_names = {}
    for index, instance in enumerate(cone_cells, 1):
        master, pins = patched.instances[instance]
        if master == "assign":
            master = "BUFx2_ASAP7_75t_R"
            pins = {"A": pins["A"], "Y": pins["Y"]}
        name = f"eco1_{index}"
        cell_names[instance] = name
        lines.append(f"cell\t{name}\t{master}\t{instance}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin\t{name}\t{pin}\t{reference(net)}")
    new_registers = []
    for source in added_sources:
        instance = new_by_source[source]
        master, pins = patched.instances[instance]
        branch = clock_branch(new, instance)
        gate = patched_registers[instance]["gate"]
        if (gate or branch) != branch and gate != branch:
            problems.append(f"register {source}: clock gate '{gate}' in the record, '{branch}' in the netlist")
        new_registers.append((instance, master, branch))
        lines.append(f"register\t{instance}\t{master}\t{branch}")
        for pin, net in sorted(pins.items()):
            if pin != "CLK":
                lines.append(f"pin\t{instance}\t{pin}\t{reference(net)}")
    for source, instance in sorted(changed.items()):
        if reasons[source] == "new":
            continue
        net = patched.instances[instance][1]["D"]
        lines.append(f"reconnect\t{database_instance(instance)}\tD\t{reference(net)}")

    with open(out / "changes.tsv", "w") as stream:
        stream.write("# generated-by: scripts/eco1_netlist.py\n")
        stream.write("\n".join(lines) + "\n")
    with open(out / "changed_registers.tsv", "w") as stream:
        stream.write("# generated-by: scripts/eco1_netlist.py\n")
        stream.write("source\tinstance\treason\tcone_cells\n")
        for source in sorted(changed):
            stream.write(f"{source}\t{database_instance(changed[source])}\t{reasons[source]}\t{cone_of[source]}\n")
    summary = [
        f"release registers {len(release_registers)}, patched registers {len(patched_registers)}",
        f"new registers {len(added_sources)}",
        f"registers no longer in the patched netlist {len(dropped_sources)}",
        f"changed existing registers {len(changed) - len(added_sources)}",
        f"cells copied from the patched netlist {len(cone_cells)}",
        f"boundary signals {len(boundary_nets)}",
        f"release nets read again {len(reused)}",
        f"new nets {len(net_names)}",
    ]
    for source in dropped_sources:
        summary.append(f"dropped register {source} ({old_by_source[source]})")
    for problem in problems:
        summary.append(f"ERROR {problem}")
    with open(out / "summary.txt", "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if problems:
        return 1
    if not changed:
        print("ERROR the patched netlist changes no register", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"eco1_netlist: {error}", file=sys.stderr)
        sys.exit(1)
