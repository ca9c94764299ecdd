#!/usr/bin/env bash
# Bad inputs of make ties and make footprint, edited from a built layout: tests/cases/bad_layouts.sh BUILD WORK
set -euo pipefail

if (($# != 2)); then
    echo "usage: $0 BUILD WORK" >&2
    exit 1
fi
build=$1
work=$2
final=$build/final/ambleside_fec.def
floorplan=$build/1_floorplan.def
for file in "$final" "$floorplan"; do
    if [[ ! -f $file ]]; then
        echo "bad layouts: FAIL, $file is missing"
        exit 1
    fi
done

# The tie and net of u_edge2's A_DLY, and a logic net between two plain cells
pin='( u_edge_mem.u_edge2.g_256.u_macro A_DLY )'
tied=$(grep -F -m 1 " $pin" "$final" | grep -o -m 1 "( [^ ]* L_HI )" || true)
tie=$(echo "$tied" | awk '{ print $2 }')
logic_net=$(grep -m 1 -o "^    - _[0-9]*_ ( _[0-9]*_ [A-Z0-9]* ) ( _[0-9]*_ [A-Z0-9]* )" "$final" || true)
if [[ -z $tie || -z $logic_net ]] || ! grep -q "^    - $tie sg13g2_tiehi " "$final" \
    || ! grep -q "^    - VDD ( PIN VDD ) " "$final" || ! grep -q "^ROW ROW_100 " "$floorplan"; then
    echo "bad layouts: FAIL, $final or $floorplan lacks a line that the edits need"
    exit 1
fi
untie="s/ $pin//"

edit() {
    case $1 in
        ties_floating) sed "$untie" ;;
        ties_logic) sed -e "$untie" -e "s/^$logic_net/& $pin/" ;;
        ties_supply) sed -e "$untie" -e "s/^    - VDD ( PIN VDD ) /&$pin /" ;;
        ties_level) sed -e "s/^\(    - $tie \)sg13g2_tiehi /\1sg13g2_tielo /" -e "s/( $tie L_HI )/( $tie L_LO )/" ;;
        rows_removed) sed "/^ROW ROW_100 /d" ;;
        rows_moved) awk '$1 == "ROW" && $2 == "ROW_100" { $4 += 480; $8 -= 1 } { print }' ;;
        rows_extra) sed "0,/^ROW ROW_PIN_/{/^ROW ROW_PIN_/{p;s/^ROW ROW_PIN_[^ ]* /ROW ROW_EXTRA /}}" ;;
    esac
}

# Each edit must fail its check with the fault it was made for
declare -A fault=(
    [ties_floating]="A_DLY is on no signal net"
    [ties_logic]="A_DLY is on $(echo "$logic_net" | awk '{ print $2 }'), which no tie cell holds"
    [ties_supply]="A_DLY is on no signal net"
    [ties_level]="A_DLY is held at 0, not 1"
    [rows_removed]="row ROW_100 of release 1.0 is not kept: missing"
    [rows_moved]="row ROW_100 of release 1.0 is not kept: ROW ROW_100"
    [rows_extra]="row ROW_EXTRA is new and not ROW_PIN_"
)
failed=0
for name in ties_floating ties_logic ties_supply ties_level rows_removed rows_moved rows_extra; do
    mkdir -p "$work/$name/final"
    edit $name < "$final" > "$work/$name/final/ambleside_fec.def"
    if [[ $name == rows_* ]]; then
        edit $name < "$floorplan" > "$work/$name/1_floorplan.def"
        target=footprint
    else
        target=ties
    fi
    status=0
    make --no-print-directory $target BUILD="$work/$name" > "$work/$name.log" 2>&1 || status=$?
    if ((status == 0)) || ! grep -qF "${fault[$name]}" "$work/$name.log"; then
        echo "bad layouts: make $target does not fail $name on '${fault[$name]}' (exit $status)"
        failed=1
    else
        echo "bad layouts: make $target fails $name: ${fault[$name]}"
    fi
done
if ((failed)); then
    echo "bad layouts: FAIL"
    exit 1
fi
echo "bad layouts: PASS, every edit fails its check"
