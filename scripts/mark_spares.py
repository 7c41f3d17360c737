#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict

RING_PX = 12
STROKE_PX = 3
COLOUR = "#ff2020"


def module_centres(path):
    places = defaultdict(list)
    with open(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
    if not lines or lines[0][:5] != ["instance", "cell", "module", "x_um", "y_um"]:
        raise ValueError(f"{path}: no spare map header")
    for fields in lines[1:]:
        places[fields[2]].append((float(fields[3]), float(fields[4])))
    if not places:
        raise ValueError(f"{path}: no spare cells")
    return {module: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for module, cells in places.items()}


def die_size(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(points) < 4:
                    break
                return max(points[0::2]) / units, max(points[1::2]) / units
    raise ValueError(f"{path}: no units or die area")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("map")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    try:
        centres = module_centres(arguments.map)
        die_width, die_height = die_size(arguments.def_path)
        size = subprocess.run(["identify", "-format", "%w %h", arguments.image],
                              check=True, capture_output=True, text=True).stdout.split()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"mark_spares: {error}", file=sys.stderr)
        return 1
    width, height = int(size[0]), int(size[1])

    # A ring around each module's centre, since a module is too thin to see at this scale.
    draw = []
    for x, y in centres.values():
        column = x / die_width * width
        row = height - y / die_height * height
        draw.append(f"circle {column:.1f},{row:.1f} {column + RING_PX:.1f},{row:.1f}")
    command = ["convert", arguments.image, "-fill", "none", "-stroke", COLOUR, "-strokewidth", str(STROKE_PX)]
    for item in draw:
        command += ["-draw", item]
    command.append(arguments.out)
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"mark_spares: {error}", file=sys.stderr)
        return 1
    print(f"mark_spares: {len(centres)} modules marked in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
