#!/usr/bin/env python3
"""A copy of the rectangle's built LEF abstract whose M5 obstruction stops 1 um short of the north
edge, so that a strip along the LLR pins is left open to the top's wires. The abstract check must
refuse it."""
import re
import sys
from pathlib import Path

LEF, OUT = (Path(arg) for arg in (sys.argv[1:3] if len(sys.argv) == 3 else (
    "build/rectangle/views/citadelle_ldpc.lef", "build/faults/abstract_strip_open/citadelle_ldpc.lef")))
LAYER = "M5"
STRIP = 1.0


def main():
    if not LEF.is_file():
        sys.exit(f"open_abstract: {LEF} is missing")
    text = LEF.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if not size or start < 0 or end < 0:
        sys.exit(f"open_abstract: no SIZE or no obstructions in {LEF}")
    width, height = float(size.group(1)), float(size.group(2))

    # The layer's obstruction must be the whole die, as the abstract writer gives the rectangle.
    section = text[start:end]
    rule = re.compile(rf"(    LAYER {LAYER} ;\n)(\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n)(?!\s*RECT)")
    found = rule.search(section)
    if not found or [float(value) for value in found.group(3, 4, 5, 6)] != [0.0, 0.0, width, height]:
        sys.exit(f"open_abstract: the {LAYER} obstruction of {LEF} is not one rectangle over the die")
    shortened = f"     RECT  0.000 0.000 {width:.3f} {height - STRIP:.3f} ;\n"
    section = section[:found.start(2)] + shortened + section[found.end(2):]

    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text(text[:start] + section + text[end:])
    print(f"{LAYER} obstruction now ends at y = {height - STRIP:.3f}, {STRIP} um short of the north edge")
    print(f"written {OUT}")


if __name__ == "__main__":
    main()
