#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/check_abstract.py"
work=$(mktemp -d)
failures=0

fail() {
    echo "$1: FAIL"
    failures=$((failures + 1))
}

# Every case is a copy of the rectangle or the L with one file edited by sed, removed, or left.
prepare() {
    base=$1 file=$2 edit=$3
    rm -rf "$work/case"
    cp -r "$here/$base" "$work/case"
    if [ "$edit" = remove ]; then
        rm "$work/case/$file"
    elif [ -n "$file" ]; then
        sed -e "$edit" "$here/$base/$file" > "$work/case/$file"
        if cmp -s "$here/$base/$file" "$work/case/$file"; then
            echo "the edit of $base/$file changes nothing"
            return 1
        fi
    fi
}

check() {
    python3 "$script" "$work/case/citadelle_ldpc.lef" "$work/case/citadelle_ldpc.def" "$work/case/pin_order.tsv" "$@" \
        > "$work/report.txt" 2>&1
}

# GOOD CASES
accept() {
    label=$1
    shift
    if prepare "$1" "$2" "$3" && shift 3 && check "$@" && [ "$(tail -1 "$work/report.txt")" = "ABSTRACT PASS" ]; then
        echo "$label: passed"
    else
        cat "$work/report.txt"
        fail "$label"
    fi
}
accept rectangle rectangle "" ""
accept "rectangle, die of four points" rectangle citadelle_ldpc.def \
    's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 0 10000 ) ;/'
accept "rectangle, --outline rectangle" rectangle "" "" --outline rectangle
accept "rectangle, M7 open over its north pin" rectangle citadelle_ldpc.lef \
    '/^    LAYER M7 ;/{n;s/.*/     RECT  0.000 0.000 20.000 9.930 ;\n     RECT  0.000 9.930 10.000 10.000 ;\n     RECT  10.032 9.930 20.000 10.000 ;/;}'
accept l l "" ""
accept "l, --outline l" l "" "" --outline l

# BAD CASES
reject() {
    label=$1 reason=$2
    shift 2
    if ! prepare "$1" "$2" "$3"; then
        fail "$label, no edit"
    elif shift 3 && check "$@"; then
        fail "$label, exit 0"
    elif ! tail -1 "$work/report.txt" | grep -q '^ABSTRACT FAIL'; then
        cat "$work/report.txt"
        fail "$label, no ABSTRACT FAIL line"
    elif grep -q -F -- "$reason" "$work/report.txt"; then
        echo "$label: rejected, $(grep -m 1 -F -- "$reason" "$work/report.txt" | sed 's/^ *//')"
    else
        cat "$work/report.txt"
        fail "$label, rejected for another reason"
    fi
}

# Rectangle
reject "strip left open" "layer M5 is uncovered at (2.496, 9.500)" \
    rectangle citadelle_ldpc.lef '/^    LAYER M5 ;/{n;s/20.000 10.000/20.000 9.000/;}'
reject "M9 open over a supply strap" "layer M9 is uncovered at (4.000, 5.000)" \
    rectangle citadelle_ldpc.lef '/^    LAYER M9 ;/{n;s/.*/     RECT  0.000 0.000 3.200 10.000 ;\n     RECT  4.800 0.000 20.000 10.000 ;\n     RECT  3.200 0.000 4.800 1.000 ;\n     RECT  3.200 9.000 4.800 10.000 ;/;}'
reject "obstruction beyond the die" "layer M3 is covered at (20.250, 5.000)" \
    rectangle citadelle_ldpc.lef '/^    LAYER M3 ;/{n;s/20.000 10.000/20.500 10.000/;}'
reject "obstructions overlap" "layer M2: obstructions overlap" \
    rectangle citadelle_ldpc.lef '/^    LAYER M2 ;/{n;p;}'
reject "routed layer without obstruction" "layer M6 is routed in the layout but has no obstruction" \
    rectangle citadelle_ldpc.lef '/^    LAYER M6 ;/{N;d;}'
reject "SIZE not the die" "SIZE 20.0 BY 10.5 is not the die's bounding box" \
    rectangle citadelle_ldpc.lef 's/SIZE 20 BY 10 ;/SIZE 20 BY 10.5 ;/'
