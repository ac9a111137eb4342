#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise HandoffError(f"no sign-off report at {path}: run make signoff first")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "version", "figures", "inputs", "checks", "not_run"):
        if key not in report:
            raise HandoffError(f"{path} has no '{key}'")
    return report


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head, changes.strip() == ""


# SIGN-OFF INPUTS
# Every file the run hashed that shapes the views (layout, netlists, views,
# constraints, RTL) must still be the same, and the level's GDS and DEF must be
# among them. A testbench or fault patch changed since the run leaves the views
# as judged, so it is listed in the summary rather than refused.
BENCH_INPUTS = ("tb/", "tests/")


def check_inputs(report, level_dir):
    required = [os.path.join(level_dir, "final.gds"), os.path.join(level_dir, "final.def")]
    missing = [path for path in required if path not in report["inputs"]]
    if missing:
        raise HandoffError(f"the sign-off run recorded no hash for {', '.join(missing)}")
    changed = []
    bench = []
    for path, recorded in sorted(report["inputs"].items()):
        if os.path.isfile(path) and sha256(path) == recorded:
            continue
        if path.startswith(BENCH_INPUTS):
            bench.append(path)
        elif os.path.isfile(path):
            changed.append(f"{path} differs from the file the sign-off run read")
        else:
            changed.append(f"{path} is missing")
    if changed:
        raise HandoffError("sign-off inputs do not match the files handed off:\n  " + "\n  ".join(changed))
    return len(report["inputs"]) - len(bench), bench


# TIMING VIEWS
# Each view must come from a session that read only its own corner's Liberty,
# since with several corners loaded every view takes the slow clock-to-output.
def check_view_sessions(level_dir):
    for corner in CORNERS:
        log = os.path.join(level_dir, f"views_{corner}.log")
        if not os.path.isfile(log):
            raise HandoffError(f"no log of the {corner} view session at {log}")
        with open(log) as handle:
            libs = sorted(set(re.findall(r"(\S+\.lib)\b", handle.read())))
        if not libs:
            raise HandoffError(f"{log} names no Liberty read")
        for lib in libs:
            name = os.path.basename(lib)
            others = [other for other in CORNERS if other != corner and other in name]
            if corner not in name or others:
                raise HandoffError(f"the {corner} view session read {lib}")


# OPEN ITEMS
# A run that is OPEN only for rows of signoff/pending whose reason starts with
# 'tool:' is handed off with those items named; any other open item stops it.
def tool_rows(path, design):
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[1].startswith("tool:") and fields[0].split(":")[0] == design:
                    rows.append(fields[0])
    return rows


def open_items(report, design):
    items = []
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        failing = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
        items.extend(f"{design}:{name}:{item}" for item in (failing or ["*"]))
    return items


