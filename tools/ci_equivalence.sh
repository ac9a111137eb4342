#!/bin/bash
# Usage: tools/ci_equivalence.sh PLACED_ODB STAGES_DIR WORK_DIR [fault]
# With "fault", one NAND2 of the netlist becomes a NOR2, and only a found
# difference (exit 1) passes.
# Environment (from tools/tools.mk and the Makefile): LIBS_SLOW, LANE_RTL, THREADS.
set -euo pipefail

placed=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
fault=${4:-}
rm -rf "$work"
mkdir -p "$work/in"

# NETLIST
# The placed netlist without its scan outputs, which the chains will drive.
cat > "$work/netlist.tcl" <<TCL
read_db $placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog $work/in/net.v
TCL
laypnr -threads "$THREADS" -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1
if [ "$fault" = fault ]; then
    sed -i '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' "$work/in/net.v"
    grep -m1 -n "sg13g2_nor2_1 " "$work/in/net.v"
fi

# REFERENCE
# The SRAMs are compared at their pins, and the scan outputs are left out.
libs=()
for lib in $LIBS_SLOW; do
    case $(basename "$lib") in
        sg13g2_stdcell_*) name=cells.lib ;;
        RM_IHPSG13_1P_512x64_*) name=sram_512x64.lib ;;
        RM_IHPSG13_1P_256x48_*) name=sram_256x48.lib ;;
        *) continue ;;
    esac
    cp "$lib" "$work/in/$name"
    libs+=(--lib "$work/in/$name")
done
gatesyn ref --top trk_lane "${libs[@]}" \
    --blackbox RM_IHPSG13_1P_512x64_c2_bm_bist --blackbox RM_IHPSG13_1P_256x48_c2_bm_bist \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    $LANE_RTL > "$work/ref.log" 2>&1
cp -r "$stages" "$work/in/stages"

# PROOF
cp "$(dirname "$0")/eqcheck_lane.yaml" "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -2 run.log
if [ "$fault" = fault ]; then
    if [ "$status" -eq 1 ]; then
        echo "EQUIVALENCE FAULT FOUND: the netlist with a NOR2 for a NAND2 differs from the RTL, as it should"
        exit 0
    fi
    echo "EQUIVALENCE FAILED: the netlist with a NOR2 for a NAND2 ended with $status, not 1"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "EQUIVALENCE FAILED: eqcheck ended with $status (0 is a proof, 1 a difference, 2 no answer)"
    exit 1
fi
echo "EQUIVALENCE PASSED: the placed lane netlist equals its RTL"
