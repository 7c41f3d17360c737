#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

DEF = Path(sys.argv[1] if len(sys.argv) == 3 else "build/layout/final/citadelle_ldpc.def")
SLVT_LEF = Path("build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
OUT = Path(sys.argv[2] if len(sys.argv) == 3 else "build/faults/slvt_share/citadelle_ldpc.def")
TARGET_PCT = 40.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MASTER = re.compile(r"^(\s*-\s+\S+\s+)(\S+)")


def main():
    for path in (DEF, SLVT_LEF):
        if not path.is_file():
            sys.exit(f"swap_to_slvt: {path} is missing")
    slvt_cells = set(re.findall(r"^MACRO\s+(\S+)", SLVT_LEF.read_text(), re.M))

    # COMPONENTS
    lines = DEF.read_text().splitlines(keepends=True)
    counted = 0
    slvt = 0
    swappable = []
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside or words[0] != "-" or len(words) < 3:
            continue
        flavour = FLAVOUR.search(words[2])
        if not flavour or PHYSICAL.match(words[2]):
            continue
        counted += 1
        if flavour.group(1) == "SL":
            slvt += 1
        elif FLAVOUR.sub("_ASAP7_75t_SL", words[2]) in slvt_cells:
            swappable.append(number)
    if counted == 0:
        sys.exit(f"swap_to_slvt: no standard cell in the components of {DEF}")

    # SWAP TO SLVT
    # Cells are taken in file order until the share reaches the target, well clear of the 32% limit.
    wanted = math.ceil(counted * TARGET_PCT / 100.0) - slvt
    if wanted <= 0:
        sys.exit(f"swap_to_slvt: {DEF} is already at {100.0 * slvt / counted:.2f}% SLVT")
    if wanted > len(swappable):
        sys.exit(f"swap_to_slvt: {len(swappable)} cells have an SLVT twin, {wanted} are needed")
    changed = 0
    for number in swappable[:wanted]:
        swapped = MASTER.sub(lambda match: match.group(1) + FLAVOUR.sub("_ASAP7_75t_SL", match.group(2)), lines[number], 1)
        changed += swapped != lines[number]
        lines[number] = swapped
    if changed != wanted:
        sys.exit(f"swap_to_slvt: {changed} of {wanted} masters changed")

    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text("".join(lines))
    print(f"{wanted} of {counted} cells swapped to SLVT, share {100.0 * slvt / counted:.2f}% to "
          f"{100.0 * (slvt + wanted) / counted:.2f}%")
    print(f"written {OUT}")


if __name__ == "__main__":
    main()
