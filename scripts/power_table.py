#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

TOLERANCE_MW = 0.05
MACRO_CELL = "fakeram_256x64"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
FILL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SPARE_PREFIX = "spare_"

# TABLE LINES
LINES = [
    "SRAM view, check records",
    "SRAM view, layer FIFO",
    "SRAM view, posterior",
    "SRAM fixed figure, per macro",
    "Clock network",
    "Lane groups",
    "Rotators",
    "SRAM wrappers and write path",
    "Sequencer",
    "Loader",
    "Output unit",
    "Registers, crossings, reset",
    "Spare cells",
    "Repair, hold and port buffers",
    "Logic with synthesis names",
    "Fill, tap and edge cells",
]
FIXED = LINES.index("SRAM fixed figure, per macro")
MACRO_LINES = {"check_records": 0, "layer_fifo": 1, "posterior": 2}
UNIT_LINES = {
    "groups": "Lane groups",
    "read_rotator": "Rotators",
    "write_rotator": "Rotators",
    "posterior": "SRAM wrappers and write path",
    "layer_fifo": "SRAM wrappers and write path",
    "check_records": "SRAM wrappers and write path",
    "sequencer": "Sequencer",
    "loader": "Loader",
    "output_unit": "Output unit",
}


class ReportError(Exception):
    pass


def classify(instance, cell):
    top = re.sub(r"\[\d+\]$", "", instance.split(".")[0])
    if FILL_CELL.match(cell):
        return LINES.index("Fill, tap and edge cells")
    if cell == MACRO_CELL:
        return MACRO_LINES.get(top)
    if instance.startswith(SPARE_PREFIX):
        return LINES.index("Spare cells")
    if cell.startswith("ICG") or instance.startswith("clkbuf_"):
        return LINES.index("Clock network")
    if "." in instance:
        return LINES.index(UNIT_LINES.get(top, "Registers, crossings, reset"))

    # Synthesis names carry no hierarchy, so this logic cannot be given to a unit.
    if SYNTHESIS_NAME.match(instance):
        return LINES.index("Logic with synthesis names")
    return LINES.index("Repair, hold and port buffers")


