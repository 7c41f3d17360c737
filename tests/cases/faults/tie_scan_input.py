#!/usr/bin/env python3
import re
import sys
from pathlib import Path

NETLIST, REPORT, OUT = (Path(arg) for arg in (sys.argv[1:4] if len(sys.argv) == 4 else (
    "build/layout/final/citadelle_ldpc.v", "build/layout/08_scan_stitch/scan_chains.tsv",
    "build/faults/scan_input_tied/citadelle_ldpc.v")))
CHAIN = "0"


def main():
    for path in (NETLIST, REPORT):
        if not path.is_file():
            sys.exit(f"tie_scan_input: {path} is missing")

    # FLOP HALFWAY ALONG THE CHAIN
    rows = [line.split("\t") for line in REPORT.read_text().splitlines()[1:] if line.strip()]
    members = [row[3].replace("\\", "") for row in rows if len(row) == 4 and row[0] == CHAIN]
    if len(members) < 3:
        sys.exit(f"tie_scan_input: chain {CHAIN} of {REPORT} has {len(members)} flops")
    position = len(members) // 2
    flop = members[position]

    # SCAN INPUT TIED LOW
    # Only the net on SI changes, so the flop stays a scan flop of the chain report and the shift
    # simulation is the step that must notice.
    text = NETLIST.read_text()
    pin = re.compile(r"(^\s*SDF\w+_ASAP7_75t_(?:R|L|SL)\s+\\?" + re.escape(flop) + r"\s+\([^;]*?\.SI\()([^)]*)\)", re.M)
    found = pin.findall(text)
    if len(found) != 1:
        sys.exit(f"tie_scan_input: {len(found)} scan flops named {flop} with an SI pin in {NETLIST}")
    text = pin.sub(lambda match: f"{match.group(1)}1'b0)", text)

    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text(text)
    print(f"chain {CHAIN}, position {position} of {len(members)}: {flop} SI {found[0][1].strip()} tied to 1'b0")
    print(f"written {OUT}")


if __name__ == "__main__":
    main()
