#!/usr/bin/env python3
"""A copy of the built LEF abstract whose obstructions cover the whole bounding box on every layer,
the notch included, as a plain rectangular abstract would. The abstract check must refuse it."""
import re
import sys
from pathlib import Path

LEF, OUT = (Path(arg) for arg in (sys.argv[1:3] if len(sys.argv) == 3 else (
    "build/views/citadelle_ldpc.lef", "build/faults/abstract_notch/citadelle_ldpc.lef")))


def main():
    if not LEF.is_file():
        sys.exit(f"cover_notch: {LEF} is missing")
    text = LEF.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if not size or start < 0 or end < 0:
        sys.exit(f"cover_notch: no SIZE or no obstructions in {LEF}")
    box = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;"
    section = text[start:end]
    layers = re.findall(r"^\s*LAYER (\S+) ;$", section, re.M)
    if not layers:
        sys.exit(f"cover_notch: no obstruction layer in {LEF}")
    covered = "\n  OBS\n" + "".join(f"    LAYER {layer} ;\n{box}\n" for layer in layers).rstrip("\n")
    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text(text[:start] + covered + text[end:])
    print(f"obstructions on {len(layers)} layers now cover the bounding box")
    print(f"written {OUT}")


if __name__ == "__main__":
    main()
