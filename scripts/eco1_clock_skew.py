#!/usr/bin/env python3
import argparse
import csv
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="clock_sinks.tsv of the clock report on the final design")
    parser.add_argument("branches", help="clock_branches.tsv of the clock step")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    parser.add_argument("--release-sinks", help="clock_sinks.tsv of release 1.0, to show how far release flops moved")
    arguments = parser.parse_args()

    release_sinks = []
    try:
        with open(arguments.sinks) as stream:
            sinks = list(csv.DictReader(stream, delimiter="\t"))
        with open(arguments.branches) as stream:
            branches = list(csv.DictReader(stream, delimiter="\t"))
        if arguments.release_sinks:
            with open(arguments.release_sinks) as stream:
                release_sinks = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        print(f"eco1_clock_skew: {error}", file=sys.stderr)
        return 1
    if not sinks or not branches or (arguments.release_sinks and not release_sinks):
        print("eco1_clock_skew: no sinks or no new flops", file=sys.stderr)
        return 1

    by_name = {plain(row["instance"]): row for row in sinks}
    new_names = {plain(row["instance"]) for row in branches}
    errors = []
    rows = []
    for branch in branches:
        name = plain(branch["instance"])
        sink = by_name.get(name)
        if sink is None:
            errors.append(f"{name} is not a sink of the clock report")
            continue
        expected = plain(branch["branch"])
        gate = plain(sink["gate"])
        if expected in ("clk", "reg_clk"):
            if gate != "ungated" or sink["clock"] != expected:
                errors.append(f"{name} should be ungated on {expected}, but hangs on {gate} of {sink['clock']}")
        elif gate != expected:
            errors.append(f"{name} should hang on {expected}, but hangs on {gate}")
        rows.append((name, sink))

    lines = ["new flops against their clock tree at SS (ps); the window holds every flop of the clock "
             f"within {arguments.max_skew:g} ps", ""]
    header = f"{'clock':8} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8} {'window':>17}"
    lines.append(header)
    windows = {}
    for clock in sorted({row["clock"] for row in sinks}):
        release = [float(row["ss_ps"]) for row in sinks
                   if row["clock"] == clock and row["kind"] == "flop" and plain(row["instance"]) not in new_names]
        every = [float(row["ss_ps"]) for row in sinks if row["clock"] == clock and row["kind"] == "flop"]
        if not release:
            continue
        low, high = max(release) - arguments.max_skew, min(release) + arguments.max_skew
        windows[clock] = (low, high, sum(release) / len(release))
        lines.append(f"{clock:8} {len(release):6d} {min(release):8.1f} {sum(release) / len(release):8.1f} "
                     f"{max(release):8.1f} {max(release) - min(release):8.1f} {low:8.1f}-{high:8.1f}")
        if max(every) - min(every) > arguments.max_skew:
            errors.append(f"{clock}: flops spread over {max(every) - min(every):.1f} ps with the new ones")
    if release_sinks:
        lines += ["", "release flops against release 1.0 (ps)", "",
                  f"{'clock':8} {'corner':6} {'count':>6} {'mean':>7} {'largest':>8} {'over_2ps':>9}  largest at"]
        for clock in sorted({row["clock"] for row in release_sinks}):
            before = {plain(row["instance"]): row for row in release_sinks
                      if row["clock"] == clock and row["kind"] == "flop"}
            for corner in ("ss", "ff"):
                moves = []
                for row in sinks:
                    name = plain(row["instance"])
                    if row["kind"] == "flop" and name in before:
                        moves.append((float(row[f"{corner}_ps"]) - float(before[name][f"{corner}_ps"]), name))
                if len(moves) != len(before):
                    errors.append(f"{clock}: {len(before) - len(moves)} release flops missing from the report")
                    continue
                largest = max(moves, key=lambda move: abs(move[0]))
                over = sum(1 for move, name in moves if abs(move) > 2.0)
                lines.append(f"{clock:8} {corner.upper():6} {len(moves):6d} {sum(move for move, name in moves) / len(moves):+7.1f} "
                             f"{largest[0]:+8.1f} {over:9d}  {largest[1]}")
    lines += ["", f"{'instance':64} {'clock':8} {'gate':40} {'ss_ps':>7} {'to_mean':>8} {'ff_ps':>7}"]
    for name, sink in sorted(rows):
        low, high, mean = windows[sink["clock"]]
        latency = float(sink["ss_ps"])
        lines.append(f"{name:64} {sink['clock']:8} {plain(sink['gate']):40} {latency:7.1f} {latency - mean:+8.1f} "
                     f"{float(sink['ff_ps']):7.1f}")
        if not low <= latency <= high:
            errors.append(f"{name} arrives at {latency:.1f} ps, outside {low:.1f} to {high:.1f} ps")
    print("\n".join(lines))
    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
