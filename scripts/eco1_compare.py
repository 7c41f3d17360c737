#!/usr/bin/env python3
import argparse
import sys

from eco1_netlist import Design, NetlistError, connect, endpoints, read_liberty, read_registers, read_verilog, simulate

# Scan wiring exists in the layout only: the scan flops' SI and SE, and the scan outputs.
SCAN_PINS = {"SI", "SE"}


def load(path, register_files, liberty):
    netlist = read_verilog(path)
    registers = {}
    for register_file in register_files:
        for instance, entry in read_registers(register_file).items():
            registers.setdefault(instance, entry)
    masters = {master for master, _ in netlist.instances.values()} - {"assign"}
    cells = read_liberty(liberty, masters)
    connect(netlist, cells)
    return Design(netlist, cells, registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="patched synthesized netlist")
    parser.add_argument("--golden-registers", required=True)
    parser.add_argument("--revised", required=True, help="netlist of the ECO's final database")
    parser.add_argument("--revised-registers", nargs="+", required=True,
                        help="register records that name the revised netlist's registers")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    golden = load(arguments.golden, [arguments.golden_registers], arguments.liberty)
    revised = load(arguments.revised, arguments.revised_registers, arguments.liberty)
    keys = {}
    golden_evaluate = simulate(golden, keys)
    revised_evaluate = simulate(revised, keys)

    # ENDPOINTS
    # Every register, clock gate and SRAM input and every output port of the golden netlist must be
    # in the revised one with the same signature and the same support on the same boundary. Random
    # words rarely reach a difference that needs many inputs at once (the status beat of dec_tdata,
    # for one), so the support is held equal as well.
    golden_ends = {label: end for label, end in endpoints(golden).items() if not label.startswith("port:scan_out")}
    revised_ends = {label: end for label, end in endpoints(revised).items()
                    if not (label.startswith("register:") and label.rsplit("/", 1)[-1] in SCAN_PINS)
                    and not label.startswith("port:scan_out")}
    differing = []
    compared = 0
    for label in sorted(set(golden_ends) & set(revised_ends)):
        compared += 1
        golden_value, golden_support = golden_evaluate(golden_ends[label][2])
        revised_value, revised_support = revised_evaluate(revised_ends[label][2])
        if golden_value != revised_value:
            differing.append(f"{label} differs")
        elif golden_support != revised_support:
            differing.append(f"{label} reads other registers, SRAM outputs or ports")
    missing = [f"{label} is missing from the revised netlist" for label in sorted(set(golden_ends) - set(revised_ends))]
    extra = [f"{label} is not in the golden netlist" for label in sorted(set(revised_ends) - set(golden_ends))]
    errors = differing + missing + extra
    print(f"endpoints compared {compared}, differing {len(differing)}, missing {len(missing)}, extra {len(extra)}")
    for error in errors[:40]:
        print(f"ERROR {error}")
    if errors or compared == 0:
        print("COMPARE FAIL")
        return 1
    print("COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"eco1_compare: {error}", file=sys.stderr)
        sys.exit(1)