def gather(args):
    report = load_report(args.run)
    tool_items = []
    if report["verdict"] == "OPEN" and not report["not_run"]:
        rows = tool_rows(args.pending, report["name"])
        for item in open_items(report, report["name"]):
            if not any(fnmatch.fnmatchcase(item, row) for row in rows):
                raise HandoffError(f"{args.run} is OPEN for {item}, which no 'tool:' row of {args.pending} names")
            tool_items.append(item)
    elif report["verdict"] != "PASS" or report["not_run"]:
        raise HandoffError(f"{args.run} says {report['verdict']} with {len(report['not_run'])} checks not run: only a whole passing run is handed off")
    check_view_sessions(args.level_dir)
    checked, bench = check_inputs(report, args.level_dir)

    os.makedirs(args.out, exist_ok=True)
    design = args.design
    copies = {
        f"{design}.gds": os.path.join(args.level_dir, "final.gds"),
        f"{design}.lef": os.path.join(args.level_dir, f"{design}.lef"),
        f"{design}.v": os.path.join(args.level_dir, "final.v"),
    }
    for corner in CORNERS:
        copies[f"{design}_{corner}.lib"] = os.path.join(args.level_dir, f"{design}_{corner}.lib")
        found = glob.glob(os.path.join(args.run, "parasitics", f"{corner}_*.spef"))
        if len(found) != 1:
            raise HandoffError(f"{args.run}/parasitics holds {len(found)} SPEF files of the {corner} corner, not one")
        copies[f"{design}_{corner}.spef"] = found[0]
    for name, source in copies.items():
        if not os.path.isfile(source):
            raise HandoffError(f"{source} is missing")
        shutil.copyfile(source, os.path.join(args.out, name))

    head, clean = commit()
    summary = {
        "design": design,
        "run": args.run,
        "verdict": report["verdict"],
        "release": report.get("release"),
        "signoff_version": report["version"],
        "commit": head,
        "tree_clean": clean,
        "inputs_matched": checked,
        "bench_inputs_changed_since_run": bench,
        "checks": {name: check["status"] for name, check in report["checks"].items()},
        "figures": report["figures"],
        "open_tool_items": tool_items,
    }
    with open(os.path.join(args.out, "signoff.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
        handle.write("\n")
    for name, source in sorted(copies.items()):
        print(f"HANDOFF {design}: {name} from {source}")
    for path in bench:
        print(f"HANDOFF {design}: note: {path} has changed since the sign-off run, whose bench results are for the older file")
    for item in tool_items:
        print(f"HANDOFF {design}: open tool item {item}")
    print(f"HANDOFF {design}: {report['verdict']}, signoff {report['version']}, {checked} inputs match, commit {head}{'' if clean else ' (tree not clean)'}")


# INTEGRATOR'S READ
# Sign-off's own figures are set against the fresh reads.
def read_slack(logs, design, mode, corner):
    log = os.path.join(logs, f"{design}_{mode}_{corner}.log")
    if not os.path.isfile(log):
        raise HandoffError(f"no read log {log}")
    with open(log) as handle:
        text = handle.read()
    found = re.findall(rf"^READ {design} {design}_{mode}_{corner} {corner} (setup|hold) (\S+)$", text, re.M)
    if len(found) != 1:
        failure = re.search(r"^READ FAILED: .*$", text, re.M)
        raise HandoffError(f"{log}: {failure.group(0) if failure else 'no result'}")
    return float(found[0][1])


def signoff_figure(report, kind, mode, corner):
    pattern = re.compile(rf"^{kind}_slack_{mode}_{corner}_.*_ns$")
    keys = [key for key in report["figures"] if pattern.match(key)]
    if len(keys) != 1:
        raise HandoffError(f"report.json has {len(keys)} figures for {kind} in {mode} at the {corner} corner")
    return float(report["figures"][keys[0]])


def compare(args):
    report = load_report(args.run)
    rows = []
    failed = []
    for mode in args.modes.split():
        for kind, corner in (("setup", "slow"), ("hold", "fast")):
            signoff = signoff_figure(report, kind, mode, corner)
            same = read_slack(args.logs, args.design, mode, corner)
            apart = (same - signoff) * 1000
            verdict = "pass" if abs(apart) <= args.tolerance_ps else "FAIL"
            if verdict == "FAIL":
                failed.append(f"{mode} {kind}")
            rows.append((args.design, mode, kind, corner, signoff, same, apart, verdict))

    header = ("level", "mode", "check", "corner", "sign-off ns", "read ns", "diff ps", "result")
    lines = ["%-8s %-8s %-6s %-6s %12s %10s %8s %7s" % header]
    for row in rows:
        lines.append("%-8s %-8s %-6s %-6s %12.4f %10.4f %8.1f %7s" % row)
    table = "\n".join(lines)
    print(table)
    with open(args.table, "w") as handle:
        handle.write(table + "\n")
    if failed:
        raise HandoffError(f"{args.design}: the read differs from sign-off by more than {args.tolerance_ps} ps in {', '.join(failed)}")
    print(f"HANDOFF READ {args.design}: {len(rows)} figures within {args.tolerance_ps} ps of sign-off")


# MANIFEST
# The GDS, and for the top the lane's views it was judged with, are hashed
# again against the run's record once everything is in place.
def manifest(args):
    report = load_report(args.run)
    names = sorted(name for name in os.listdir(args.out) if name != "manifest.json")
    expected = [f"{args.design}{suffix}" for suffix in (".gds", ".lef", ".v")]
    expected += [f"{args.design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"{args.design}_{mode}_{corner}.sdc" for mode in args.modes.split() for corner in CORNERS]
    expected += ["signoff.json"]
    missing = [name for name in expected if name not in names]
    if missing:
        raise HandoffError(f"{args.out} lacks {', '.join(missing)}")

    files = {name: sha256(os.path.join(args.out, name)) for name in names}
    pairs = {f"{args.design}.gds": os.path.join(args.level_dir, "final.gds")}
    for folder, design, level_dir in (entry.split(":") for entry in args.block):
        pairs[os.path.join(folder, f"{design}.gds")] = os.path.join(level_dir, "final.gds")
        pairs[os.path.join(folder, f"{design}.lef")] = os.path.join(level_dir, f"{design}.lef")
        for corner in CORNERS:
            pairs[os.path.join(folder, f"{design}_{corner}.lib")] = os.path.join(level_dir, f"{design}_{corner}.lib")
    for handed, recorded in pairs.items():
        path = handed if os.path.isabs(handed) or os.sep in handed else os.path.join(args.out, handed)
        if report["inputs"].get(recorded) != sha256(path):
            raise HandoffError(f"{path} is not the {recorded} that the sign-off run read")

    head, clean = commit()
    with open(os.path.join(args.out, "manifest.json"), "w") as handle:
        json.dump({"design": args.design, "commit": head, "tree_clean": clean, "sha256": files}, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"HANDOFF {args.design}: manifest of {len(files)} files, commit {head}{'' if clean else ' (tree not clean)'}")


def main():
    parser = argparse.ArgumentParser(description="Gathers, compares and lists a level's hand-off views.")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("gather")
    step.add_argument("--design", required=True)
    step.add_argument("--level-dir", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--pending", default="signoff/pending")

    step = steps.add_parser("compare")
    step.add_argument("--design", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--logs", required=True)
    step.add_argument("--modes", required=True)
    step.add_argument("--tolerance-ps", type=float, required=True)
    step.add_argument("--table", required=True)

    step = steps.add_parser("manifest")
    step.add_argument("--design", required=True)
    step.add_argument("--level-dir", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--modes", required=True)
    step.add_argument("--block", action="append", default=[], help="FOLDER:DESIGN:LEVEL_DIR of a hardened block the run read")

    args = parser.parse_args()
    try:
        {"gather": gather, "compare": compare, "manifest": manifest}[args.step](args)
    except HandoffError as error:
        print(f"HANDOFF FAILED: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