reject "pin moved off its edge in the abstract" "pin llr_tdata[0] at M7 (10.0, 9.43, 10.032, 9.5) does not touch the north edge" \
    rectangle citadelle_ldpc.lef 's/RECT  10 9.93 10.032 10 ;/RECT  10 9.43 10.032 9.5 ;/'
reject "pin order names another edge" "pin reg_addr[0] at M4 (0.0, 4.992, 0.084, 5.016) does not touch the south edge" \
    rectangle pin_order.tsv 's/register\twest/register\tsouth/'
reject "pin reaching outside the die" "pin clk reaches outside the die" \
    rectangle citadelle_ldpc.lef 's/RECT  4.992 0 5.016 0.084 ;/RECT  4.992 -0.042 5.016 0.042 ;/'
reject "supply pin not as in the DEF" "pin VDD differs from the DEF" \
    rectangle citadelle_ldpc.lef 's/RECT  14.8 1 16.4 9 ;/RECT  14.8 1 16.4 8 ;/'
reject "supply pin missing from the abstract" "pin VDD of the DEF is missing from the abstract" \
    rectangle citadelle_ldpc.lef '/PIN VDD/,/END VDD/d'
reject "signal pin missing from the DEF" "pin clk of the abstract is missing from the DEF" \
    rectangle citadelle_ldpc.def '/- clk + NET/,/FIXED/d'
reject "pin orientation not read" "pin clk has orientation FS, which is not read" \
    rectangle citadelle_ldpc.def 's/FIXED ( 5004 42 ) N ;/FIXED ( 5004 42 ) FS ;/'
reject "unknown edge" "unknown edge 'east' of pin reg_addr[0]" \
    rectangle pin_order.tsv 's/register\twest/register\teast/'
reject "die of four points not a rectangle" "is not a rectangle" \
    rectangle citadelle_ldpc.def 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 1000 10000 ) ;/'
reject "rectangle's pin order on the L" "the die is the notched L, not a rectangle" \
    rectangle citadelle_ldpc.def "s/^DIEAREA .*/$(grep '^DIEAREA' "$here/l/citadelle_ldpc.def")/"
reject "--outline l on the rectangle" "the pin order's edges (north, south, west) belong to the rectangle, not the notched L" \
    rectangle "" "" --outline l

# L
reject "notch covered" "layer M5: obstruction (0.0, 6.0, 20.0, 10.0) covers part of the notch" \
    l citadelle_ldpc.lef '/^    LAYER M5 ;/{n;n;s/0.000 6.000 14.000 10.000/0.000 6.000 20.000 10.000/;}'
reject "corridor closed" "layer M4: the pin at y = 8.004 is closed off from the notch" \
    l citadelle_ldpc.lef '/^    LAYER M4 ;/{n;n;s/0.000 6.000 13.736 10.000/0.000 6.000 14.000 10.000/;}'
reject "strip open at the south edge of a layer after M4" "layer M5 is uncovered at (7.000, 0.250)" \
    l citadelle_ldpc.lef '/^    LAYER M5 ;/{n;s/0.000 0.000 20.000 6.000/0.000 0.500 20.000 6.000/;}'
reject "west pin named on the south edge" "pin reg_addr[0] at M4 (0.0, 4.992, 0.084, 5.016) does not touch the south edge" \
    l pin_order.tsv 's/register\twest/register\tsouth/'
reject "die a rectangle" "the die is a rectangle, not the notched L" \
    l citadelle_ldpc.def "s/^DIEAREA .*/$(grep '^DIEAREA' "$here/rectangle/citadelle_ldpc.def")/"
reject "--outline rectangle on the L" "the pin order's edges (notch_wall, south, west) belong to the notched L, not the rectangle" \
    l "" "" --outline rectangle
reject "missing DEF" "No such file" l citadelle_ldpc.def remove

rm -r "$work"
if [ "$failures" -eq 0 ]; then
    echo "ABSTRACT CHECK TESTS PASS"
else
    echo "ABSTRACT CHECK TESTS FAIL"
    exit 1
fi
