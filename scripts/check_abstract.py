#!/usr/bin/env python3
"""Holds the block's LEF abstract to its layout.

The outline is the notched L or the rectangle, as the DEF's die and the pin order's edges say (or
--outline, which both must then agree with). The abstract's SIZE must be the die's bounding box. On
every layer that the DEF routes on there must be an obstruction. On the L the obstructions cover the
L exactly, less the corridors from the notch wall to the pins on that wall, and nothing of the
notch. On the rectangle they cover the whole die. Every pin of the abstract must equal its pin in
the DEF, every signal pin must stand where the pin order puts it and touch the die edge that the
pin order names (the wall pins stand back in their corridors), and every row of the pin order must
have its pin. Prints ABSTRACT PASS or ABSTRACT FAIL with the reasons.
"""
import argparse
import re
import sys

UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIEAREA_LINE = re.compile(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
ROUTED_LAYER = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (M\d+|Pad)\b")
PIN_START = re.compile(r"^- (\S+) ")
PIN_USE = re.compile(r"\+ USE (\S+)")
PIN_LAYER = re.compile(r"\+ LAYER (\S+) (?:(?:MASK|SPACING|DESIGNRULEWIDTH) \d+ )?"
                       r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
EDGES = {"south", "north", "west", "notch_wall"}


class Failure(Exception):
    pass


# DEF
# Only the header, the die, the pins and the layers of routed wires are read. A DEF without a units
# line, a die area or pins is refused.
def read_def(path):
    units = None
    outline = None
    layers = set()
    section = None
    pins = {}
    pin = None
    pending = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if units is None:
                match = UNITS_LINE.match(text)
                if match:
                    units = int(match.group(1))
                    continue
            if outline is None and text.startswith("DIEAREA"):
                match = DIEAREA_LINE.match(text)
                if not match:
                    raise Failure(f"{path}: unread die area: {text}")
                outline = [(int(x), int(y)) for x, y in POINT.findall(match.group(1))]
                continue
            if text.startswith(("NETS ", "SPECIALNETS ", "PINS ")):
                section = text.split()[0]
            elif text == f"END {section}":
                section = None
            elif section == "PINS":
                pin, pending = read_pin_line(path, text, units, pins, pin, pending)
            elif section:
                layers.update(ROUTED_LAYER.findall(text))
    if units is None or outline is None:
        raise Failure(f"{path}: no units or no die area")
    if not layers:
        raise Failure(f"{path}: no routed layer found")
    if not pins or pin is not None:
        raise Failure(f"{path}: no pins, or an unfinished pin")
    return units, [(x / units, y / units) for x, y in outline], layers, pins


# A pin's shapes are relative to its placement, which follows them. Only the N orientation is read,
# the only one that the pin stage writes.
def read_pin_line(path, text, units, pins, pin, pending):
    start = PIN_START.match(text)
    if start:
        if pin is not None:
            raise Failure(f"{path}: pin {pin} has no closing semicolon")
        pin = start.group(1)
        pins[pin] = {"use": None, "shapes": []}
        pending = []
    if pin is None:
        return pin, pending
    use = PIN_USE.search(text)
    if use:
        pins[pin]["use"] = use.group(1)
    if "+ POLYGON" in text or "+ VIA" in text:
        raise Failure(f"{path}: unread shape of pin {pin}: {text}")
    if "+ PORT" in text:
        pending = []
    layer = PIN_LAYER.search(text)
    if layer:
        pending.append((layer.group(1), tuple(int(value) for value in layer.groups()[1:])))
    elif "+ LAYER" in text:
        raise Failure(f"{path}: unread layer of pin {pin}: {text}")
    place = PIN_PLACE.search(text)
    if place:
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise Failure(f"{path}: pin {pin} has orientation {orientation}, which is not read")
        for name, (a, b, c, d) in pending:
            pins[pin]["shapes"].append((name, ((x + a) / units, (y + b) / units, (x + c) / units, (y + d) / units)))
        pending = []
    if text.endswith(";"):
        if pending:
            raise Failure(f"{path}: pin {pin} has shapes without a placement")
        pin = None
    return pin, pending


def rectangular_outline(points):
    """The die's box from an outline given by two corners or by four."""
    corners = set(points)
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) == 6:
        raise Failure("the die is the notched L, not a rectangle")
    if len(corners) not in {2, 4} or len(xs) != 2 or len(ys) != 2:
        raise Failure(f"the die outline {points} is not a rectangle")
    if len(corners) == 4 and corners != {(x, y) for x in xs for y in ys}:
        raise Failure(f"the die outline {points} is not a rectangle")
    return (xs[0], ys[0], xs[1], ys[1])


def notched_outline(points):
    """The L's box and its notch from a die outline, which must be an L notched at the north-east."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(set(points)) in {2, 4}:
        try:
            rectangular_outline(points)
        except Failure:
            pass
        else:
            raise Failure("the die is a rectangle, not the notched L")
    if len(set(points)) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Failure(f"the die outline {points} is not an L")
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    expected = {(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)}
    if set(points) != expected:
        raise Failure(f"the die outline {points} is not notched at the north-east")
    return (x0, y0, x1, y1), (notch_x, notch_y, x1, y1)


# LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            words = text.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and not in_obstructions:
                pin = words[1]
                pins[pin] = {"use": None, "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstructions:
                    obstructions.setdefault(layer, [])
            elif words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise Failure(f"{path}:{number}: unread rectangle: {text}")
                if len(words) != 5:
                    raise Failure(f"{path}:{number}: unread rectangle: {text}")
                if in_obstructions:
                    obstructions[layer].append(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
                else:
                    raise Failure(f"{path}:{number}: rectangle outside a pin or the obstructions")
            elif words[0] in {"POLYGON", "VIA"}:
                raise Failure(f"{path}:{number}: unread shape: {text}")
    if size is None:
        raise Failure(f"{path}: no SIZE")
    return size, pins, obstructions


def read_pin_order(path):
    rows = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    if not lines or not lines[0].startswith("# Generated by"):
        raise Failure(f"{path}: the first line does not name the generator")
    if lines[1].split("\t") != ["port", "group", "edge", "layer", "x_um", "y_um"]:
        raise Failure(f"{path}: unexpected header {lines[1]!r}")
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}: unread row {line!r}")
        port, group, edge, layer, x, y = fields
        if edge not in EDGES:
            raise Failure(f"{path}: unknown edge {edge!r} of pin {port}")
        rows[port] = (edge, layer, float(x), float(y))
    if not rows:
        raise Failure(f"{path}: no pins")
    return rows


# COVER
# The boxes are laid on the grid of all their edges; each grid cell must be covered exactly as the
# wanted region is (or be left out where the region does not care), and no two boxes may overlap.
def compare_cover(boxes, edges, inside_wanted, label, problems):
    xs = sorted({value for box in boxes + edges for value in (box[0], box[2])})
    ys = sorted({value for box in boxes + edges for value in (box[1], box[3])})
    for i in range(len(xs) - 1):
        cx = (xs[i] + xs[i + 1]) / 2
        for j in range(len(ys) - 1):
            cy = (ys[j] + ys[j + 1]) / 2
            count = sum(1 for box in boxes if box[0] < cx < box[2] and box[1] < cy < box[3])
            want = inside_wanted(cx, cy)
            if count > 1:
                problems.append(f"{label}: obstructions overlap at ({cx:.3f}, {cy:.3f})")
                return
            if want is not None and bool(count) != want:
                state = "uncovered" if want else "covered"
                problems.append(f"{label} is {state} at ({cx:.3f}, {cy:.3f}), in the cell from "
                                f"({xs[i]:.3f}, {ys[j]:.3f}) to ({xs[i + 1]:.3f}, {ys[j + 1]:.3f})")
                return


# OUTLINE
# The pin order's edges name the outline it was made for: the notch wall the L, the north edge the
# rectangle. Without an option the DEF's die decides when the edges name neither.
OUTLINE_NAMES = {"l": "notched L", "rectangle": "rectangle"}


def choose_outline(option, points, order):
    edges = {row[0] for row in order.values()}
    table = "l" if "notch_wall" in edges else "rectangle" if "north" in edges else None
    die = "l" if len(set(points)) == 6 else "rectangle"
    outline = option or table or die
    if table and table != outline:
        raise Failure(f"the pin order's edges ({', '.join(sorted(edges))}) belong to the "
                      f"{OUTLINE_NAMES[table]}, not the {OUTLINE_NAMES[outline]}")
    return outline


def grid_box(box, units):
    return tuple(round(value * units) for value in box)


def main(arguments):
    parser = argparse.ArgumentParser(description="Holds the block's LEF abstract to its final DEF and pin order.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("pin_order")
    parser.add_argument("--outline", choices=sorted(OUTLINE_NAMES))
    options = parser.parse_args(arguments)
    problems = []
    try:
        units, outline, routed_layers, def_pins = read_def(options.def_file)
        size, pins, obstructions = read_lef(options.lef)
        order = read_pin_order(options.pin_order)
        outline_name = choose_outline(options.outline, outline, order)
        if outline_name == "l":
            box, notch = notched_outline(outline)
        else:
            box, notch = rectangular_outline(outline), None
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1
    grid = 1.0 / units
    x0, y0, x1, y1 = box
    if notch:
        notch_x, notch_y = notch[0], notch[1]

    def near(a, b):
        return abs(a - b) < grid / 2

    if not (near(x0, 0) and near(y0, 0) and near(size[0], x1) and near(size[1], y1)):
        problems.append(f"SIZE {size[0]} BY {size[1]} is not the die's bounding box {x1} x {y1}")

    # Pins: every pin against the DEF, signal pins against the table, each on its layer with its
    # centre and on its edge.
    for name in sorted(set(def_pins) - set(pins)):
        problems.append(f"pin {name} of the DEF is missing from the abstract")
    for name, pin in sorted(pins.items()):
        if name not in def_pins:
            problems.append(f"pin {name} of the abstract is missing from the DEF")
            continue
        shapes = sorted((layer, grid_box(shape, units)) for layer, shape in pin["shapes"])
        laid_out = sorted((layer, grid_box(shape, units)) for layer, shape in def_pins[name]["shapes"])
        if shapes != laid_out:
            problems.append(f"pin {name} differs from the DEF: {shapes[:2]} against {laid_out[:2]}")

    corridors = {}
    edge_counts = {}
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in {"POWER", "GROUND"}}
    for name in sorted(set(order) - set(signal_pins)):
        problems.append(f"pin {name} of the pin order is missing from the abstract")
    for name, pin in sorted(signal_pins.items()):
        if name not in order:
            problems.append(f"pin {name} of the abstract is missing from the pin order")
            continue
        edge, layer, x, y = order[name]
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape_layer, (a, b, c, d) = pin["shapes"][0]
        if shape_layer != layer or not near((a + c) / 2, x) or not near((b + d) / 2, y):
            problems.append(f"pin {name} stands at {shape_layer} ({(a + c) / 2:.3f}, {(b + d) / 2:.3f}), "
                            f"the pin order says {layer} ({x:.3f}, {y:.3f})")
        edge_counts[edge] = edge_counts.get(edge, 0) + 1
        if a < x0 - grid / 2 or b < y0 - grid / 2 or c > x1 + grid / 2 or d > y1 + grid / 2:
            problems.append(f"pin {name} reaches outside the die")
        if edge == "notch_wall":
            corridors.setdefault(layer, []).append((a, b, notch_x, d))
            continue
        on_edge = {
            "south": near(b, y0),
            "west": near(a, x0),
            "north": near(d, y1) and (not notch or c <= notch_x + grid / 2),
        }[edge]
        if not on_edge:
            problems.append(f"pin {name} at {shape_layer} ({a}, {b}, {c}, {d}) does not touch the {edge} edge")
    if notch:
        for name, pin in pins.items():
            for layer, (a, b, c, d) in pin["shapes"]:
                if c > notch_x + grid / 2 and d > notch_y + grid / 2:
                    problems.append(f"pin {name} reaches into the notch")

    # Obstructions: every routed layer, each the L less its corridors or the whole rectangle.
    for layer in sorted(routed_layers - set(obstructions)):
        problems.append(f"layer {layer} is routed in the layout but has no obstruction")
    for layer, boxes in sorted(obstructions.items()):
        if not notch:
            # The signal pins lie on the die edge under the obstructions, where the top reaches them
            # from outside, so only a signal pin's own shape may be left open.
            pin_boxes = [shape for pin in signal_pins.values() for name, shape in pin["shapes"] if name == layer]

            def inside_rectangle(cx, cy, pin_boxes=pin_boxes):
                if not (x0 < cx < x1 and y0 < cy < y1):
                    return False
                for a, b, c, d in pin_boxes:
                    if a < cx < c and b < cy < d:
                        return None
                return True

            compare_cover(boxes, [box] + pin_boxes, inside_rectangle, f"layer {layer}", problems)
            continue
        lanes = corridors.get(layer, [])

        # Inside a corridor nothing may be covered; within 0.2 um of its sides (more than any layer's
        # spacing) either is taken; the rest of the L must be covered.
        def inside(cx, cy, lanes=lanes):
            if not (x0 < cx < x1 and y0 < cy < y1):
                return False
            if cx > notch_x and cy > notch_y:
                return False
            for a, b, c, d in lanes:
                if a < cx < c and b < cy < d:
                    return False
                if a - 0.2 < cx < c and b - 0.2 < cy < d + 0.2:
                    return None
            return True

        for a, b, c, d in boxes:
            if c > notch_x + grid / 2 and d > notch_y + grid / 2:
                problems.append(f"layer {layer}: obstruction ({a}, {b}, {c}, {d}) covers part of the notch")
        edges = [box, (notch_x, notch_y, x1, y1)]
        edges += [(a - 0.2, b - 0.2, c, d + 0.2) for a, b, c, d in lanes] + lanes
        compare_cover(boxes, edges, inside, f"layer {layer}", problems)
        for a, b, c, d in lanes:
            middle = (b + d) / 2
            for obstruction in boxes:
                if obstruction[0] < c and a < obstruction[2] and obstruction[1] < middle < obstruction[3]:
                    problems.append(f"layer {layer}: the pin at y = {middle:.3f} is closed off from the notch")
                    break

    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  ... and {len(problems) - 40} more")
        print(f"ABSTRACT FAIL: {len(problems)} problems")
        return 1
    layers = ", ".join(sorted(obstructions))
    edges = ", ".join(f"{count} {edge}" for edge, count in sorted(edge_counts.items()))
    if notch:
        print(f"abstract: die {x1} x {y1} um less a notch of {x1 - notch_x:.3f} x {y1 - notch_y:.3f} um, "
              f"{len(signal_pins)} signal pins as in the pin order ({edges}), "
              f"{sum(len(v) for v in corridors.values())} wall corridors, obstructions on {layers}")
    else:
        print(f"abstract: rectangular die {x1} x {y1} um, {len(signal_pins)} signal pins as in the pin "
              f"order on their edges ({edges}), obstructions over the whole die on {layers}")
    print(f"all {len(pins)} pins as in the DEF")
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