def read_run(folder, macro_mw):
    report_path = f"{folder}/report.json"
    table_path = f"{folder}/power/instances.tsv"

    # SIGN-OFF FIGURES
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        name = report["name"]
        power_mw = float(report["figures"]["power_mw"])
        period_ns = workload_period(report)
    except OSError as error:
        raise ReportError(str(error))
    except json.JSONDecodeError as error:
        raise ReportError(f"{report_path}: not JSON ({error})")
    except KeyError as error:
        raise ReportError(f"{report_path}: missing key {error}")
    except (TypeError, ValueError) as error:
        raise ReportError(f"{report_path}: bad figure ({error})")

    # INSTANCE POWER
    rows = [{"instances": 0, "registers": 0, "register_mw": 0.0, "other_mw": 0.0} for _ in LINES]
    instance_mw = 0.0
    macros = 0
    try:
        with open(table_path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise ReportError(f"{table_path}: unexpected header {header}")
            for number, text in enumerate(stream, start=2):
                fields = text.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    raise ReportError(f"{table_path} line {number}: {len(fields)} columns, expected 6")
                instance, cell = fields[0], fields[1]
                try:
                    powers = [float(value) for value in fields[2:]]
                except ValueError:
                    powers = [math.nan]
                if not all(math.isfinite(value) for value in powers):
                    raise ReportError(f"{table_path} line {number}: power is not a finite number in {fields[2:]}")
                total_mw = powers[3] * 1e3
                line = classify(instance, cell)
                if line is None:
                    raise ReportError(f"{table_path} line {number}: SRAM macro {instance} is in no SRAM unit")
                row = rows[line]
                row["instances"] += 1
                if REGISTER_CELL.match(cell):
                    row["registers"] += 1
                    row["register_mw"] += total_mw
                else:
                    row["other_mw"] += total_mw
                instance_mw += total_mw
                macros += cell == MACRO_CELL
    except OSError as error:
        raise ReportError(str(error))

    # Sign-off adds a fixed figure per SRAM macro that no instance carries. It is taken as the
    # remainder and must match the macro count, so a dropped or foreign row cannot hide in it.
    fixed_mw = power_mw - instance_mw
    expected_mw = macros * macro_mw
    if abs(fixed_mw - expected_mw) > TOLERANCE_MW:
        raise ReportError(
            f"{folder}: lines do not add up to power_mw {power_mw:.3f}, the instances give {instance_mw:.3f}"
            f" and {macros} macros at {macro_mw} mW give {expected_mw:.3f}, so {fixed_mw - expected_mw:+.3f} mW is left")
    rows[FIXED]["other_mw"] = fixed_mw

    for row in rows:
        row["total_mw"] = row["register_mw"] + row["other_mw"]
    total = {key: sum(row[key] for row in rows) for key in rows[0]}
    return {"name": name, "period_ns": period_ns, "rows": rows + [total]}


def single_table(run):
    columns = ["Line", "Instances", "Registers", "Register mW", "Other mW", "Total mW"]
    body = []
    for label, row in zip(LINES + ["Total"], run["rows"]):
        counted = label != LINES[FIXED]
        body.append([label,
                     str(row["instances"]) if counted else "-",
                     str(row["registers"]) if counted else "-",
                     f"{row['register_mw']:.3f}", f"{row['other_mw']:.3f}", f"{row['total_mw']:.3f}"])
    return columns, body


def change_table(before, after):
    columns = ["Line", "Instances", "Registers", "Before mW", "After mW", "Change mW"]
    body = []
    for label, old, new in zip(LINES + ["Total"], before["rows"], after["rows"]):
        counted = label != LINES[FIXED]
        body.append([label,
                     str(new["instances"]) if counted else "-",
                     str(new["registers"]) if counted else "-",
                     f"{old['total_mw']:.3f}", f"{new['total_mw']:.3f}",
                     f"{new['total_mw'] - old['total_mw']:+.3f}"])
    return columns, body


def plain(title, columns, body):
    widths = [max(len(line[index]) for line in [columns] + body) for index in range(len(columns))]
    lines = [title, ""]
    for line in [columns] + body:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def list_table(title, columns, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [columns] + body:
        lines.append(f"   * - {line[0]}")
        lines.extend(f"     - {cell}" for cell in line[1:])
    return "\n".join(lines)


def workload_period(report):
    # A run of the power check alone reports no timing figures, so the period comes from the
    # check's own line on the workload's clock.
    if "period_ns" in report["figures"]:
        return float(report["figures"]["period_ns"])
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"runs clk at ([0-9.]+) ns", item.get("text", ""))
        if item.get("name") == "period/clk" and match:
            return float(match.group(1))
    raise KeyError("period_ns")


def describe(run):
    return f"{run['name']} at {run['period_ns']:.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro-mw", type=float, required=True)
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--tsv")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error("give one sign-off folder, or two to compare")

    try:
        runs = [read_run(folder, arguments.macro_mw) for folder in arguments.folders]
    except ReportError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    if len(runs) == 1:
        title = f"Power by unit, {describe(runs[0])}"
        columns, body = single_table(runs[0])
    else:
        title = f"Power by unit, {describe(runs[0])} (before) and {describe(runs[1])} (after)"
        columns, body = change_table(*runs)
    print(list_table(title, columns, body) if arguments.rst else plain(title, columns, body))

    if arguments.tsv:
        rows = [["" if cell == "-" else cell for cell in line] for line in [columns] + body]
        try:
            with open(arguments.tsv, "w") as stream:
                stream.writelines("\t".join(line) + "\n" for line in rows)
        except OSError as error:
            print(f"power_table: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
