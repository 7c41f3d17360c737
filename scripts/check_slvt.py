#!/usr/bin/env python3
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
CELL_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
    "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify",
}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# DEF
def def_masters(path):
    masters = Counter()
    declared = None
    inside = False
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"component line not understood: {line.strip()}")
                masters[words[2]] += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} cells, {sum(masters.values())} read")
    return masters


# VERILOG
# Statements are split at semicolons, so an instance spread over several lines reads as one. A
# hierarchical netlist is counted from its top module down.
def verilog_masters(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"[\w$]+", words[1]).group(0)
            modules[current] = Counter()
            continue
        if words[0] == "endmodule":
            current = None
            if len(words) > 1 and words[1] == "module":
                current = re.match(r"[\w$]+", words[2]).group(0)
                modules[current] = Counter()
            continue
        if current is None or words[0] in VERILOG_KEYWORDS:
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, re.S)
        if not match:
            raise ValueError(f"statement not understood in module {current}: {' '.join(words)[:120]}")
        modules[current][match.group(1)] += 1
    if not modules:
        raise ValueError("no module found")

    used = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops}")

    def flatten(name, depth=0):
        if depth > 64:
            raise ValueError("module hierarchy too deep")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(tops[0])


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py NETLIST_OR_DEF", file=sys.stderr)
        return 1
    path = sys.argv[1]
    try:
        if re.search(r"\.def(\.gz)?$", path):
            masters = def_masters(path)
        else:
            masters = verilog_masters(path)
    except (OSError, ValueError, UnicodeError) as error:
        print(f"check_slvt: cannot read {path}: {error}", file=sys.stderr)
        return 1

    counts = Counter()
    left_out = Counter()
    for master, count in masters.items():
        flavour = CELL_PATTERN.search(master)
        if not flavour or PHYSICAL_PATTERN.match(master):
            left_out[master] += count
        else:
            counts[flavour.group(1)] += count
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        print(f"check_slvt: no standard cell found in {path}", file=sys.stderr)
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"standard cells {cells} (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']})")
    for master, count in sorted(left_out.items()):
        print(f"not counted: {master} {count}")
    print(f"slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"check_slvt: SLVT share {share:.2f}% is over the limit of {LIMIT_PCT:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
