#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DEF, OUT = (Path(arg) for arg in (sys.argv[1:3] if len(sys.argv) == 3 else (
    "build/layout/final/citadelle_ldpc.def", "build/faults/withdrawn_sram/citadelle_ldpc.def")))


def main():
    if not DEF.is_file():
        sys.exit(f"rename_sram: {DEF} is missing")

    # FIRST SRAM COMPONENT
    text = DEF.read_text()
    match = re.search(r"^\s*-\s+(\S+)\s+(fakeram_256x64)\s", text, re.M)
    if not match:
        sys.exit(f"rename_sram: no fakeram_256x64 component in {DEF}")
    text = text[:match.start(2)] + "fakeram_256x128" + text[match.end(2):]

    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text(text)
    print(f"{match.group(1)} is now a fakeram_256x128")
    print(f"written {OUT}")


if __name__ == "__main__":
    main()
