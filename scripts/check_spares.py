#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

# SPARE MODULE
# Cells of one module with their count, input pins and output pins.
SPARE_CELLS = {
    "SDFHx1_ASAP7_75t_R": (2, ("D", "SI", "SE", "CLK"), ("QN",)),
    "INVx1_ASAP7_75t_R": (2, ("A",), ("Y",)),
    "NAND2x1_ASAP7_75t_R": (2, ("A", "B"), ("Y",)),
    "NOR2x1_ASAP7_75t_R": (2, ("A", "B"), ("Y",)),
    "AOI22x1_ASAP7_75t_R": (1, ("A1", "A2", "B1", "B2"), ("Y",)),
    "OAI22x1_ASAP7_75t_R": (1, ("A1", "A2", "B1", "B2"), ("Y",)),
    "XOR2x1_ASAP7_75t_R": (1, ("A", "B"), ("Y",)),
    "AO22x1_ASAP7_75t_R": (1, ("A1", "A2", "B1", "B2"), ("Y",)),
    "BUFx4_ASAP7_75t_R": (1, ("A",), ("Y",)),
    "TIEHIx1_ASAP7_75t_R": (1, (), ("H",)),
    "TIELOx1_ASAP7_75t_R": (1, (), ("L",)),
}
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": "hi", "TIELOx1_ASAP7_75t_R": "lo"}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
SPARE_PREFIX = "spare_"
MODULE_NAME = re.compile(r"spare_\d\d")

