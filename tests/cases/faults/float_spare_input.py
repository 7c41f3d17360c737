#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DEF, OUT = (Path(arg) for arg in (sys.argv[1:3] if len(sys.argv) == 3 else (
    "build/layout/final/citadelle_ldpc.def", "build/faults/spare_input_floating/citadelle_ldpc.def")))
INSTANCE = "spare_00_nand0"
PIN = "A"


def main():
    if not DEF.is_file():
        sys.exit(f"float_spare_input: {DEF} is missing")

    # PIN ON ITS TIE NET
    # Only the connection goes. The net keeps its routing, so the spare check is the step that must
    # notice the open input.
    text = DEF.read_text()
    nets = text.find("\nNETS ")
    if nets < 0:
        sys.exit(f"float_spare_input: no NETS section in {DEF}")
    pair = re.compile(r" \( " + re.escape(INSTANCE) + r" " + PIN + r" \)")
    found = list(pair.finditer(text, nets))
    if len(found) != 1:
        sys.exit(f"float_spare_input: {len(found)} connections ( {INSTANCE} {PIN} ) in the nets of {DEF}")
    start = found[0].start()
    net = text[text.rfind("\n    - ", nets, start):start].split()[1]
    text = text[:start] + text[found[0].end():]

    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text(text)
    print(f"{INSTANCE} {PIN} taken off {net}")
    print(f"written {OUT}")


if __name__ == "__main__":
    main()
