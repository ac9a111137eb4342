#!/usr/bin/env python3
import argparse
import json
import sys

GROUPS = {"u_w0": 4, "u_t": 4, "u_w1": 4, "u_w2": 4, "u_p": 3}
OBSERVE_FLOPS = {f"{wrapper}.u_observe.parity_held[{group}]$_DFF_P_"
                 for wrapper, count in GROUPS.items() for group in range(count)}
ASSUMED = ["inputs held at constants: scan_en=0", "boxes, compared at their pins alone: 5"]


def fail(message):
    print(f"CHECK FAILED: observe equivalence: {message}")
    sys.exit(1)


def survey(report):
    # Registers paired by name. The observe flip-flops must be the only
    # revised registers without a partner, and the golden must have none but
    # those that nothing compared reads. An observe flip-flop is "dead" where
    # it ends a chain, and "no partner" where the next flip-flop shifts from it.
    reasons = [reason["code"] for reason in report["reasons"]]
    if report["exit_code"] != 2 or reasons != ["unmatched-registers"]:
        fail(f"the pairing run ended with {report['exit_code']} {reasons}, not 2 [unmatched-registers]")
    found = {(design, cause): set() for design in ("golden", "candidate") for cause in ("no partner", "dead")}
    for entry in report["diagnosis"]["unmatched"]:
        key = (entry["design"], entry["cause"])
        if key not in found:
            fail(f"an unpaired register of an unknown kind: {entry}")
        found[key].add(entry["register"])
    if found["golden", "no partner"]:
        fail(f"golden registers without a partner: {', '.join(sorted(found['golden', 'no partner']))}")
    unread = found["golden", "dead"]
    added = (found["candidate", "no partner"] | found["candidate", "dead"]) - unread
    if added != OBSERVE_FLOPS or not unread <= found["candidate", "dead"]:
        fail(f"revised registers without a partner other than the observe flip-flops {sorted(added - OBSERVE_FLOPS)}, "
             f"observe flip-flops paired {sorted(OBSERVE_FLOPS - added)}, "
             f"golden registers unread only there {sorted(unread - found['candidate', 'dead'])}")
    print(f"unpaired in the revised netlist: the {len(added)} observe flip-flops "
          f"({len(found['candidate', 'no partner'] & added)} shifted from, {len(found['candidate', 'dead'] & added)} unread)")
    print(f"unread on both sides, with scan_out removed: {', '.join(sorted(unread)) or 'none'}")


def proof(report):
    if report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
        fail(f"the proof ended with {report['exit_code']} {report['verdict']}: {report['why']}")
    if report["assumes"] != ASSUMED:
        fail(f"the pass rests on more than scan_en held low and the SRAMs at their pins: {report['assumes']}")
    if report["mode"]["strictness"] != "strict" or "mode strict" not in report["claim"]:
        fail(f"the claim is not of mode strict: {report['claim']}")

    golden, revised = report["designs"]
    points = golden["compare_points"]
    comparison = report["comparison"]
    if not comparison["compare_points_compared"] == comparison["compare_points_comparable"] == points["collected"]:
        fail(f"{comparison['compare_points_compared']} points compared of {points['collected']} in the golden")
    for design in (golden, revised):
        counts = design["compare_points"]
        left = {key: counts[key] for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch")
                if counts[key]}
        left.update({key: value for key, value in counts["skipped"].items() if value})
        if left:
            fail(f"points of the {design['role']} left out: {left}")
    counted = report["counted"]
    if counted["sinks_let_off"] or any(counted["instances_dropped"]) or any(counted["no_source_let_off"]):
        fail(f"cells or sinks were let off: {counted}")

    # Each observe flip-flop has five pins, none compared
    stores = counted["stores"]
    extra_points = revised["compare_points"]["collected"] - points["collected"]
    if stores[1] - stores[0] != len(OBSERVE_FLOPS) or extra_points != 5 * len(OBSERVE_FLOPS):
        fail(f"the revised netlist has {stores[1] - stores[0]} registers and {extra_points} register pins "
             f"more than the golden, not {len(OBSERVE_FLOPS)} and {5 * len(OBSERVE_FLOPS)}")
    print(f"compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} SRAM pins, "
          f"{points['sequential_inputs']} register pins; registers {stores[0]} golden, {stores[1]} revised")
    print(f"proof time {report['resources']['wall_s']:.1f} s, peak {report['resources']['peak_rss_mb']} MB")


def difference(report, point):
    if report["exit_code"] != 1:
        fail(f"the bad netlist ended with {report['exit_code']} {report['verdict']}, not 1")
    points = [entry["candidate"] for entry in report["comparison"]["differences"]]
    if point not in points:
        fail(f"the differences found ({', '.join(points)}) leave out {point}")
    print(f"difference found at {', '.join(points)} in {report['resources']['wall_s']:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["survey", "proof", "difference"])
    parser.add_argument("report")
    parser.add_argument("--status", type=int, required=True, help="the exit code of the run")
    parser.add_argument("--point", help="the compare point that a bad netlist must break")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no report: {error}")
    if report.get("exit_code") != arguments.status:
        fail(f"eqcheck ended with {arguments.status}, and its report {arguments.report} says {report.get('exit_code')}")
    try:
        if arguments.kind == "survey":
            survey(report)
        elif arguments.kind == "proof":
            proof(report)
        else:
            difference(report, arguments.point)
    except (KeyError, TypeError, ValueError) as error:
        fail(f"the report {arguments.report} has no field {error}")


if __name__ == "__main__":
    main()
