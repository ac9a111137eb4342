#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
HANDOFF = os.path.join(ROOT, "scripts", "handoff.py")


def expect_failure(name, command, message, env=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env={**os.environ, **(env or {})})
    output = result.stdout + result.stderr
    found = [line for line in output.splitlines() if message in line]
    if result.returncode == 0 or not found:
        print(f"HANDOFF CASE {name}: FAIL, exit {result.returncode}, expected '{message}'")
        print("\n".join(output.splitlines()[-8:]))
        return False
    print(f"HANDOFF CASE {name}: fails as expected: {found[0]}")
    return True


def tampered_run(runs, scratch, design, change):
    run = os.path.join(scratch, design)
    os.makedirs(run, exist_ok=True)
    with open(os.path.join(runs, design, "report.json")) as handle:
        report = json.load(handle)
    change(report)
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump(report, handle)
    os.symlink(os.path.abspath(os.path.join(runs, design, "parasitics")), os.path.join(run, "parasitics"))
    return run


def main():
    parser = argparse.ArgumentParser(description="Bad inputs that the hand-off checks must refuse.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--lane-dir", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--viewer", required=True)
    args = parser.parse_args()

    views = os.path.join(args.handoff, "trk_lane")
    if not os.path.isfile(os.path.join(views, "manifest.json")):
        print(f"HANDOFF CASES: no finished hand-off in {views}: run make handoff first")
        sys.exit(1)
    scratch = os.path.join(args.handoff, "cases")
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    results = []

    # A misspelt port in the constraints
    read = {"READ_DESIGN": "trk_lane", "READ_CORNER": "slow", "READ_LIBS": args.libs,
            "READ_NETLIST": os.path.join(views, "trk_lane.v"), "READ_SPEF": os.path.join(views, "trk_lane_slow.spef"),
            "READ_SDC": os.path.join(HERE, "handoff_bad_port.sdc")}
    results.append(expect_failure("misspelt_port", shlex.split(args.timer) + ["scripts/handoff_read.tcl"],
                                  "READ FAILED: constraints handoff_bad_port.sdc", read))

    # A port delay counted from the clock's edge, as before the tree
    write = {"HANDOFF_DESIGN": "trk_lane", "HANDOFF_DEF": os.path.join(args.lane_dir, "final.def"),
             "HANDOFF_MODE_SDC": os.path.join(HERE, "handoff_bad_pretree.sdc"), "HANDOFF_SDC": os.path.join(scratch, "pretree.sdc"),
             "HANDOFF_VIEWS": views, "HANDOFF_BLOCK_LEFS": "", "HANDOFF_CORNER": "slow"}
    results.append(expect_failure("pretree_delay", shlex.split(args.viewer) + ["scripts/handoff_sdc.tcl"],
                                  "has a port delay without the tree's reference pin", write))

    # A sign-off record of another GDS
    def other_gds(report):
        report["inputs"][os.path.join(args.lane_dir, "final.gds")] = "0" * 64
    run = tampered_run(args.runs, os.path.join(scratch, "gds"), "trk_lane", other_gds)
    results.append(expect_failure("other_gds", [sys.executable, HANDOFF, "gather", "--design", "trk_lane",
                                                "--level-dir", args.lane_dir, "--run", run, "--out", os.path.join(scratch, "gds_out")],
                                  "final.gds differs from the file the sign-off run read"))

    # A sign-off figure 20 ps away from the read
    def moved_setup(report):
        key = next(key for key in report["figures"] if key.startswith("setup_slack_shift_slow_"))
        report["figures"][key] += 0.020
    run = tampered_run(args.runs, os.path.join(scratch, "figure"), "trk_lane", moved_setup)
    results.append(expect_failure("moved_figure", [sys.executable, HANDOFF, "compare", "--design", "trk_lane", "--run", run,
                                                   "--logs", os.path.join(args.handoff, "read"), "--modes", "func shift capture mbist",
                                                   "--tolerance-ps", "10", "--table", os.path.join(scratch, "moved_figure.txt")],
                                  "by more than 10.0 ps in shift setup"))

    # A timing view cut short
    cut = os.path.join(scratch, "cut")
    os.makedirs(cut)
    for name in os.listdir(views):
        if name.endswith((".lef", ".lib")):
            shutil.copyfile(os.path.join(views, name), os.path.join(cut, name))
    with open(os.path.join(views, "trk_lane_fast.lib")) as handle:
        text = handle.read()
    with open(os.path.join(cut, "trk_lane_fast.lib"), "w") as handle:
        handle.write(text[: len(text) // 2])
    results.append(expect_failure("cut_view", shlex.split(args.viewer) + ["scripts/handoff_views.tcl"], "VIEWS FAILED: trk_lane_fast.lib",
                                  {"HANDOFF_DESIGN": "trk_lane", "HANDOFF_VIEWS": cut, "HANDOFF_BLOCK_LEFS": ""}))

    # A fast view whose session also read the slow corner's Liberty
    level = os.path.join(scratch, "level")
    os.makedirs(level)
    for corner in ("slow", "typ", "fast"):
        shutil.copyfile(os.path.join(args.lane_dir, f"views_{corner}.log"), os.path.join(level, f"views_{corner}.log"))
    with open(os.path.join(level, "views_slow.log")) as handle:
        slow = [line for line in handle if line.startswith("read ") and ".lib " in line]
    with open(os.path.join(level, "views_fast.log"), "a") as handle:
        handle.writelines(slow)
    results.append(expect_failure("mixed_corners", [sys.executable, HANDOFF, "gather", "--design", "trk_lane", "--level-dir", level,
                                                    "--run", os.path.join(args.runs, "trk_lane"), "--out", os.path.join(scratch, "level_out")],
                                  "the fast view session read"))

    # A run left OPEN for an item that no tool row names
    def open_item(report):
        report["verdict"] = "OPEN"
        report["checks"]["drc"] = {"status": "fail", "items": [{"name": "rules/M1.b", "status": "fail", "text": "1 marker"}]}
    run = tampered_run(args.runs, os.path.join(scratch, "open"), "trk_lane", open_item)
    pending = os.path.join(scratch, "open", "pending")
    with open(pending, "w") as handle:
        handle.write("trk_lane:frozen:run  tool: a row for another item\n")
    results.append(expect_failure("open_item", [sys.executable, HANDOFF, "gather", "--design", "trk_lane", "--level-dir", args.lane_dir,
                                                "--run", run, "--out", os.path.join(scratch, "open_out"), "--pending", pending],
                                  "is OPEN for trk_lane:drc:rules/M1.b, which no 'tool:' row"))

    print(f"HANDOFF CASES: {sum(results)} of {len(results)} bad inputs refused")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
