#!/usr/bin/env python3
import argparse
import json
import re
import sys

GROUPS = {"u_w0": 4, "u_t": 4, "u_w1": 4, "u_w2": 4, "u_p": 3}
OBSERVE_FLOPS = {f"{wrapper}.u_observe.parity_held[{group}]$_DFF_P_"
                 for wrapper, count in GROUPS.items() for group in range(count)}
SRAMS = 5
DIODE = re.compile(r"^\s*sg13g2_antennanp\s+(\S+)\s*\(", re.M)
ECO_DIODE = re.compile(r"eco_antenna_\d+")


def assumed(gold_diodes, new_diodes):
    # The antenna diodes have no function in the Liberty, so the proof takes
    # them as boxes and compares them at their pins, paired by name, beside
    # the SRAMs. The ECO's own diodes only load a net of the revised side and
    # are let off.
    lines = ["inputs held at constants: scan_en=0",
             f"boxes, compared at their pins alone: {SRAMS + gold_diodes}"]
    if new_diodes:
        lines.append(f"cells of the candidate that only load a net let off: {new_diodes}")
    return lines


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


def diodes(gold_path, revised_path):
    # Every diode of the 1.0 lane is in the revised lane by name, and the
    # revised lane adds only the ECO's diodes. Prints the two counts.
    found = []
    for path in (gold_path, revised_path):
        try:
            with open(path) as handle:
                found.append(set(DIODE.findall(handle.read())))
        except OSError as error:
            fail(f"no netlist: {error}")
    gold, revised = found
    if not gold:
        fail(f"no sg13g2_antennanp in {gold_path}")
    if gold - revised:
        fail(f"diodes of the 1.0 lane missing in the revised lane: {sorted(gold - revised)[:5]}")
    stray = sorted(name for name in revised - gold if not ECO_DIODE.fullmatch(name))
    if stray:
        fail(f"diodes added in the revised lane other than the ECO's: {stray[:5]}")
    print(len(gold), len(revised - gold))


def proof(report, gold_diodes, new_diodes):
    if report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
        fail(f"the proof ended with {report['exit_code']} {report['verdict']}: {report['why']}")
    if report["assumes"] != assumed(gold_diodes, new_diodes):
        fail(f"the pass rests on more than scan_en held low, the SRAMs and {gold_diodes} diodes at their pins "
             f"and {new_diodes} new diodes let off: {report['assumes']}")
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
    if (counted["sinks_let_off"] != new_diodes or any(counted["instances_dropped"])
            or any(counted["no_source_let_off"])):
        fail(f"cells or sinks were let off other than the {new_diodes} new diodes: {counted}")

    # Each observe flip-flop has five pins and each new diode one, none compared
    stores = counted["stores"]
    extra_points = revised["compare_points"]["collected"] - points["collected"]
    expected_points = 5 * len(OBSERVE_FLOPS) + new_diodes
    if stores[1] - stores[0] != len(OBSERVE_FLOPS) or extra_points != expected_points:
        fail(f"the revised netlist has {stores[1] - stores[0]} registers and {extra_points} register and diode "
             f"pins more than the golden, not {len(OBSERVE_FLOPS)} and {expected_points}")
    if revised["compare_points"]["sink_only_pins_ignored"] != new_diodes:
        fail(f"{revised['compare_points']['sink_only_pins_ignored']} pins of the revised netlist ignored as sinks "
             f"alone, not the {new_diodes} new diodes")
    print(f"compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} SRAM and diode pins, "
          f"{points['sequential_inputs']} register pins; registers {stores[0]} golden, {stores[1]} revised")
    print(f"diodes: {gold_diodes} compared at their pins, {new_diodes} of the ECO let off")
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
    parser.add_argument("kind", choices=["survey", "proof", "difference", "diodes"])
    parser.add_argument("report", help="the report; for diodes, the golden netlist")
    parser.add_argument("revised", nargs="?", help="for diodes, the revised netlist")
    parser.add_argument("--gold-diodes", type=int, default=0, help="diodes of the golden netlist")
    parser.add_argument("--new-diodes", type=int, default=0, help="diodes that the revised netlist adds")
    parser.add_argument("--status", type=int, help="the exit code of the run; needed but for diodes")
    parser.add_argument("--point", help="the compare point that a bad netlist must break")
    arguments = parser.parse_args()
    if arguments.kind == "diodes":
        diodes(arguments.report, arguments.revised)
        return
    if arguments.status is None:
        fail(f"{arguments.kind} needs --status")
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
            proof(report, arguments.gold_diodes, arguments.new_diodes)
        else:
            difference(report, arguments.point)
    except (KeyError, TypeError, ValueError) as error:
        fail(f"the report {arguments.report} has no field {error}")


if __name__ == "__main__":
    main()
