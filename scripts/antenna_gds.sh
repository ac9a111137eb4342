#!/bin/bash
# LAYOUT ANTENNA CHECK
# Measures the antenna ratios of a final GDS with the macros' own metal and
# gates drawn in, which the router's check (LEF areas alone) cannot see, and
# fails on any gate whose cumulative metal or via ratio reaches the kit's
# limit (technology LEF: 200 for the metals without a protecting diffusion).
#
# The kit's antenna deck counts a net as protected once any diffusion is on
# it, even where only a higher metal than the one measured joins it. The copy
# made here counts a diffusion (a driver's drain or a diode) for a layer only
# where that layer's net, from Metal1 up to it, reaches the diffusion, and
# judges every gate by the no-diode limits. The copy is made at run time in
# the output folder from the kit's deck where it lies; each of its three
# changes is checked before the run.
#
# usage: scripts/antenna_gds.sh --gds FILE --top CELL --out DIR [--threads N]
#            [--def TOP.def [--block INSTANCE_MASTER=BLOCK.def ...]]
set -uo pipefail

gds= top= out= threads=4
report_args=()
while [ $# -gt 0 ]; do
    case $1 in
        --gds) gds=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --def|--block|--lef) report_args+=("$1" "$2"); shift 2 ;;
        *) echo "CHECK FAILED: antenna_gds: unknown argument $1"; exit 1 ;;
    esac
done

fail() {
    echo "CHECK FAILED: antenna_gds: $*"
    exit 1
}

[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || fail "--gds, --top and --out are required"
[ -f "$gds" ] || fail "no layout $gds"
command -v klayout > /dev/null || fail "klayout is not on the path"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"

mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/klayout.log"

# THE STRICT COPY OF THE KIT'S DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc" || fail "cannot write $out/strict.drc"
grep -qF "put('has_diode', 0)" "$out/strict.drc" || fail "the deck's net-wide diode flag was not replaced"
grep -qF '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" || fail "the diffusion was not added to each layer's net"
grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" || fail "the layer ratio does not count the layer's diffusion"
grep -qF "script_dir = '$decks'" "$out/strict.drc" || fail "the deck's folder was not set"

# THE RUN
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout ended with $status (see $out/klayout.log)"
echo "antenna_gds: the deck ran in $(( $(date +%s) - start )) s on $threads threads"

python3 "$(dirname "$0")/antenna_gds_report.py" --lyrdb "$out/antenna.lyrdb" --log "$out/antenna.log" \
    --top "$top" "${report_args[@]}" | tee "$out/antenna.rpt"
exit "${PIPESTATUS[0]}"
