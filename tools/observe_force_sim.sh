#!/bin/bash
set -u
cd "$(dirname "$0")/.."

lane=build/observe/lane/final.v
out=build/observe/force
expect_miss=""
expecting=0
while [ $# -gt 0 ]; do
  case $1 in
    --lane) lane=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --expect-miss) expect_miss=$2; expecting=1; shift 2 ;;
    *) echo "options: --lane NETLIST --out DIR --expect-miss NET"
       exit 2 ;;
  esac
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/nets.txt "$out"/trk_observe_force_steps.svh

fail() {
  echo "FORCE FAIL: $1"
  exit 1
}

[ "$expecting" -eq 0 ] || [ -n "$expect_miss" ] || fail "--expect-miss names no net"

# MODELS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
bench=eco/observe/tb/trk_observe_force_tb.sv
for file in "$lane" "$bench" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v poppy > /dev/null || fail "poppy is not on PATH"

# NETS
python3 scripts/observe_force_nets.py "$lane" --table "$out/nets.txt" \
  --steps "$out/trk_observe_force_steps.svh" > "$out/nets.log" 2>&1
status=$?
cat "$out/nets.log"
[ "$status" -eq 0 ] || fail "no net list from $lane"

# SIMULATION
# The address and data registers at the macros have no reset, so every
# sequential table starts at 0; otherwise the parities would stay unknown.
options=(--top trk_observe_force_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= -initreg 0
         --threads 4 --build-threads 4 --cache "$out/poppy" "+incdir+$out")
for model in "${models[@]}"; do
  options+=(-v "$model")
done
log=$out/sim.log
start=$(date +%s)
timeout 1200 poppy sim "${options[@]}" "$lane" "$bench" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
verdicts=$(grep -c -E '^FORCE (PASS|FAIL): ' "$log")
verdict=$(grep -E '^FORCE (PASS|FAIL): ' "$log" | tail -n 1)
grep -E '^rest state|^FORCE (MISS|STRAY|PARITY|UNSETTLED|NOTE)|forces moved' "$log" | head -n 40
misses=$(grep "^FORCE MISS" "$log" | cut -d: -f2 | sort -u | wc -l)
strays=$(grep -c '^FORCE STRAY' "$log")
echo "simulation: exit $status after $seconds s, $misses missed, $strays stray"
if [ "$status" -eq 124 ]; then
  fail "the simulation timed out after $seconds s"
fi
if [ "$verdicts" -ne 1 ]; then
  tail -n 20 "$log"
  fail "the simulation gave $verdicts verdict lines (exit status $status)"
fi
echo "$verdict"

if [ "$expecting" -eq 1 ]; then
  if [ "$status" -ne 0 ] && [[ $verdict == "FORCE FAIL: "* ]] && grep '^FORCE MISS: ' "$log" | grep -q -F " net $expect_miss: "; then
    echo "expected failure seen: net $expect_miss missed, exit status $status"
    exit 0
  fi
  echo "FORCE FAIL: expected failure NOT seen on net $expect_miss (exit status $status)"
  exit 1
fi

planned=$(($(wc -l < "$out/nets.txt") - 1))
[ "$planned" -eq 363 ] || fail "the net list holds $planned entries, not 363"
[ "$status" -eq 0 ] || fail "the simulation ended with exit status $status"
[ "$verdict" = "FORCE PASS: 363 of 363 nets seen at their observe flip-flops" ] || exit 1
exit 0
