#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OBSERVE = re.compile(r"\.u_observe[./]parity_held\[")


# Each case: the chain file's lines changed, and the message that the table must print
def cases(lines):
    observed = [index for index, line in enumerate(lines) if OBSERVE.search(line)]
    last = observed[-1]
    chain, position, name = lines[last].split()
    name = re.sub(r"parity_held\[\d+\]", "parity_held[7]", name)
    renamed = f"{chain} {position} {name}\n"
    return {
        "reference": (lines, None),
        "missing": ([line for index, line in enumerate(lines) if index != last],
                    "1 observe flip-flops are on no chain"),
        "renamed": (lines[:last] + [renamed] + lines[last + 1:],
                    "1 observe flip-flops of no group"),
        "release_1_0": ([line for index, line in enumerate(lines) if index not in observed],
                        "76 observe flip-flops are on no chain"),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Runs the observe table on a traced chain file of the observed lane, which must pass, and "
                    "on copies with a parity flip-flop missing, renamed or all gone, which must fail.")
    parser.add_argument("--chains", required=True, help="chain file traced on the observed lane")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.chains) as handle:
        lines = handle.readlines()
    if not any(OBSERVE.search(line) for line in lines):
        print(f"{arguments.chains} holds no observe flip-flop")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for case, (text, message) in cases(lines).items():
        path = os.path.join(arguments.out, f"chains_{case}.txt")
        with open(path, "w") as handle:
            handle.writelines(text)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "eco", "observe", "capture_table.py"),
                                 "--chains", path, "--out", os.path.join(arguments.out, f"observe_{case}.svh")],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if message is None:
            good = result.returncode == 0 and "observe flip-flops on the chains: 76" in output
            verdict = "passes" if good else "FAILS, but it is the reference"
        else:
            good = result.returncode == 1 and message in output
            verdict = f"fails with '{message}'" if good else f"NOT failed as expected (exit {result.returncode})"
        print(f"case {case:<12} {verdict}")
        if not good:
            print(output)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
