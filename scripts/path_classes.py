#!/usr/bin/env python3
"""Sorts the worst path of every endpoint into the design's path classes.

Reads the table that flow/path_classes.tcl writes (slack, start pin, end pin) and prints, for each
class, the worst slack, the number of endpoints within the window and the worst path's ends. A
path that matches no class is an error, so that a new kind of path cannot hide.
"""
import argparse
import re
import sys

# First match wins. Each class is named after the plan's closure items.
CLASSES = [
    ("test inputs and reset pins", r"^(rst_n|reg_rst_n|scan_en|test_mode|scan_in\[\d+\])$", r".*"),
    ("dec_tready", r"^dec_tready$", r".*"),
    ("other input ports", r"^(llr_|reg_)", r".*"),
    ("output ports", r".*", r"^(dec_|llr_tready|reg_ack|reg_rdata)"),
    ("U count path", r".*", r"^sequencer\.(pair_failures|half_failures|quarter_failures|layer_failures)"),
    ("U window and sum", r".*", r"^sequencer\.(window_counts|pair_sums|half_sums|window_sum)"),
    ("clock gate enables", r".*", r"\.gate_cell/ENA$|gate_cell/ENA$"),
    ("SRAM inputs", r".*", r"^[^/]*\bsram\b.*/(ce_in|we_in|addr_in|wd_in|w_mask_in)"),
    ("SRAM outputs", r"/rd_out\[", r".*"),
    ("lane broadcast", r"^sequencer\.", r"^groups\["),
    ("sequencer strobes", r"^sequencer\.", r".*"),
    ("posterior loop", r"^(read_rotator|write_rotator|posterior)\.", r".*"),
    ("into the posterior loop", r".*", r"^(read_rotator|write_rotator|posterior)\."),
    ("lane datapath", r"^groups\[", r"^groups\["),
    ("check records and layer FIFO", r"^(check_records|layer_fifo)\.", r".*"),
    ("lane groups to other units", r"^groups\[", r".*"),
    ("crossings and registers", r"^(crossings|registers|core_reset|register_reset)", r".*"),
    ("loader", r"^loader\.", r".*"),
    ("output unit", r"^output_unit\.", r".*"),
    ("into lane groups", r".*", r"^groups\["),
]


def register(pin):
    return re.sub(r"/[A-Z]+[0-9]*$", "", pin)


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    arguments = parser.parse_args()
    try:
        with open(arguments.table) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1
    if header != ["slack_ps", "start", "end"]:
        print(f"path_classes: unexpected header {header}", file=sys.stderr)
        return 1

    worst = {}
    counts = {}
    for row in rows:
        if len(row) != 3:
            print(f"path_classes: unparsed line {row}", file=sys.stderr)
            return 1
        slack, start, end = float(row[0]), register(row[1]), row[2]
        name = classify(start, register(end))
        if name is None:
            print(f"path_classes: no class for {start} -> {end}", file=sys.stderr)
            return 1
        counts[name] = counts.get(name, 0) + 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)

    print(f"{'class':30} {'worst ps':>9} {'endpoints':>9}  worst path")
    for name, _, _ in CLASSES:
        if name in worst:
            slack, start, end = worst[name]
            print(f"{name:30} {slack:9.1f} {counts[name]:9d}  {start} -> {end}")
        else:
            print(f"{name:30} {'-':>9} {0:9d}  none within the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
