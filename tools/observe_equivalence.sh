#!/bin/bash
# Usage: tools/observe_equivalence.sh GOLD_NETLIST REVISED_NETLIST WORK_DIR [POINT]
# With POINT the revised netlist is a bad case, and only a difference found at
# that compare point (exit 1) passes.
# Environment (from tools/tools.mk): LIBS_SLOW.
set -euo pipefail

tools=$(dirname "$(realpath "$0")")
gold=$(realpath "$1")
revised=$(realpath "$2")
work=$(realpath -m "$3")
point=${4:-}
rm -rf "$work"
mkdir -p "$work/in"

# NETLISTS
# scan_out becomes an internal wire on both sides. The revised chains 0 to 2
# hold the observe flip-flops, so their ends differ by design.
for side in gold revised; do
    source=${!side}
    perl -0pe 's/(\bmodule\s+trk_lane\s*\([^;]*?)\s*,\s*scan_out\s*\)\s*;/$1);/;
               s/(\bmodule\s+trk_lane\s*\([^;]*?)\bscan_out\s*,\s*/$1/;
               s/^\s*output\s+\[3:0\]\s+scan_out\s*;/ wire [3:0] scan_out;/m' "$source" > "$work/in/$side.v"
    if perl -0ne 'exit(/\bmodule\s+trk_lane\s*\([^;]*\bscan_out\b/ ? 0 : 1)' "$work/in/$side.v" ||
        grep -q "output.*\bscan_out\b" "$work/in/$side.v" || ! grep -q "^ wire \[3:0\] scan_out;" "$work/in/$side.v"; then
        echo "CHECK FAILED: observe equivalence: scan_out could not be taken off $source"
        exit 1
    fi
done

# LIBERTY
# The SRAMs have no function in their Liberty, so both sides compare them at their pins.
for lib in $LIBS_SLOW; do
    case $(basename "$lib") in
        sg13g2_stdcell_*) name=cells.lib ;;
        RM_IHPSG13_1P_512x64_*) name=sram_512x64.lib ;;
        RM_IHPSG13_1P_256x48_*) name=sram_256x48.lib ;;
        *) continue ;;
    esac
    cp "$lib" "$work/in/$name"
done
cp "$tools/eqcheck_observe.yaml" "$work/job.yaml"
cd "$work"

# BAD CASE
if [ -n "$point" ]; then
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    grep -E "Found difference for|Verdict:" run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
    python3 "$tools/eqcheck_observe_report.py" difference report.json --status "$status" --point "$point"
    echo "OBSERVE EQUIVALENCE FAULT FOUND: $2 differs from the 1.0 lane at $point, as it should"
    exit 0
fi

# PAIRING
# A run with registers paired by name lists the registers that have no
# partner. It stops there with exit 2, so it proves nothing by itself.
sed -e 's/^registers: free/registers: paired/' -e 's/report\.json/pairing.json/' -e 's/eqcheck\.log/pairing.log/' \
    job.yaml > pairing.yaml
status=0
eqcheck --config pairing.yaml > pairing_run.log 2>&1 || status=$?
grep "registers without partner" pairing_run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
python3 "$tools/eqcheck_observe_report.py" survey pairing.json --status "$status"

# DIODES
# The antenna diodes are compared at their pins like the SRAMs; the ECO's own
# diodes load a net of the revised lane alone.
counts=$(python3 "$tools/eqcheck_observe_report.py" diodes in/gold.v in/revised.v) || { echo "$counts"; exit 1; }
if ! [[ $counts =~ ^[0-9]+\ [0-9]+$ ]]; then
    echo "$counts"
    echo "CHECK FAILED: observe equivalence: no diode counts from the netlists"
    exit 1
fi
read -r gold_diodes new_diodes <<< "$counts"
# The count must fail on a revised lane whose first diode has another name.
perl -0pe 's/^(\s*sg13g2_antennanp\s+)\S+/${1}stray_diode/m' in/revised.v > in/revised_stray_diode.v
if python3 "$tools/eqcheck_observe_report.py" diodes in/gold.v in/revised_stray_diode.v > stray_diode.log 2>&1 ||
    ! grep -q "CHECK FAILED" stray_diode.log; then
    echo "CHECK FAILED: observe equivalence: the diode count passed a revised lane with a renamed diode"
    exit 1
fi
echo "diode count: $gold_diodes in the 1.0 lane, $new_diodes added by the ECO; a renamed diode fails it"
rm in/revised_stray_diode.v

# PROOF
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict:" run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
if [ "$status" -ne 0 ]; then
    echo "CHECK FAILED: observe equivalence: eqcheck ended with $status (0 is a proof, 1 a difference, 2 no answer)"
    exit 1
fi
python3 "$tools/eqcheck_observe_report.py" proof report.json --status "$status" \
    --gold-diodes "$gold_diodes" --new-diodes "$new_diodes"
echo "OBSERVE EQUIVALENCE PASSED: the revised lane equals the 1.0 lane at every port but scan_out and at every SRAM pin, with scan_en low"
