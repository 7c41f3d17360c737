#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/power_table.py"
output=$(mktemp -d)
failures=0

fail() {
    echo "$1: FAIL"
    failures=$((failures + 1))
}

# GOOD CASES
accept() {
    label=$1 expected=$2 printed=$3
    shift 3
    if python3 "$script" --macro-mw 3.0 "$@" --tsv "$output/table.tsv" >"$output/table.txt" 2>&1 &&
       diff "$expected" "$output/table.tsv" && { [ -z "$printed" ] || diff "$printed" "$output/table.txt"; }; then
        echo "$label: table as expected"
    else
        cat "$output/table.txt"
        fail "$label"
    fi
}
accept good "$here/good/expected.tsv" "$here/good/expected.txt" "$here/good"
accept "good as list-table" "$here/good/expected.tsv" "$here/good/expected.rst" --rst "$here/good"
accept "good before margin" "$here/change.tsv" "" "$here/good" "$here/margin"
accept "power check alone" "$here/good/expected.tsv" "$here/good/expected.txt" "$here/power_only"

# BAD CASES
reject() {
    label=$1 reason=$2
    shift 2
    if python3 "$script" --macro-mw 3.0 "$@" >/dev/null 2>"$output/error.txt"; then
        fail "$label, exit 0"
    elif grep -q -- "$reason" "$output/error.txt"; then
        echo "$label: rejected, $(tail -1 "$output/error.txt")"
    else
        cat "$output/error.txt"
        fail "$label, rejected for another reason"
    fi
}
while read -r case reason; do
    reject "$case" "$reason" "$here/$case"
done <<CASES
missing_file No such file
bad_json not JSON
missing_key missing key 'period_ns'
bad_figure bad figure
bad_header unexpected header
bad_columns 5 columns
extra_column 7 columns
bad_number not a finite number
bad_nan not a finite number
stray_macro is in no SRAM unit
bad_sum do not add up
short_sum do not add up
CASES
reject "three folders" "two to compare" "$here/good" "$here/good" "$here/good"
reject "unwritable TSV" "No such file" "$here/good" --tsv "$output/missing/table.tsv"

rm -r "$output"
if [ "$failures" -eq 0 ]; then
    echo "POWER TABLE TESTS PASS"
else
    echo "POWER TABLE TESTS FAIL"
    exit 1
fi
