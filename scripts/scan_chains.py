#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CHAINS = 17
SPARE_PREFIX = "spare_"
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)", re.M)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as stream:
            header = stream.readline().split()
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
        with open(arguments.netlist) as stream:
            netlist_flops = {plain(name) for name in SCAN_FLOP.findall(stream.read())}
        netlist_flops = {name for name in netlist_flops if not name.startswith(SPARE_PREFIX)}
    except OSError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    if header != ["chain", "position", "clock", "instance"]:
        print(f"scan_chains: {arguments.report} has no chain report header", file=sys.stderr)
        return 1

    # LENGTHS
    lengths = Counter()
    clocks = {}
    members = Counter()
    errors = []
    for row in rows:
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            errors.append(f"line not understood: {' '.join(row)[:120]}")
            continue
        chain, position = int(row[0]), int(row[1])
        if position != lengths[chain]:
            errors.append(f"chain {chain}: position {position} out of order")
        lengths[chain] += 1
        clocks[chain] = row[2]
        members[plain(row[3])] += 1
    for chain in range(CHAINS):
        if lengths[chain] == 0:
            errors.append(f"chain {chain} is empty or missing")
    if set(lengths) - set(range(CHAINS)):
        errors.append(f"chains beyond {CHAINS - 1}: {sorted(set(lengths) - set(range(CHAINS)))}")

    # NETLIST AGAINST REPORT
    # Every scan flop of the netlist stands in exactly one chain.
    repeated = [name for name, count in members.items() if count > 1]
    missing = sorted(netlist_flops - set(members))
    unknown = sorted(set(members) - netlist_flops)
    if repeated:
        errors.append(f"{len(repeated)} flops in more than one place, such as {repeated[0]}")
    if missing:
        errors.append(f"{len(missing)} scan flops of the netlist in no chain, such as {missing[0]}")
    if unknown:
        errors.append(f"{len(unknown)} chain members not scan flops of the netlist, such as {unknown[0]}")
    if errors:
        for error in errors:
            print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as stream:
        for chain in range(CHAINS):
            stream.write(f"{lengths[chain]:08x}\n")
    for chain in range(CHAINS):
        print(f"chain {chain} on {clocks[chain]}: {lengths[chain]} flops")
    print(f"scan flops {sum(lengths.values())} in {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
