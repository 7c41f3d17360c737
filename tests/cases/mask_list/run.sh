#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/mask_list.py"
work=$(mktemp -d)
failures=0

fail() {
    echo "$1: FAIL"
    failures=$((failures + 1))
}

if [ -z "$PYTHON_EXE" ] || ! "$PYTHON_EXE" -c "import klayout.db" 2>/dev/null; then
    echo "no Python with the klayout module in PYTHON_EXE"
    echo "MASK LIST TESTS FAIL"
    exit 1
fi

# TWO SMALL LAYOUTS
# M1 and a 100 um M4 wire, longer than a tile, are the same in both. M2 has one box moved by one
# database unit, V1 exists only after, and the M1 pin label is renamed.
"$PYTHON_EXE" - "$work" <<'LAYOUTS' || { echo "MASK LIST TESTS FAIL"; exit 1; }
import sys
import klayout.db as db

def write(path, m2_shift, with_via, label):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    child = layout.create_cell("gate")
    child.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 400, 2000))
    for column in range(3):
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Vector(column * 4000, 0))))
    top.shapes(layout.layer(20, 0)).insert(db.Box(1000 + m2_shift, 3000, 9000 + m2_shift, 3288))
    top.shapes(layout.layer(40, 0)).insert(db.Path([db.Point(0, 8000), db.Point(400000, 8000)], 96))
    top.shapes(layout.layer(19, 251)).insert(db.Text(label, db.Trans(db.Vector(200, 1000))))
    if with_via:
        top.shapes(layout.layer(21, 0)).insert(db.Box(1000, 3000, 1288, 3288))
    layout.write(path)

write(sys.argv[1] + "/before.gds", 0, False, "A")
write(sys.argv[1] + "/after.gds", 1, True, "B")
LAYOUTS

# CHANGED AND UNCHANGED LAYERS
if "$PYTHON_EXE" "$script" "$work/before.gds" "$work/after.gds" --out "$work/list.tsv" >"$work/report.txt" 2>&1; then
    listed=$(sed -n 's/^layers that differ: //p' "$work/report.txt")
    echo "two layouts: layers that differ: $listed"
    for layer in 20/0 21/0 19/251; do
        case ", $listed" in
            *", $layer"*) echo "  $layer listed: passed" ;;
            *) fail "  $layer not listed" ;;
        esac
    done
    for layer in 19/0 40/0; do
        case ", $listed" in
            *", $layer"*) fail "  $layer listed" ;;
            *) echo "  $layer not listed: passed" ;;
        esac
    done
    if grep -q -P '^20/0\t.*\t1\t1\t1\t1\tyes$' "$work/list.tsv" &&
       grep -q -P '^40/0\t.*\t1\t1\t0\t0\tno$' "$work/list.tsv" &&
       grep -q -P '^19/0\t.*\t3\t3\t0\t0\tno$' "$work/list.tsv"; then
        echo "  counts in the table: passed"
    else
        cat "$work/list.tsv"
        fail "  counts in the table"
    fi
else
    cat "$work/report.txt"
    fail "two layouts, exit status"
fi

# THE SAME LAYOUT TWICE
if "$PYTHON_EXE" "$script" "$work/before.gds" "$work/before.gds" >"$work/report.txt" 2>&1 &&
   grep -q '^layers that differ: none$' "$work/report.txt"; then
    echo "same layout: passed"
else
    cat "$work/report.txt"
    fail "same layout"
fi

# FILES THAT CANNOT BE READ
echo "not a layout" >"$work/text.gds"
for after in "$work/missing.gds" "$work/text.gds"; do
    if "$PYTHON_EXE" "$script" "$work/before.gds" "$after" >"$work/report.txt" 2>&1; then
        fail "$(basename "$after"), exit 0"
    else
        echo "$(basename "$after"): rejected, $(tail -1 "$work/report.txt")"
    fi
done

rm -r "$work"
if [ "$failures" -eq 0 ]; then
    echo "MASK LIST TESTS PASS"
else
    echo "MASK LIST TESTS FAIL"
    exit 1
fi
