#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

TILE_UM = 40.0
THREADS = 4
KIT_FOLDERS = ["/opt/orfs/flow/platforms/asap7"]
HEADER = ["layer", "name", "before", "after", "only_before", "only_after"]


class Failure(Exception):
    pass


# LAYER NAMES FROM THE KIT
# The Virtuoso layer map is preferred, and the KLayout properties file is the fallback. Nothing of
# either is kept in the repository.
def read_layer_map(path):
    names = {}
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) >= 4 and not fields[0].startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]} {fields[1]}")
    return names


def read_properties(path):
    names = {}
    text = path.read_text(errors="replace")
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>([^<]*)</name>", block)
        if source and name:
            words = re.sub(r"\d+\s*/\s*\d+", " ", name.group(1)).replace(" - ", " ").split()
            if words:
                names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(words))
    return names


def layer_names():
    roots = [Path(os.environ["PDK_ROOT"])] if os.environ.get("PDK_ROOT") else []
    places = []
    for root in roots:
        places += sorted(root.glob("asap7/cdslib/*/asap7_TechLib.layermap"))
        places += sorted(root.glob("cdslib/*/asap7_TechLib.layermap"))
    for root in roots + [Path(folder) for folder in KIT_FOLDERS]:
        places += sorted(root.glob("asap7/klayout/*.lyp")) + sorted(root.glob("KLayout/*.lyp"))
    for place in places:
        try:
            names = read_layer_map(place) if place.suffix == ".layermap" else read_properties(place)
        except OSError:
            continue
        if names:
            return names, place
    return {}, None


# LAYOUTS
OTHER_KINDS = {
    "edge": db.Shapes.SEdges,
    "edge pair": db.Shapes.SEdgePairs,
    "point": db.Shapes.SPoints,
    "user object": db.Shapes.SUserObjects,
}


def read_layout(path):
    if not Path(path).is_file():
        raise Failure(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path}: cannot be read ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if not tops:
        raise Failure(f"{path}: no top cell")
    if len(tops) > 1:
        raise Failure(f"{path}: {len(tops)} top cells ({' '.join(sorted(cell.name for cell in tops))})")

    # Only polygons, boxes, paths and texts are compared, so any other kind stops the report.
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            for kind, flags in OTHER_KINDS.items():
                for _ in shapes.each(flags):
                    info = layout.get_info(index)
                    raise Failure(f"{path}: layer {info.layer}/{info.datatype} holds a {kind} in cell {cell.name}, "
                                  "which cannot be compared")
    return layout, tops[0]


def texts_of(layout, top, index, unit):
    scale = layout.dbu / unit
    found = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, round(text.x * scale), round(text.y * scale))] += 1
    return found


# POLYGONS BY TILE
# Each tile takes the XOR of the two layers first and compares shape by shape only where the XOR is
# not empty, because the full comparison costs several times the XOR on the metal and base layers.
# Shapes that cross tiles reach the receiver once per tile and are counted once.
class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = set()
        self.touched = 0

    def put(self, ix, iy, tile, result, dbu, clip):
        if result.is_empty():
            return
        self.touched += 1
        self.polygons.update(result.each())


def compare_polygons(keys, sides, unit):
    processor = db.TilingProcessor()
    processor.dbu = unit
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    receivers = []
    for number, key in enumerate(keys):
        for label, (layout, top) in zip("ab", sides):
            processor.input(f"{label}{number}", top.begin_shapes_rec(layout.layer(db.LayerInfo(*key))))
        difference, before, after = Collect(), Collect(), Collect()
        processor.output(f"x{number}", difference)
        processor.output(f"o{number}", before)
        processor.output(f"n{number}", after)
        receivers.append((difference, before, after))
        processor.queue(f"var d = _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number}; _output(x{number}, d); "
                        f"d.is_empty ? nil : _output(o{number}, a{number}.not_in(b{number}), false); "
                        f"d.is_empty ? nil : _output(n{number}, b{number}.not_in(a{number}), false)")
    processor.execute("mask list")
    return receivers


def main():
    parser = argparse.ArgumentParser(description="Lists the layers that differ between two GDS files.")
    parser.add_argument("before", metavar="BEFORE.gds")
    parser.add_argument("after", metavar="AFTER.gds")
    parser.add_argument("--out", metavar="FILE.tsv")
    arguments = parser.parse_args()
    start = time.time()

    try:
        before = read_layout(arguments.before)
        after = read_layout(arguments.after)
    except Failure as error:
        print(f"mask_list: {error}", file=sys.stderr)
        return 1
    sides = [before, after]
    unit = min(before[0].dbu, after[0].dbu)

    names, source = layer_names()
    print(f"before {arguments.before}: top {before[1].name}, database unit {before[0].dbu:g} um")
    print(f"after  {arguments.after}: top {after[1].name}, database unit {after[0].dbu:g} um")
    print(f"layer names: {source if source else 'no layer map of the kit found, numbers only'}")

    keys = sorted({(info.layer, info.datatype) for layout, _ in sides
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Counts
    counts = {}
    for key in keys:
        counts[key] = []
        for layout, top in sides:
            index = layout.layer(db.LayerInfo(*key))
            counts[key].append((db.Region(top.begin_shapes_rec(index)).count(), texts_of(layout, top, index, unit)))

    # Comparison
    receivers = compare_polygons(keys, sides, unit)
    rows = []
    for key, (difference, only_before, only_after) in zip(keys, receivers):
        (polygons_before, texts_before), (polygons_after, texts_after) = counts[key]
        text_only_before = sum((texts_before - texts_after).values())
        text_only_after = sum((texts_after - texts_before).values())
        rows.append([
            f"{key[0]}/{key[1]}",
            names.get(key, "-"),
            polygons_before + sum(texts_before.values()),
            polygons_after + sum(texts_after.values()),
            len(only_before.polygons) + text_only_before,
            len(only_after.polygons) + text_only_after,
            difference.touched > 0 or text_only_before > 0 or text_only_after > 0,
        ])

    # Report
    widths = [max(len(str(row[column])) for row in rows + [HEADER]) for column in range(len(HEADER))]
    print()
    print("  ".join(f"{title:<{widths[column]}}" if column < 2 else f"{title:>{widths[column]}}"
                    for column, title in enumerate(HEADER)))
    for row in rows:
        print("  ".join(f"{row[column]:<{widths[column]}}" if column < 2 else f"{row[column]:>{widths[column]}}"
                        for column in range(len(HEADER))))
    differing = [row for row in rows if row[-1]]
    listing = ", ".join(f"{row[0]} ({row[1]})" if row[1] != "-" else row[0] for row in differing)
    print()
    print(f"compared in {time.time() - start:.0f} s with {THREADS} threads and {TILE_UM:g} um tiles")
    print(f"layers that differ: {listing or 'none'}")

    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\t".join(HEADER + ["differs"]) + "\n")
            for row in rows:
                stream.write("\t".join(str(value) for value in row[:-1]) + f"\t{'yes' if row[-1] else 'no'}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
