#!/bin/bash
set -u
cd "$(dirname "$0")/.."

top=build/top/final.v
lane=build/lane/final.v
out=build/gatesim
design=designs/trk_top.json
tests=()
broken=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --test) tests+=("$2"); shift 2 ;;
    --break-sram) broken=1; shift ;;
    *) echo "options: --top NETLIST --lane NETLIST --out DIR --design JSON --test NAME ... --break-sram"
       exit 2 ;;
  esac
done
[ ${#tests[@]} -gt 0 ] || tests=(mbist)
mkdir -p "$out"
rm -f "$out"/*.log

fail() {
  echo "GATE FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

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
for file in "$top" "$lane" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# BROKEN MEMORY
# For the failure demonstration, bit 0 of the tile buffer's BIST write data
# is tied low in a copy of the lane netlist, so March C- must fail in every
# lane.
netlist=$lane
if [ "$broken" -eq 1 ]; then
  netlist=$out/broken_lane.v
  python3 - "$lane" "$netlist" <<'EOF' || fail "cannot break the tile buffer in $lane"
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"RM_IHPSG13_1P_256x48_c2_bm_bist\s+(\S+)\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("no 256x48 macro in the lane netlist")
port = re.search(r"\.A_BIST_DIN\(\{(.*?)\}\)", match.group(2), re.S)
if not port:
    sys.exit("no A_BIST_DIN bus on " + match.group(1))
bits = [bit.strip() for bit in port.group(1).split(",")]
bits[-1] = "1'b0"
body = match.group(2)[:port.start(1)] + ", ".join(bits) + match.group(2)[port.end(1):]
open(sys.argv[2], "w").write(text[:match.start(2)] + body + text[match.end(2):])
print(f"{match.group(1)}: A_BIST_DIN[0] tied low")
EOF
fi

# SIMULATION
# The top's final netlist with every lane as the lane's final netlist, the
# kit's cell and SRAM models, and the testbench. Without timing.
[ -f "$design" ] || fail "missing $design"
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
sources=(rtl/trk_pkg.sv rtl/trk_lane_pkg.sv "$top" "$netlist" "${bench[@]}")
options=(--top trk_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4
         --cache "$out/poppy")
for model in "${models[@]}"; do
  options+=(-v "$model")
done

passed=0
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  poppy sim "${options[@]}" "${sources[@]}" "+test=$test" "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v -E '^(- |FIGURE |poppy: note|.*: warning: )' "$log" | grep -v -E '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=fail
    failed=$((failed + 1))
  fi
  grep -E '^mbist|fail bits|FIGURE' "$log" | head -n 5
  echo "gate-level test=$test: $verdict ($(grep -m 1 -E 'BENCH FAIL|^ERROR' "$log" || echo "exit $status, last line: $last"))"
done

if [ "$broken" -eq 1 ]; then
  if [ "$failed" -gt 0 ]; then
    echo "expected failure seen with the tile buffer broken"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "expected failure NOT seen with the tile buffer broken"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
