#!/usr/bin/env python3
"""Holds the block's LEF abstract to its layout.

The die of the DEF must be the notched L. The abstract's SIZE must be the L's bounding box. On every
metal layer that the DEF routes on, the abstract's obstructions must cover the L exactly, less the
corridors that lead from the notch wall to the pins on that wall, and nothing of the notch. Every
signal pin of the abstract must stand where the pin-order table puts it, on the same layer, and
every row of the table must have its pin. Prints ABSTRACT PASS or ABSTRACT FAIL with the reasons.

    check_abstract.py LEF DEF PIN_ORDER
"""
import re
import sys

UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIEAREA_LINE = re.compile(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
ROUTED_LAYER = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (M\d+|Pad)\b")


class Failure(Exception):
    pass


# DEF
# Only the header, the die and the layers of routed wires are read. A DEF without a units line or
# without a die area is refused.
def read_def(path):
    units = None
    outline = None
    layers = set()
    section = None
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
            if text.startswith(("NETS ", "SPECIALNETS ")):
                section = text.split()[0]
            elif text == f"END {section}":
                section = None
            elif section:
                layers.update(ROUTED_LAYER.findall(text))
    if units is None or outline is None:
        raise Failure(f"{path}: no units or no die area")
    if not layers:
        raise Failure(f"{path}: no routed layer found")
    return units, [(x / units, y / units) for x, y in outline], layers


def notched_outline(points):
    """The L's box and its notch from a die outline, which must be an L notched at the north-east."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) == 4 and len(set(points)) == 4:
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
                problems.append(f"{label}: ({cx:.3f}, {cy:.3f}) is {state}")
                return


def main(arguments):
    if len(arguments) != 3:
        print(__doc__)
        return 2
    lef_path, def_path, order_path = arguments
    problems = []
    try:
        units, outline, routed_layers = read_def(def_path)
        box, notch = notched_outline(outline)
        size, pins, obstructions = read_lef(lef_path)
        order = read_pin_order(order_path)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1
    grid = 1.0 / units
    x0, y0, x1, y1 = box
    notch_x, notch_y = notch[0], notch[1]

    def near(a, b):
        return abs(a - b) < grid / 2

    if not (near(x0, 0) and near(y0, 0) and near(size[0], x1) and near(size[1], y1)):
        problems.append(f"SIZE {size[0]} BY {size[1]} is not the die's bounding box {x1} x {y1}")

    # Pins: signal pins against the table, each on its layer with its centre.
    corridors = {}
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
        if edge == "notch_wall":
            corridors.setdefault(layer, []).append((a, b, notch_x, d))
    for name, pin in pins.items():
        for layer, (a, b, c, d) in pin["shapes"]:
            if c > notch_x + grid / 2 and d > notch_y + grid / 2:
                problems.append(f"pin {name} reaches into the notch")

    # Obstructions: every routed layer, each the L less its corridors.
    for layer in sorted(routed_layers - set(obstructions)):
        problems.append(f"layer {layer} is routed in the layout but has no obstruction")
    for layer, boxes in sorted(obstructions.items()):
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
            for box in boxes:
                if box[0] < c and a < box[2] and box[1] < middle < box[3]:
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
    print(f"abstract: die {x1} x {y1} um less a notch of {x1 - notch_x:.3f} x {y1 - notch_y:.3f} um, "
          f"{len(signal_pins)} signal pins as in the pin order, "
          f"{sum(len(v) for v in corridors.values())} wall corridors, obstructions on {layers}")
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
