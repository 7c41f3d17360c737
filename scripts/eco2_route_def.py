#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = "    - "
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise Failure(f"no {name} section")
    return start, end


def net_blocks(lines, start, end):
    """Yields (name, first line, last line) of each net between a section's header and END."""
    index = start + 1
    while index < end:
        if not lines[index].startswith(NET_START):
            raise Failure(f"line {index + 1}: expected a net, found {lines[index][:60]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise Failure(f"net at line {first + 1} does not end")
        yield lines[first].split()[1], first, index
        index += 1


# LAYER WIDTHS
# Regular wiring takes the layer's default width from the technology LEF, or the net's non-default
# rule, except on segments marked TAPER.
def lef_widths(path):
    widths = {}
    layer = None
    units = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "DATABASE" and len(words) > 2:
            units = int(words[2])
    if units is None or not widths:
        raise Failure(f"no units or layer widths in {path}")
    return widths, units


def def_units(lines):
    for line in lines[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise Failure("no UNITS line")


def ndr_widths(lines):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except Failure:
        return rules
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule is not None:
            rules[rule][words[2]] = int(words[4])
    return rules


# WIRING TO SPECIAL WIRING
def parse_point(tokens, index, previous):
    if tokens[index] != "(":
        raise Failure(f"expected a point, found {tokens[index]!r}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) != 2:
        raise Failure(f"point with {len(values)} values")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def special_wiring(tokens, width_of):
    """Turns the tokens after ROUTED into special wiring statements of explicit shapes."""
    statements = []
    index = 0
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        taper = False
        while tokens[index] in ("TAPER",):
            taper = True
            index += 1
        width = width_of(layer, taper)
        points = []
        previous = (0, 0)
        while index < len(tokens) and tokens[index] == "(":
            point, index = parse_point(tokens, index, previous)
            points.append(point)
            previous = point
        if not points:
            raise Failure(f"statement on {layer} without a point")
        half = width // 2
        if width % 2:
            raise Failure(f"odd width {width} on {layer}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                statements.append(f"{layer} {width} ( {min(x0, x1) - half} {y0} ) ( {max(x0, x1) + half} {y0} )")
            elif x0 == x1:
                statements.append(f"{layer} {width} ( {x0} {min(y0, y1) - half} ) ( {x0} {max(y0, y1) + half} )")
            else:
                raise Failure(f"diagonal segment on {layer}")
        x, y = points[-1]
        if index < len(tokens) and tokens[index] == "RECT":
            values = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Failure("malformed RECT")
            left, bottom, right, top = (int(value) for value in values)
            index += 7
            if (right - left) % 2 == 0 and (left + right) % 2 == 0:
                centre = x + (left + right) // 2
                statements.append(f"{layer} {right - left} ( {centre} {y + bottom} ) ( {centre} {y + top} )")
            elif (top - bottom) % 2 == 0 and (bottom + top) % 2 == 0:
                centre = y + (bottom + top) // 2
                statements.append(f"{layer} {top - bottom} ( {x + left} {centre} ) ( {x + right} {centre} )")
            else:
                raise Failure(f"patch RECT ( {left} {bottom} {right} {top} ) has no centre line on the grid")
        elif index < len(tokens) and tokens[index] not in ("NEW",):
            via = tokens[index]
            index += 1
            statements.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif len(points) == 1:
            raise Failure(f"lone point on {layer}")
        if index < len(tokens):
            if tokens[index] != "NEW":
                raise Failure(f"expected NEW, found {tokens[index]!r}")
            index += 1
    return statements


def held_block(block_lines, width_of):
    """A regular net's block as a special net with the same connections and shapes."""
    tokens = TOKEN.findall(" ".join(line.strip() for line in block_lines).rstrip(";"))
    if tokens[:1] != ["-"]:
        raise Failure("net block does not start with -")
    name = tokens[1]
    options = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        position = close + 1
    connections = " ".join(tokens[2:position])
    rule = None
    routing = []
    while position < len(tokens):
        if tokens[position] != "+":
            raise Failure(f"net {name}: expected +, found {tokens[position]!r}")
        keyword = tokens[position + 1]
        following = position + 2
        while following < len(tokens) and tokens[following] != "+":
            following += 1
        words = tokens[position + 2:following]
        if keyword == "ROUTED":
            routing = words
        elif keyword == "NONDEFAULTRULE":
            rule = words[0]
        elif keyword == "USE":
            options.append(f"+ USE {words[0]}")
        elif keyword not in ("SOURCE", "WEIGHT"):
            raise Failure(f"net {name}: option {keyword} is not handled")
        position = following
    text = f"    - {name} {connections}"
    if routing:
        statements = special_wiring(routing, lambda layer, taper: width_of(layer, None if taper else rule))
        text += "\n      + ROUTED " + "\n      NEW ".join(statements)
    for option in options:
        text += f"\n      {option}"
    return [text + " ;"]


# HOLD
# Every net that the ECO left alone becomes a special net with the same shapes, which the router
# keeps as they are, so that only the changed nets are routed.
def hold(args):
    lines = read_lines(args.def_in)
    changed = set(read_lines(args.changed)) - {""}
    lef, lef_units = lef_widths(args.tech_lef)
    units = def_units(lines)
    rules = ndr_widths(lines)
    defaults = {layer: round(width * units) for layer, width in lef.items()}

    def width_of(layer, rule):
        if rule is not None and layer in rules.get(rule, {}):
            return rules[rule][layer]
        if layer not in defaults:
            raise Failure(f"no width for layer {layer}")
        return defaults[layer]

    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    kept, moved = [], []
    found = set()
    for name, first, last in net_blocks(lines, nets_start, nets_end):
        if name in changed:
            kept.extend(lines[first:last + 1])
            found.add(name)
        else:
            moved.extend(held_block(lines[first:last + 1], width_of))
    missing = changed - found
    if missing:
        raise Failure(f"changed nets missing from the DEF: {sorted(missing)[:5]}")
    specials = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {specials + len(moved)} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(moved)
    out.append("END SPECIALNETS")
    out.extend(lines[special_end + 1:nets_start])
    out.append(f"NETS {len(found)} ;")
    out.extend(kept)
    out.extend(lines[nets_end:])
    with open(args.def_out, "w") as sink:
        sink.write("\n".join(out))
    print(f"held {len(moved)} nets as special wiring, {len(found)} left to route")


# SPLICE
# The changed nets' wiring from the routed scratch DEF replaces their unrouted blocks in the edited
# DEF, and every other line stays as it was.
def splice(args):
    edited = read_lines(args.edited)
    routed = read_lines(args.routed)
    changed = set(read_lines(args.changed)) - {""}
    start, end = section(routed, "NETS")
    blocks = {}
    for name, first, last in net_blocks(routed, start, end):
        if name in changed:
            if not any("+ ROUTED" in line for line in routed[first:last + 1]):
                raise Failure(f"net {name} is not routed in {args.routed}")
            blocks[name] = routed[first:last + 1]
    missing = changed - set(blocks)
    if missing:
        raise Failure(f"changed nets missing from {args.routed}: {sorted(missing)[:5]}")
    start, end = section(edited, "NETS")
    out = edited[:start + 1]
    replaced = 0
    for name, first, last in net_blocks(edited, start, end):
        if name in blocks:
            out.extend(blocks[name])
            replaced += 1
        else:
            out.extend(edited[first:last + 1])
    if replaced != len(changed):
        raise Failure(f"{replaced} of {len(changed)} changed nets found in {args.edited}")
    out.extend(edited[end:])
    with open(args.def_out, "w") as sink:
        sink.write("\n".join(out))
    if args.nets_out:
        with open(args.nets_out, "w") as sink:
            sink.write("\n".join(line for name in sorted(blocks) for line in blocks[name]) + "\n")
    print(f"spliced the wiring of {replaced} nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_in")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("tech_lef")
    hold_parser.add_argument("def_out")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("edited")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("def_out")
    splice_parser.add_argument("--nets-out", help="the changed nets' routed blocks alone")
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except Failure as failure:
        sys.exit(f"eco2_route_def: {failure}")


if __name__ == "__main__":
    main()