MAP_HEADER = ["instance", "cell", "module", "x_um", "y_um", "orientation", "tie_net"]
CHAIN_HEADER = ["chain", "position", "clock", "instance"]
ECO_HEADER = ["instance", "cell", "module", "pin", "net", "previous_net"]
TIE_NET = re.compile(r"spare_\d\d_(hi|lo)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# FLIP-FLOPS OUTSIDE THE LANES
FLOP_CELL = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
UNITS = [
    "sequencer", "output_unit", "loader", "registers", "crossings",
    "posterior", "layer_fifo", "check_records", "read_rotator", "write_rotator",
    "lane group strobes", "reset synchronisers", "other",
]
RESET_SYNCHRONISERS = {"core_reset", "register_reset"}
LANE_GROUP = re.compile(r"groups\[\d+\]$")
BIN_UM = 5.0
LISTED = 10


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(instance):
    top = instance.replace("\\", "").split(".", 1)[0]
    if LANE_GROUP.match(top):
        return "lane group strobes"
    if top in RESET_SYNCHRONISERS:
        return "reset synchronisers"
    return top if top in UNITS else "other"


# DEF
# One pass. Components keep the spares and the flip-flops outside the lanes; nets keep those that
# touch a spare pin or carry a spare name. A net's connections run up to its first "+", and the
# routing after it is skipped line by line. The instances of an ECO table are kept as well, by
# their names without escapes, with every net that touches them.
def placement(words, where):
    for index, word in enumerate(words):
        if word in ("FIXED", "PLACED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise Failure(f"{where}: placement not understood")
        if word == "UNPLACED":
            return word, None, None, None
    raise Failure(f"{where}: no placement")


def read_def(path, named=frozenset()):
    units = None
    section = None
    declared = {}
    components = 0
    spares = {}
    flops = []
    named_cells = {}
    nets = {}
    net_count = 0
    pending = []
    net_name = None
    net_words = []
    routing = False

    def finish_net(where):
        nonlocal net_count
        net_count += 1
        if len(net_words) % 4:
            raise Failure(f"{where}: connections of net {net_name} not understood")
        pins = []
        touches = net_name.startswith(SPARE_PREFIX)
        for index in range(0, len(net_words), 4):
            opening, instance, pin, closing = net_words[index:index + 4]
            if opening != "(" or closing != ")":
                raise Failure(f"{where}: connections of net {net_name} not understood")
            pins.append((instance, pin))
            touches = touches or instance.startswith(SPARE_PREFIX) or (named and plain(instance) in named)
        if touches:
            if net_name in nets:
                raise Failure(f"{where}: net {net_name} appears twice")
            nets[net_name] = pins

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if routing:
                routing = not line.rstrip().endswith(";")
                continue
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"

            if section is None:
                if words[0] == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                        raise Failure(f"{where}: units line not understood")
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if words[0] in declared or len(words) < 2 or not words[1].isdigit():
                        raise Failure(f"{where}: section header not understood")
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if words == ["END", section]:
                if pending or net_name is not None:
                    raise Failure(f"{where}: {section} ends inside a statement")
                section = None
                continue
            if section == "SPECIALNETS":
                continue

            if section == "COMPONENTS":
                pending.extend(words)
                if not line.rstrip().endswith(";"):
                    continue
                statement, pending = pending, []
                if statement[0] != "-" or len(statement) < 4:
                    raise Failure(f"{where}: component not understood")
                components += 1
                name, cell = statement[1], statement[2]
                if named and plain(name) in named:
                    named_cells[plain(name)] = cell
                if name.startswith(SPARE_PREFIX):
                    spares[name] = (cell,) + placement(statement, where)
                elif FLOP_CELL.match(cell) and ".lanes" not in name:
                    status, x, y, _ = placement(statement, where)
                    if status == "UNPLACED":
                        raise Failure(f"{where}: flip-flop {name} is not placed")
                    flops.append((name, cell, x, y))
                continue

            # NETS
            if net_name is None:
                if words[0] != "-" or len(words) < 2:
                    raise Failure(f"{where}: net not understood")
                net_name = words[1]
                net_words = []
                words = words[2:]
            stop = next((index for index, word in enumerate(words) if word in ("+", ";")), None)
            net_words.extend(words if stop is None else words[:stop])
            if stop is None:
                continue
            finish_net(where)
            net_name = None
            routing = not line.rstrip().endswith(";")

    if section is not None:
        raise Failure(f"{path}: {section} does not end")
    if units is None:
        raise Failure(f"{path}: no units line")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Failure(f"{path}: no {name} section")
    if components != declared["COMPONENTS"]:
        raise Failure(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, {components} read")
    if net_count != declared["NETS"]:
        raise Failure(f"{path}: NETS declares {declared['NETS']}, {net_count} read")
    return units, components, net_count, spares, flops, nets, named_cells


# SPARE MAP AND SCAN CHAINS
def read_map(path, units):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Failure(f"{path}: the first line is not a comment")
    if len(lines) < 2 or lines[1].split("\t") != MAP_HEADER:
        raise Failure(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(MAP_HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} columns")
        instance, cell, module, x_text, y_text, orientation, tie_net = fields
        try:
            x, y = float(x_text) * units, float(y_text) * units
        except ValueError:
            raise Failure(f"{path}:{number}: origin not understood")
        if not (math.isfinite(x) and math.isfinite(y)) or abs(x - round(x)) > 1e-3 or abs(y - round(y)) > 1e-3:
            raise Failure(f"{path}:{number}: origin off the DEF grid")
        if orientation not in ORIENTATIONS:
            raise Failure(f"{path}:{number}: orientation {orientation} not understood")
        if instance in rows:
            raise Failure(f"{path}:{number}: {instance} appears twice")
        rows[instance] = (cell, module, round(x), round(y), orientation, tie_net)
    if not rows:
        raise Failure(f"{path}: no spare cell")
    return rows


def read_chains(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise Failure(f"{path}: unexpected header")
    members = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(CHAIN_HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} columns")
        members[fields[3].replace("\\", "")] = (fields[0], fields[1])
    if not members:
        raise Failure(f"{path}: no chain")
    return members


# ECO TABLE
# One row for each pin the ECO touched, of a spare it took into use or of an existing cell.
def read_eco(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Failure(f"{path}: the first line is not a comment")
    if len(lines) < 2 or lines[1].split("\t") != ECO_HEADER:
        raise Failure(f"{path}: unexpected header")
    rows = []
    seen = set()
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(ECO_HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} columns")
        if any(field.split() != [field] for field in fields):
            raise Failure(f"{path}:{number}: an empty field or a field with spaces")
        instance, cell, module, pin, net, previous = fields
        if module != "-" and not MODULE_NAME.fullmatch(module):
            raise Failure(f"{path}:{number}: module {module} not understood")
        if (plain(instance), pin) in seen:
            raise Failure(f"{path}:{number}: {instance} {pin} appears twice")
        seen.add((plain(instance), pin))
        rows.append((f"{path}:{number}", instance, cell, module, pin, net, previous))
    if not rows:
        raise Failure(f"{path}: no row")
    return rows


# REPORT
def verdict(label, problems):
    print(f"{label}: {'FAIL' if problems else 'PASS'}")
    for problem in problems[:LISTED]:
        print(f"    {problem}")
    if len(problems) > LISTED:
        print(f"    and {len(problems) - LISTED} more")
    return not problems


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ECO TABLE AGAINST THE DEF
def check_eco(path, rows, used, spares, spare_map, nets, named_cells, pin_nets):
    problems = []
    clock_problems = []

    named_nets = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            named_nets[(plain(instance), pin)].append(plain(net))

    # Rows
    rows_of = defaultdict(dict)
    moved = 0
    for where, instance, cell, module, pin, net, previous in rows:
        if module == "-":
            moved += 1
            if instance.startswith(SPARE_PREFIX) or instance in spare_map:
                problems.append(f"{where}: {instance} is a spare, yet the row names no module")
                continue
            found_cell = named_cells.get(plain(instance))
            found = named_nets.get((plain(instance), pin), [])
            if net == previous:
                problems.append(f"{where}: {instance} {pin} has the same net before and after, {net}")
        else:
            if instance not in spare_map or spare_map[instance][1] != module:
                problems.append(f"{where}: {instance} is not a spare of {module} in the map")
                continue
            rows_of[instance][pin] = net
            found_cell = spares[instance][0] if instance in spares else None
            found = [plain(name) for name in pin_nets.get((instance, pin), [])]
            spare_cell, tie_net = spare_map[instance][0], spare_map[instance][5]
            inputs, outputs = SPARE_CELLS.get(spare_cell, (0, (), ()))[1:]
            before = tie_net if pin in inputs or spare_cell in TIE_CELLS else "-"
            if pin not in inputs + outputs:
                problems.append(f"{where}: {spare_cell} has no pin {pin}")
            elif previous != before:
                problems.append(f"{where}: {instance} {pin} was on {before}, the row has {previous}")
        if found_cell is None:
            problems.append(f"{where}: {instance} is not in the DEF")
            continue
        if found_cell != cell:
            problems.append(f"{where}: {instance} is a {found_cell}, the row has {cell}")
        wanted = [] if net == "-" else [plain(net)]
        if found != wanted:
            problems.append(f"{where}: {instance} {pin} is on {' '.join(found) or 'no net'}, the row has {net}")

    # Used spares
    for instance in sorted(used):
        cell = spare_map[instance][0]
        inputs, outputs = SPARE_CELLS.get(cell, (0, (), ()))[1:]
        for pin in inputs + outputs:
            if pin not in rows_of[instance]:
                problems.append(f"used spare {instance} has no row for pin {pin}")
        for pin in outputs:
            for net in pin_nets.get((instance, pin), []):
                if not [entry for entry in nets[net] if entry != (instance, pin)]:
                    problems.append(f"used spare {instance} {pin} drives {net}, which has no load")
            if pin in rows_of[instance] and not pin_nets.get((instance, pin)):
                problems.append(f"used spare {instance} {pin} drives no net")
        if cell == SPARE_FLOP:
            clock = rows_of[instance].get("CLK", "-")
            if clock == "-" or TIE_NET.fullmatch(clock):
                clock_problems.append(f"used spare flip-flop {instance} CLK is on {clock}, not a clock net")

    # Summary
    by_module = defaultdict(list)
    for instance in sorted(used):
        by_module[spare_map[instance][1]].append(f"{instance} {spare_map[instance][0]}")
    totals = Counter(entry[0] for entry in spares.values())
    taken = Counter(spare_map[instance][0] for instance in used)
    print()
    print(f"ECO table {path}: {plural(len(rows), 'row')}, {plural(len(used), 'spare')} used "
          f"in {plural(len(by_module), 'module')}, {plural(moved, 'pin')} of existing cells moved")
    print("used spares by module")
    for module, cells in sorted(by_module.items()):
        print(f"  {module}  {', '.join(cells)}")
    if not by_module:
        print("  none")
    print(f"{'spare cells still free':<27}{'free':>5}   {'of':>5}")
    for cell in sorted(totals):
        print(f"  {cell:<24} {totals[cell] - taken[cell]:>5}   {totals[cell]:>5}")
    print(f"  {'all':<24} {sum(totals.values()) - sum(taken.values()):>5}   {sum(totals.values()):>5}")
    print()

    used_flops = sum(1 for instance in used if spare_map[instance][0] == SPARE_FLOP)
    return [verdict("ECO table rows match the DEF", problems),
            verdict(f"used spare flip-flops on a clock net ({used_flops} used)", clock_problems)]


def main():
    parser = argparse.ArgumentParser(description="Checks the spare modules of a layout.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("map_path", metavar="MAP")
    parser.add_argument("chains_path", metavar="CHAINS")
    parser.add_argument("--max-distance-um", type=float, default=25.0)
    parser.add_argument("--eco", metavar="TABLE", help="ECO table of the spares taken into use")
    arguments = parser.parse_args()
    limit = arguments.max_distance_um

    try:
        eco_rows = read_eco(arguments.eco) if arguments.eco else []
        named = frozenset(plain(row[1]) for row in eco_rows if not row[1].startswith(SPARE_PREFIX))
        units, components, net_count, spares, flops, nets, named_cells = read_def(arguments.def_path, named)
        spare_map = read_map(arguments.map_path, units)
        chains = read_chains(arguments.chains_path)
    except (Failure, OSError, UnicodeError) as error:
        print(f"cannot check the spares: {error}")
        print("SPARE FAIL")
        return 1

    modules = sorted({row[1] for row in spare_map.values()})
    print(f"DEF {arguments.def_path}: {components} components, {net_count} nets")
    print(f"map {arguments.map_path}: {len(spare_map)} spare cells in {len(modules)} modules")
    print()

    # Pins of every spare, from the nets kept.
    pin_nets = defaultdict(list)
    pins_of = defaultdict(set)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith(SPARE_PREFIX):
                pin_nets[(instance, pin)].append(net)
                pins_of[instance].add(pin)

    def net_of(instance, pin, problems):
        found = pin_nets.get((instance, pin), [])
        if len(found) > 1:
            problems.append(f"{instance} {pin} is on {len(found)} nets: {' '.join(found)}")
        return found[0] if found else None

    results = []

    # CELLS AGAINST THE MAP
    problems = []
    totals = Counter(row[0] for row in spares.values())
    print("spare cells by type         DEF   expected")
    for cell in sorted(set(SPARE_CELLS) | set(totals)):
        expected = SPARE_CELLS[cell][0] * len(modules) if cell in SPARE_CELLS else 0
        print(f"  {cell:<24} {totals[cell]:>5}   {expected:>5}")
    print(f"  {'all':<24} {sum(totals.values()):>5}   {sum(entry[0] for entry in SPARE_CELLS.values()) * len(modules):>5}")
    for instance in sorted(set(spare_map) - set(spares)):
        problems.append(f"{instance} of the map is missing from the DEF")
    for instance in sorted(set(spares) - set(spare_map)):
        problems.append(f"{instance} ({spares[instance][0]}) of the DEF is missing from the map")
    mix = defaultdict(Counter)
    for instance, (cell, module, *_, tie_net) in sorted(spare_map.items()):
        mix[module][cell] += 1
        if not MODULE_NAME.fullmatch(module) or not instance.startswith(module + "_"):
            problems.append(f"{instance} does not belong to module {module}")
        if instance in spares and spares[instance][0] != cell:
            problems.append(f"{instance} is a {spares[instance][0]}, the map has {cell}")
        if cell in TIE_CELLS and tie_net != f"{module}_{TIE_CELLS[cell]}":
            problems.append(f"{instance} drives {tie_net} in the map, not {module}_{TIE_CELLS[cell]}")
        elif tie_net not in (f"{module}_hi", f"{module}_lo"):
            problems.append(f"{instance} is tied to {tie_net} in the map, not a tie net of {module}")
    for module in modules:
        for cell in sorted(set(SPARE_CELLS) | set(mix[module])):
            wanted = SPARE_CELLS[cell][0] if cell in SPARE_CELLS else 0
            if mix[module][cell] != wanted:
                problems.append(f"{module} has {mix[module][cell]} {cell}, the module takes {wanted}")
    results.append(verdict("spare cells match the map and the module mix", problems))

    # FIXED PLACEMENT
    problems = []
    for instance, (cell, module, x, y, orientation, _) in sorted(spare_map.items()):
        if instance not in spares:
            continue
        _, status, def_x, def_y, def_orientation = spares[instance]
        if status != "FIXED":
            problems.append(f"{instance} is {status}, not FIXED")
        if (def_x, def_y, def_orientation) != (x, y, orientation):
            placed = "nowhere" if def_x is None else f"({def_x / units:.3f}, {def_y / units:.3f}) {def_orientation}"
            problems.append(f"{instance} is at {placed}, the map has ({x / units:.3f}, {y / units:.3f}) {orientation}")
    results.append(verdict("spares fixed at the map's origins", problems))

    # TIED INPUTS AND TIE NETS
    # The spares of an ECO table leave these rules, and a tie net may reach any pin that the table
    # puts on it, since the rows themselves are held to the DEF further down.
    problems = []
    clock_problems = []
    scan_problems = []
    expected_on = defaultdict(set)
    used = {row[1] for row in eco_rows if row[1] in spare_map and spare_map[row[1]][1] == row[3]}
    listed = defaultdict(set)
    for _, instance, _, _, pin, net, _ in eco_rows:
        listed[plain(net)].add((plain(instance), pin))

    def accepted(instance, pin, net):
        return (instance, pin) in expected_on[net] or (plain(instance), pin) in listed[plain(net)]

    for instance, (cell, *_) in sorted(spares.items()):
        if cell not in SPARE_CELLS or instance not in spare_map:
            continue
        module, tie_net = spare_map[instance][1], spare_map[instance][5]
        inputs, outputs = SPARE_CELLS[cell][1:]
        for pin in sorted(pins_of[instance] - set(inputs + outputs)):
            problems.append(f"{instance} has no pin {pin}, yet it is on net {pin_nets[(instance, pin)][0]}")
        if instance in used:
            continue
        if cell in TIE_CELLS:
            net = net_of(instance, outputs[0], problems)
            expected_on[f"{module}_{TIE_CELLS[cell]}"].add((instance, outputs[0]))
            if net != f"{module}_{TIE_CELLS[cell]}":
                problems.append(f"{instance} {outputs[0]} drives {net or 'no net'}, not {module}_{TIE_CELLS[cell]}")
            continue
        for pin in inputs:
            net = net_of(instance, pin, problems)
            if net is None:
                problems.append(f"floating input {instance} {pin}")
            elif net not in (f"{module}_hi", f"{module}_lo"):
                problems.append(f"{instance} {pin} is on {net}, not a tie net of {module}")
            elif net != tie_net:
                problems.append(f"{instance} {pin} is on {net}, the map has {tie_net}")
            if net is not None:
                expected_on[net].add((instance, pin))
            if net not in (f"{module}_hi", f"{module}_lo"):
                if pin == "CLK":
                    clock_problems.append(f"{instance} CLK is on {net or 'no net'}")
                if pin in ("SI", "SE"):
                    scan_problems.append(f"{instance} {pin} is on {net or 'no net'}, not tied")
    for module in modules:
        for level in ("hi", "lo"):
            net = f"{module}_{level}"
            if net not in nets:
                problems.append(f"tie net {net} is missing")
                continue
            drivers = [pin for pin in nets[net] if pin[1] in ("H", "L") and accepted(*pin, net)]
            if len(drivers) != 1:
                problems.append(f"tie net {net} has {len(drivers)} drivers of its own module")
            for instance, pin in nets[net]:
                if instance == "PIN":
                    problems.append(f"tie net {net} reaches port {pin}")
                elif not accepted(instance, pin, net):
                    problems.append(f"tie net {net} reaches {instance} {pin}, not a spare input of {module}")
    results.append(verdict("spare inputs on their module's tie nets", problems))

    # UNLOADED OUTPUTS
    problems = []
    for instance, (cell, *_) in sorted(spares.items()):
        if cell not in SPARE_CELLS or cell in TIE_CELLS or instance in used:
            continue
        for pin in SPARE_CELLS[cell][2]:
            for net in pin_nets.get((instance, pin), []):
                others = [entry for entry in nets[net] if entry != (instance, pin)]
                if others:
                    problems.append(f"loaded output {instance} {pin}: net {net} reaches {len(others)} more pins, "
                                    f"{' '.join(others[0])} first")
    results.append(verdict("spare outputs unloaded", problems))

    # CLOCK AND SCAN OF THE SPARE FLOPS
    spare_flops = sorted(name for name, entry in spares.items() if entry[0] == SPARE_FLOP and name not in used)
    results.append(verdict(f"spare clock pins tied ({len(spare_flops)} flops)", clock_problems))
    for instance in sorted(spares):
        if instance in chains:
            chain, position = chains[instance]
            scan_problems.append(f"{instance} is on scan chain {chain} at position {position}")
    results.append(verdict(f"spare flops off the scan chains ({len(chains)} chained flops)", scan_problems))

    # DISTANCE TO THE NEAREST SPARE
    print()
    points = [(entry[2], entry[3]) for entry in spares.values() if entry[2] is not None]
    problems = []
    if not flops:
        problems.append("no flip-flop outside the lanes")
    if not points:
        problems.append("no placed spare cell to measure from")
    if problems:
        results.append(verdict(f"flip-flops within {limit:g} um of a spare", problems))
    else:
        measured = []
        for name, cell, x, y in flops:
            nearest = min((x - spare_x) ** 2 + (y - spare_y) ** 2 for spare_x, spare_y in points)
            measured.append((math.sqrt(nearest) / units, name))
        by_unit = defaultdict(list)
        for distance, name in measured:
            by_unit[unit_of(name)].append((distance, name))

        print("distance from each flip-flop outside the lanes to the nearest spare cell (um)")
        print(f"  {'unit':<21} {'flops':>6} {'median':>7} {'p95':>7} {'worst':>7}  worst instance")
        for unit in UNITS + ["all"]:
            entries = sorted(measured if unit == "all" else by_unit.get(unit, []))
            if not entries:
                print(f"  {unit:<21} {0:>6} {'-':>7} {'-':>7} {'-':>7}")
                continue
            distances = [entry[0] for entry in entries]
            print(f"  {unit:<21} {len(entries):>6} {statistics.median(distances):>7.2f} "
                  f"{percentile(distances, 0.95):>7.2f} {entries[-1][0]:>7.2f}  {entries[-1][1]}")

        worst = max(measured)
        print()
        print(f"histogram in {BIN_UM:g} um bins")
        bins = Counter(int(distance // BIN_UM) for distance, _ in measured)
        tallest = max(bins.values())
        for index in range(int(worst[0] // BIN_UM) + 1):
            bar = "#" * math.ceil(40 * bins[index] / tallest) if bins[index] else ""
            print(f"  {index * BIN_UM:>5g} to {(index + 1) * BIN_UM:<5g} {bins[index]:>6}  {bar}".rstrip())
        print(f"worst {worst[0]:.2f} um at {worst[1]}")
        print()

        beyond = sorted((entry for entry in measured if entry[0] > limit), reverse=True)
        problems = [f"{name} is {distance:.2f} um from the nearest spare" for distance, name in beyond]
        results.append(verdict(f"flip-flops within {limit:g} um of a spare", problems))

    if arguments.eco:
        results.extend(check_eco(arguments.eco, eco_rows, used, spares, spare_map, nets, named_cells, pin_nets))

    print("SPARE PASS" if all(results) else "SPARE FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
