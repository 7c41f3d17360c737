#!/bin/bash
# Runs tb/cdc_probe.sv on the crossing unit: twelve seeds at each grade, with status beats dense and
# sparse, all of which must end in PROBE PASS. Each deliberate fault in tests/cases/faults/cdc_*.patch
# must end in PROBE FAIL on at least one of the first three seeds. Usage: scripts/cdc_probe.sh OUTDIR
set -u -o pipefail
out=${1:?usage: cdc_probe.sh OUTDIR}
rm -rf "$out"; mkdir -p "$out"
common="rtl/citadelle_pkg.sv rtl/citadelle_reset_sync.sv rtl/citadelle_sync.sv"
build() {   # variant folder with rtl/citadelle_cdc.sv
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module cdc_probe \
        -j 4 --Mdir "$1/obj" -o probe $common "$1/rtl/citadelle_cdc.sv" tb/cdc_probe.sv > "$1/build.log" 2>&1 \
        || { grep -m 5 '%Error' "$1/build.log"; echo "CDC PROBE FAIL: $1 does not build"; exit 1; }
}
run() {     # variant seed args...; prints the verdict line
    local dir=$1 seed=$2; shift 2
    local log="$dir/run.$seed$(printf '%s' "$@" | tr -d ' +').log"
    timeout 600 "$dir/obj/probe" +seed="$seed" "$@" > "$log" 2>&1
    local verdict
    verdict=$(grep -E '^PROBE (PASS|FAIL):' "$log" | tail -1)
    [ -n "$verdict" ] || verdict="PROBE FAIL: no verdict in $log"
    echo "$verdict"
}
mkdir -p "$out/design/rtl"; cp rtl/citadelle_cdc.sv "$out/design/rtl/"; build "$out/design"
failed=0; runs=0
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
    for mode in "" "+fast" "+sparse" "+sparse +fast"; do
        verdict=$(run "$out/design" "$seed" $mode); runs=$((runs + 1))
        case "$verdict" in "PROBE PASS:"*) ;; *) echo "seed $seed $mode: $verdict"; failed=1;; esac
    done
done
faults=0
for patch in tests/cases/faults/cdc_*.patch; do
    name=$(basename "$patch" .patch)
    mkdir -p "$out/$name/rtl"; cp rtl/citadelle_cdc.sv "$out/$name/rtl/"
    patch -s -p1 -d "$out/$name" < "$patch" || { echo "CDC PROBE FAIL: $patch does not apply"; exit 1; }
    build "$out/$name"
    caught=0
    for seed in 1 2 3; do
        for mode in "+sparse" ""; do
            case "$(run "$out/$name" "$seed" $mode)" in "PROBE FAIL:"*) caught=1;; esac
        done
    done
    faults=$((faults + 1))
    if [ $caught = 0 ]; then echo "the fault $name passed the probe"; failed=1; fi
done
[ $faults -gt 0 ] || { echo "CDC PROBE FAIL: no fault found"; exit 1; }
if [ $failed = 0 ]; then
    echo "CDC PROBE PASS: $runs runs of the crossing unit, and each of $faults faults fails it"
else
    echo "CDC PROBE FAIL"; exit 1
fi
