#!/usr/bin/env python3
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
DRIVER = os.path.join(ROOT, "scripts", "atpg", "atpg.py")
OUT = os.path.join(ROOT, "build", "atpg", "cases")

# name: (netlist, top, extra arguments, message of the expected failure or None)
CASES = {
    "good": ("atpg_good.v", "atpg_good", [], None),
    "unobservable": ("atpg_bad_unobservable.v", "atpg_bad_unobservable", ["--hold", "test_mode=1"],
                     "below the threshold"),
    "redundant": ("atpg_redundant.v", "atpg_redundant", [], None),
    "redundant_aborted": ("atpg_redundant.v", "atpg_redundant", ["--conflicts", "0"], "below the threshold"),
    "unknown_cell": ("atpg_bad_unknown.v", "atpg_bad_unknown", [], "unknown cells"),
    "unparsed_line": ("atpg_bad_syntax.v", "atpg_bad_syntax", [], "unparsed text"),
    "open_pin": ("atpg_bad_open.v", "atpg_bad_open", [], "has no net"),
    "missing_input": ("atpg_missing.v", "atpg_missing", [], "missing netlist"),
    "tampered_patterns": ("atpg_good.v", "atpg_good", ["--tamper"], "not confirmed by re-simulation"),
}

REDUNDANT = ["t3/A sa0", "t3/B sa0", "t3/X sa0", "o/C sa0"]


def run(name, netlist, top, extra, message):
    out = os.path.join(OUT, name)
    command = [sys.executable, DRIVER, "--netlist", os.path.join(HERE, netlist), "--top", top,
               "--clock", "clk", "--threshold", "100", "--out", out] + extra
    if message:
        command += ["--expect-fail", message]
    result = subprocess.run(command, capture_output=True, text=True)
    ok = result.returncode == 0
    notes = [line for line in result.stdout.splitlines() if line.startswith(("ATPG", "test coverage"))]
    if ok and name.startswith("redundant"):
        wanted = "UT" if name == "redundant" else "AB"
        statuses = "unsat unsat" if name == "redundant" else "aborted"
        with open(os.path.join(out, "undetected_faults.txt")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        for fault in REDUNDANT:
            pin, value = fault.split()
            found = [line for line in lines if line[1] == pin and line[2] == value]
            if not found or found[0][0] != wanted or " ".join(found[0][3:3 + len(statuses.split())]) != statuses:
                ok = False
                notes.append(f"{fault}: expected {wanted} ({statuses}), got {' '.join(found[0]) if found else 'nothing'}")
    print(f"{'pass' if ok else 'FAIL'}  {name:<18} " + " | ".join(notes))
    if not ok:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
    return ok


def main():
    results = [run(name, *case) for name, case in CASES.items()]
    print(f"ATPG cases: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
