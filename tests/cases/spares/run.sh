#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/check_spares.py"
output=$(mktemp -d)
failures=0

fail() {
    echo "$1: FAIL"
    failures=$((failures + 1))
}

# A case folder holds only the files that differ from the good case, or from eco_good for a case
# whose name begins with eco_. eco_good takes the map and chain report of the good case. The script
# runs in this folder, so that the report names the inputs as the expected reports do.
inputs() {
    base=good
    case $1 in eco_*) base=eco_good ;; esac
    for file in citadelle_ldpc.def spare_map.tsv scan_chains.tsv; do
        if [ -f "$here/$1/$file" ]; then echo "$1/$file"
        elif [ -f "$here/$base/$file" ]; then echo "$base/$file"
        else echo "good/$file"; fi
    done
    if [ "$base" = eco_good ]; then
        if [ -f "$here/$1/eco2_spares.tsv" ]; then echo "--eco $1/eco2_spares.tsv"; else echo "--eco eco_good/eco2_spares.tsv"; fi
    fi
}

# GOOD CASES
accept() {
    label=$1 case=$2 expected=$3
    shift 3
    if (cd "$here" && python3 "$script" $(inputs "$case") "$@") >"$output/report.txt" 2>&1 &&
       [ "$(tail -1 "$output/report.txt")" = "SPARE PASS" ] &&
       { [ -z "$expected" ] || diff "$expected" "$output/report.txt"; }; then
        echo "$label: passed"
    else
        cat "$output/report.txt"
        fail "$label"
    fi
}
accept good good "$here/good/expected.txt"
accept "far flop at 30 um" far_flop "" --max-distance-um 30
accept eco_good eco_good "$here/eco_good/expected.txt"
accept eco_clocked_flop eco_clocked_flop ""

# BAD CASES
reject() {
    label=$1 reason=$2
    shift 2
    if (cd "$here" && python3 "$script" "$@") >"$output/report.txt" 2>&1; then
        fail "$label, exit 0"
    elif [ "$(tail -1 "$output/report.txt")" != "SPARE FAIL" ]; then
        cat "$output/report.txt"
        fail "$label, no SPARE FAIL line"
    elif grep -q -F -- "$reason" "$output/report.txt"; then
        echo "$label: rejected, $(grep -m 1 -F -- "$reason" "$output/report.txt" | sed 's/^ *//')"
    else
        cat "$output/report.txt"
        fail "$label, rejected for another reason"
    fi
}
while read -r case reason; do
    reject "$case" "$reason" $(inputs "$case")
done <<'CASES'
floating_input floating input spare_01_xor B
loaded_output loaded output spare_01_nor1 Y
moved_spare spare_01_aoi22 is at (44.712, 27.000) FS, the map has (44.658, 27.000) FS
unfixed_spare spare_00_dff1 is PLACED, not FIXED
missing_cell spare_00_buf of the map is missing from the DEF
short_module spare_00 has 0 BUFx4_ASAP7_75t_R, the module takes 1
far_flop posterior.read_data\[3\]$_DFF_P_ is 28.26 um from the nearest spare
spare_on_chain spare_00_dff1 is on scan chain 0 at position 3
stitched_spare spare_01_dff0 SI is on _000003_, not tied
clocked_spare spare clock pins tied (4 flops): FAIL
shared_tie_net tie net spare_00_hi reaches _093159_ B
unread_net connections of net _000003_ not understood
bad_map spare_map.tsv:30: 6 columns
CASES
reject "missing file" "No such file" good/citadelle_ldpc.def good/spare_map.tsv missing/scan_chains.tsv

# ECO CASES
while read -r case reason; do
    reject "$case" "$reason" $(inputs "$case")
done <<'CASES'
eco_wrong_net eco_wrong_net/eco2_spares.tsv:6: spare_01_oai22 A2 is on _000002_, the row has _000003_
eco_open_output used spare spare_01_oai22 Y drives eco2_read_data_3, which has no load
eco_lost_tie floating input spare_01_nand0 B
eco_unknown_instance posterior.read_data\[4\]$_DFF_P_ is not in the DEF
eco_bad_line eco_bad_line/eco2_spares.tsv:5: 5 columns
eco_missing_row used spare spare_01_oai22 has no row for pin B2
eco_tied_clock used spare flip-flop spare_01_dff0 CLK is on spare_01_lo, not a clock net
CASES
reject "eco_good without its table" "loaded output spare_01_inv0 Y" \
    eco_good/citadelle_ldpc.def good/spare_map.tsv good/scan_chains.tsv
reject "missing ECO table" "No such file" $(inputs good) --eco missing/eco2_spares.tsv

rm -r "$output"
if [ "$failures" -eq 0 ]; then
    echo "SPARE CHECK TESTS PASS"
else
    echo "SPARE CHECK TESTS FAIL"
    exit 1
fi
