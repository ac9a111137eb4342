#!/bin/bash
set -u
cd "$(dirname "$0")/.."

top=build/top/final.v
lane=build/observe/lane/final.v
lane_report=""
top_report=""
simulator=poppy
seed=1
patterns=16
expect_fail=""
out=build/observe/capture
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --lane-report) lane_report=$2; shift 2 ;;
    --top-report) top_report=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --patterns) patterns=$2; shift 2 ;;
    --expect-fail) expect_fail=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "options: --top NETLIST --lane NETLIST --lane-report RPT --top-report RPT --simulator poppy|verilator"
       echo "         --seed N --patterns N --expect-fail LANE_FLOP --out DIR"
       exit 2 ;;
  esac
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.svh "$out"/chains.txt "$out"/lengths.txt

fail() {
  echo "CAPTURE FAIL: $1"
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
)
for file in "$top" "$lane" "${models[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# CHAINS
if ! python3 scripts/check_scan.py --top "$top" --lane "$lane" --lengths "$out/lengths.txt" \
     --chains "$out/chains.txt" --monitors "$out/trk_shift_monitors.svh" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  fail "the chain check failed, so no chain positions for the simulation"
fi
cat "$out/check.log"

# STITCH REPORTS
# Reports named on the command line must exist. Without them, the reports
# beside the netlists are read where they exist.
for report in "$lane_report" "$top_report"; do
  [ -z "$report" ] || [ -f "$report" ] || fail "missing stitch report $report"
done
lane_report=${lane_report:-$(dirname "$lane")/chains.rpt}
top_report=${top_report:-$(dirname "$top")/chains.rpt}
if [ -f "$lane_report" ] && [ -f "$top_report" ]; then
  python3 - "$lane_report" "$top_report" "$out/lengths.txt" <<'EOF' || fail "the stitch reports disagree with the netlists"
import sys
def lengths(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) > 2 and fields[0].isdigit() and fields[1].isdigit():
            table[int(fields[0])] = int(fields[1])
    return table
lane, top = lengths(sys.argv[1]), lengths(sys.argv[2])
if sorted(lane) != [0, 1, 2, 3] or sorted(top) != [12, 13, 14, 15]:
    sys.exit(f"stitch reports: chains {sorted(lane)} in {sys.argv[1]}, {sorted(top)} in {sys.argv[2]}")
traced = {int(chain): int(length) for chain, length in (line.split() for line in open(sys.argv[3]))}
planned = {chain: lane[chain % 3] for chain in range(12)}
planned.update({chain: lane[3] + top[chain] for chain in range(12, 16)})
wrong = [f"chain {chain}: report {planned[chain]}, netlist {traced[chain]}" for chain in range(16) if planned[chain] != traced[chain]]
print(f"stitch reports: {sys.argv[1]} and {sys.argv[2]} " + ("agree with the netlists" if not wrong else "; ".join(wrong)))
sys.exit(1 if wrong else 0)
EOF
else
  echo "stitch reports: not found beside the netlists, lengths from the netlists alone"
fi

# OBSERVE TABLE
python3 eco/observe/capture_table.py --chains "$out/chains.txt" --out "$out/trk_capture_observe.svh" \
  || fail "no table of the observe flip-flops"

# SIMULATION
# Netlists run without timing, so SDF and specify blocks stay out.
sources=(rtl/trk_pkg.sv eco/observe/tb/trk_capture_tb.sv "$top" "$lane")
plusargs=("+lengths=$out/lengths.txt" "+pattern_seed=$seed" "+patterns=$patterns")
log=$out/$simulator.log
case $simulator in
  poppy)
    options=(--top trk_capture_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache "$out/poppy"
             --seed "$seed" "+incdir+$out" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
    for model in "${models[@]}"; do
      options+=(-v "$model")
    done
    poppy sim "${options[@]}" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    ;;
  verilator)
    # Cell models from the Liberty functions, as in tools/shift_sim.sh, since
    # the kit's models need their timing checks to drive the delayed inputs.
    library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $library; write_verilog -noattr $out/cells.v" \
      > "$out/cells.log" 2>&1 || fail "cell models from $library: $(tail -n 1 "$out/cells.log")"
    cat > "$out/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module trk_capture_tb \
      --Mdir "$out/verilator" -o capture -j 4 "+incdir+$out" -DFUNCTIONAL \
      "${models[@]}" "$out/cells.v" "$out/clock_gates.v" "${sources[@]}" > "$out/verilator.build.log" 2>&1 \
      || fail "Verilator build: $(grep -m 1 '%Error' "$out/verilator.build.log")"
    "$out/verilator/capture" "${plusargs[@]}" "+verilator+seed+$seed" +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

# VERDICT
grep -E '^chain |^resets|^test_mode|^tdo_en|^capture clocks|^pattern |^observe|FAIL|Fatal|FATAL' "$log" \
  | grep -v '^.*: warning:'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)

# The expected failure must come from the named flip-flop in every lane and
# from nothing else, with every chain still shifting.
if [ -n "$expect_fail" ]; then
  flagged=$(grep -E '^observe u_lane[0-9]+/[^ ]+ chain .*FAIL$' "$log" | cut -d' ' -f2 | sort -u)
  wanted=$(for lane_index in 0 1 2 3; do echo "u_lane$lane_index/$expect_fail"; done | sort)
  chains_good=$(grep -c -E '^chain +[0-9]+ length .* pass$' "$log")
  if [ "$status" -ne 0 ] && [ "$flagged" = "$wanted" ] && [ "$chains_good" -eq 16 ] \
     && grep -q -E '^observe capture: .*FAIL$' "$log" && grep -q -E '^observe count: .*pass$' "$log" \
     && ! grep -q 'pin parity unknown' "$log"; then
    echo "expected failure seen: $expect_fail fails in all four lanes, nothing else, all 16 chains shift, exit status $status"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "expected failure NOT seen on $expect_fail (exit status $status, $chains_good chains shift, flagged: ${flagged:-none})"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -z "$summary" ]; then
  tail -n 20 "$log"
  fail "no result line from the simulation (exit status $status)"
fi
echo "$summary"
if [ "$status" -ne 0 ] || [[ $summary != *" 0 failed" ]]; then
  exit 1
fi
exit 0
