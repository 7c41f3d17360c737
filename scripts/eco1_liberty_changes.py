#!/usr/bin/env python3
"""Compare two timing views of the block arc by arc and list the arcs whose table moved.

Each arc is read at its first table entry (least slew and load) and at its largest value.
"""

import re
import sys

THRESHOLD_PS = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    text = open(path).read()
    found = {}
    pin = None
    for match in re.finditer(r'pin\("([^"]+)"\)|timing\(\)\s*\{(.*?)\n      \}', text, re.S):
        if match.group(1) is not None:
            pin = match.group(1)
            continue
        body = match.group(2)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r'timing_type\s*:\s*(\w+)', body)
        when = re.search(r'sdf_cond\s*:\s*"([^"]+)"', body)
        if pin is None:
            sys.exit(f"{path}: an arc outside any pin")
        for table in TABLES:
            block = re.search(table + r'\([^)]*\)\s*\{\s*values\((.*?)\);', body, re.S)
            if block is None:
                continue
            values = [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', block.group(1))]
            key = (pin, related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                   when.group(1) if when else "", table)
            while key in found:
                key = key + ("next",)
            found[key] = (values[0], max(values))
    if not found:
        sys.exit(f"{path}: no timing arc read")
    return found


before = arcs(sys.argv[1])
after = arcs(sys.argv[2])
moved = []
for key in sorted(set(before) | set(after)):
    if key not in before:
        print("added   ", " ".join(key[:5]))
    elif key not in after:
        print("removed ", " ".join(key[:5]))
    elif max(abs(after[key][0] - before[key][0]), abs(after[key][1] - before[key][1])) >= THRESHOLD_PS:
        moved.append((after[key][1] - before[key][1], key))
for change, key in sorted(moved, key=lambda item: -abs(item[0])):
    first = after[key][0] - before[key][0]
    print(f"moved   first {before[key][0]:8.1f} -> {after[key][0]:8.1f} ({first:+6.1f})   "
          f"largest {before[key][1]:8.1f} -> {after[key][1]:8.1f} ({change:+6.1f})   {' '.join(key[:5])}")
print(f"arcs {len(before)} before, {len(after)} after, {len(moved)} moved by {THRESHOLD_PS} ps or more")
