#!/bin/bash
set -u
cd "$(dirname "$0")/.."

top=build/top/final.v
lane=build/lane/final.v
simulator=poppy
seed=1
broken=""
out=build/scan/sim
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --break-chain) broken=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "options: --top NETLIST --lane NETLIST --simulator poppy|verilator --seed N --break-chain N --out DIR"
       exit 2 ;;
  esac
done
mkdir -p "$out"
rm -f "$out"/*.log

fail() {
  echo "SHIFT FAIL: $1"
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
# The check traces the chains in the netlists and gives each chain's length,
# and the reset and test_mode nets that the testbench watches.
if ! python3 scripts/check_scan.py --top "$top" --lane "$lane" --lengths "$out/lengths.txt" \
     --chains "$out/chains.txt" --monitors "$out/trk_shift_monitors.svh" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  fail "the chain check failed, so no lengths for the simulation"
fi
cat "$out/check.log"

# The stitch reports beside the netlists, where they exist, must agree.
lane_report=$(dirname "$lane")/chains.rpt
top_report=$(dirname "$top")/chains.rpt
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
traced = {int(chain): int(length) for chain, length in (line.split() for line in open(sys.argv[3]))}
planned = {chain: lane[chain % 3] for chain in range(12)}
planned.update({chain: lane[3] + top[chain] for chain in range(12, 16)})
wrong = [f"chain {chain}: report {planned[chain]}, netlist {traced[chain]}" for chain in range(16) if planned[chain] != traced[chain]]
print("stitch reports: " + ("agree with the netlists" if not wrong else "; ".join(wrong)))
sys.exit(1 if wrong else 0)
EOF
else
  echo "stitch reports: not found beside the netlists, lengths from the netlists alone"
fi

# BROKEN CHAIN
# For the failure demonstration, a flip-flop in the middle of the chain's top
# part takes a constant on SCD in a copy of the top netlist.
netlist=$top
if [ -n "$broken" ]; then
  netlist=$out/broken_top.v
  python3 - "$top" "$out/chains.txt" "$broken" "$netlist" <<'EOF' || fail "cannot break chain $broken"
import re, sys
top, chains, chain, target = sys.argv[1:5]
members = [line.split(None, 2)[2].strip() for line in open(chains) if line.split()[0] == chain]
members = [name for name in members if "/" not in name]
if not members:
    sys.exit(f"chain {chain} has no flip-flop in the top netlist")
victim = members[len(members) // 2]
text = open(top).read()
escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_]\w*", victim) else re.escape(victim) + r"\b"
match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"{victim} not found in {top}")
body = re.sub(r"\.SCD\s*\([^)]*\)", ".SCD(1'b0)", match.group(1))
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"chain {chain} broken at {victim}, SCD tied low")
EOF
fi

# SIMULATION
# Netlists run without timing, so SDF and specify blocks stay out.
sources=(rtl/trk_pkg.sv tb/trk_shift_tb.sv "$netlist" "$lane")
log=$out/$simulator.log
case $simulator in
  poppy)
    options=(--top trk_shift_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache "$out/poppy"
             --seed "$seed" "+incdir+$out" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
    for model in "${models[@]}"; do
      options+=(-v "$model")
    done
    poppy sim "${options[@]}" "${sources[@]}" "+lengths=$out/lengths.txt" "+pattern_seed=$seed" > "$log" 2>&1
    status=$?
    ;;
  verilator)
    # The kit's cell models need their timing checks to drive the delayed
    # inputs, so Verilator takes cell models made from the Liberty functions.
    # Those leave out the clock gates, whose models follow here.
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
      -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module trk_shift_tb \
      --Mdir "$out/verilator" -o shift -j 4 "+incdir+$out" -DFUNCTIONAL \
      "${models[@]}" "$out/cells.v" "$out/clock_gates.v" "${sources[@]}" > "$out/verilator.build.log" 2>&1 \
      || fail "Verilator build: $(grep -m 1 '%Error' "$out/verilator.build.log")"
    "$out/verilator/shift" "+lengths=$out/lengths.txt" "+pattern_seed=$seed" "+verilator+seed+$seed" \
      +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

# VERDICT
grep -E '^chain |^resets|^test_mode|^tdo_en|FAIL|Fatal|FATAL' "$log" | grep -v '^.*: warning:'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -n "$broken" ]; then
  if [ "$status" -ne 0 ] && grep -q -E "^chain +$broken length .*FAIL" "$log"; then
    echo "expected failure seen: chain $broken fails, exit status $status"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "expected failure NOT seen on chain $broken (exit status $status)"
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
