#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# BENCH_DESIGN names another design file, such as a grade's, and BENCH_OUT
# its folder.
design=${BENCH_DESIGN:-designs/trk_top.json}
out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

# SOURCES
# The kit's models are compiled where they lie, in the kit, and the cell
# primitives come ahead of the cells that use them.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "missing model $model"
    exit 2
  fi
done

if [ -f "$design" ]; then
  mapfile -t files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
  mapfile -t runs < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))' "$design")
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
else
  files=(rtl/trk_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/trk_pkg.sv ] || files+=("$file")
  done
  files+=(tb/trk_tb_pkg.sv tb/trk_tb_boundary.sv tb/trk_tb_pixel.sv tb/trk_tb_result.sv tb/trk_tb_ring.sv tb/trk_tb_tap.sv tb/trk_tb.sv)
  runs=(+test=workload +test=mbist +test=tap +test=ring +test=reset_core +test=reset_ring +test=reset_tap
        +test=reset_all +test=backpressure +test=framing +test=corners)
  period=8.5
fi
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

passed=0
failed=0

# A run passes with exit status 0, BENCH PASS as its last line of its own
# and no error or BENCH FAIL anywhere.
judge() {
  local simulator=$1 name=$2 log=$3 status=$4 seconds=$5
  local last verdict=fail
  last=$(grep -v -E '^(- |FIGURE |poppy: note|.*: warning: )' "$log" | grep -v -E '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  local reason=""
  if [ $verdict = fail ]; then
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|^ERROR' "$log" || echo "exit $status, last line: $last")
  fi
  printf '%-10s %-28s %-4s %7.1f s  %s\n' "$simulator" "$name" "$verdict" "$seconds" "${reason:0:150}"
}

run_one() {
  local simulator=$1 name=$2
  shift 2
  local log="$out/logs/$simulator.$name.log"
  local start end status
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  judge "$simulator" "$name" "$log" "$status" "$(echo "$end - $start" | bc)"
}

name_of() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

# VERILATOR
# The options follow the sign-off build: timing, warnings that stop nothing,
# the kit's functional models, and unknowns set to random values.
verilator_start=$(date +%s.%N)
if verilator --binary --timing --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
     -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
     --top-module trk_tb --Mdir "$out/verilator" -o bench -j 4 \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
     "${models[@]}" "${files[@]}" > "$out/logs/verilator.build.log" 2>&1; then
  for plusargs in "${runs[@]}"; do
    # shellcheck disable=SC2086
    run_one verilator "$(name_of "$plusargs")" "$out/verilator/bench" +verilator+seed+1 $plusargs "+period_ns=$period"
  done
else
  echo "verilator  build                        fail  $(grep -m 1 '%Error' "$out/logs/verilator.build.log")"
  failed=$((failed + 1))
fi
verilator_end=$(date +%s.%N)

# POPPY
# Four-state runs, then two from a random two-state start of the design.
poppy_options=(--top trk_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4
               --cache "$out/poppy")
for model in "${models[@]}"; do
  poppy_options+=(-v "$model")
done
poppy_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run_one poppy "$(name_of "$plusargs")" poppy sim "${poppy_options[@]}" "${files[@]}" $plusargs "+period_ns=$period"
done
for test in reset_all workload; do
  [[ " ${runs[*]} " == *" +test=$test "* ]] || continue
  for seed in 1 2; do
    run_one poppy "test=$test,random=$seed" poppy sim "${poppy_options[@]}" \
      "--two-state=random:$seed" --two-state-module trk_top "${files[@]}" "+test=$test" "+period_ns=$period"
  done
done
poppy_end=$(date +%s.%N)

printf 'verilator build and runs %.1f s, poppy runs %.1f s\n' \
  "$(echo "$verilator_end - $verilator_start" | bc)" "$(echo "$poppy_end - $poppy_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
