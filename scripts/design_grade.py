#!/usr/bin/env python3
"""Writes the fast grade's design file from design.json.

The fast grade (1.2 GHz) reads the same RTL, testbench, vectors and runs as the base grade. Its
design file differs in the core clock alone: clk's period and target become the fast grade's
0.833 ns, so that sign-off runs the bench, and takes its activity, at the fast clock. Any other
difference is an error. The committed design_1200.json is this script's output, and sign-off's
rebuilt table holds it equal to a fresh one.
"""
import argparse
import json
import sys

CORE_CLOCK = "clk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"design_grade: {error}", file=sys.stderr)
        return 1

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(clocks) != 1:
        print(f"design_grade: {arguments.design} has {len(clocks)} clocks on port {CORE_CLOCK}, not 1",
              file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    design = {"generated_by": f"scripts/design_grade.py {arguments.design} --period-ns {arguments.period_ns}",
              **design}

    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
