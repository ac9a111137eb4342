#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import model as capture_model  # noqa: E402

KIT = "ihp-sg13g2/libs.ref"
LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
]

# The SCAN_MODE load of the TAP (doc/test.rst, Entering scan mode): trst_n low
# with tms high, release, Run-Test/Idle, IR scan of 1000 (LSB first), then tms
# low from there on.
def scan_mode_sequence():
    steps = [{"trst_n": 0, "tms": 1, "tdi": None}]
    steps.append({"trst_n": 1, "tms": 1, "tdi": None})          # Test-Logic-Reset
    steps.append({"trst_n": 1, "tms": 0, "tdi": None})          # Run-Test/Idle
    for tms in (1, 1, 0, 0):                                    # to Shift-IR
        steps.append({"trst_n": 1, "tms": tms, "tdi": None})
    for tms, tdi in zip((0, 0, 0, 1), (0, 0, 0, 1)):            # 1000, LSB first
        steps.append({"trst_n": 1, "tms": tms, "tdi": tdi})
    for tms in (1, 0):                                          # Update-IR, Run-Test/Idle
        steps.append({"trst_n": 1, "tms": tms, "tdi": None})
    for _ in range(4):                                          # hold tms low
        steps.append({"trst_n": 1, "tms": 0, "tdi": None})
    return steps


LEVELS = {
    "lane": {
        "netlists": ["build/lane/final.v"],
        "top": "trk_lane",
        "clocks": ["clk"],
        "holds": {"rst_n": 1, "test_mode": 1},
    },
    "top": {
        "netlists": ["build/top/final.v", "build/lane/final.v"],
        "top": "trk_top",
        "clocks": ["clk", "ring_clk", "tck"],
        "holds": {"rst_n": 1, "ring_rst_n": 1, "trst_n": 1, "tms": 0},
        "tap": True,
    },
}

CLASS_TEXT = {
    "DT": "detected by a capture pattern",
    "DI": "detected by the chain test (shift) only",
    "UT": "untestable: redundant or tied, with no test constraint",
    "AU": "untestable under the test constraints (capture model)",
    "AB": "aborted by the SAT bound",
    "UD": "undetected, not tried",
    "ND": "not detectable in a zero-delay model (latch enable stuck open)",
    "UU": "pin that no function of its cell reads",
    "UC": "claimed detected, not confirmed by re-simulation",
}


class CheckFailure(Exception):
    pass


def build_binary(binary):
    source = os.path.join(HERE, "faultsim.cpp")
    os.makedirs(os.path.dirname(binary), exist_ok=True)
    if not os.path.exists(binary) or os.path.getmtime(binary) < os.path.getmtime(source):
        command = ["g++", "-O2", "-std=c++17", "-pthread", "-Wall", "-o", binary, source]
        print("atpg: " + " ".join(command))
        subprocess.run(command, check=True)
    return binary


def module_of(path):
    """Group key of a cell: lane instance plus the first two levels of its hierarchical name."""
    scope, _, local = path.rpartition("/")
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", local)
    if len(parts) <= 1:
        if re.match(r"(hold|clkbuf|clkload|input|output|fanout|rebuffer|split|place|max_length|wire|net|ANTENNA)", local):
            group = "(flow-inserted buffers)"
        else:
            group = "(glue logic)"
    else:
        group = ".".join(parts[:min(2, len(parts) - 1)])
    return (scope + "/" if scope else "") + group


def reason_of(klass, capture, relaxed, sink_label):
    if klass == "UT":
        return "redundant or tied (untestable even without test constraints)"
    if klass == "AB":
        return "SAT gave up"
    if klass == "ND":
        return "latch enable stuck open: a hold race, invisible at zero delay"
    if klass == "UU":
        return "unused pin"
    if klass == "AU":
        if capture == "structural":
            if sink_label.startswith("macro input"):
                return "reaches only SRAM inputs (not observed in capture)"
            if sink_label.startswith("capture") and "u_tap" in sink_label:
                return "reaches only TAP controller flip-flops (off the chains)"
            if sink_label.startswith("capture"):
                return "reaches only flip-flops that capture across clocks (masked)"
            if sink_label.startswith("output"):
                return "reaches only scan_out (the chain path)"
            return "held at the stuck value in capture (reset, test_mode or scan_en net)"
        return "blocked by test_mode, scan_en, reset or SRAM X values in capture"
    return CLASS_TEXT.get(klass, klass)


def planned_lengths(paths, chains):
    """Chain lengths planned by the stitch reports: the lane's alone, or the
    top's with the lane's (each lane gives three chains of its own and the
    segment at the head of the top chain 12 + i)."""
    reports = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing stitch report {path}")
        level, lengths = None, {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["level"]:
                    level = fields[1]
                elif fields and fields[0].isdigit() and len(fields) > 1:
                    lengths[int(fields[0])] = int(fields[1])
        reports[level] = lengths
    lane = reports.get("lane")
    if lane is None:
        raise CheckFailure("no stitch report of the lane")
    if "top" not in reports:
        return [lane[chain] for chain in sorted(lane)]
    lane_chains = sorted(lane)
    own, segment = lane_chains[:-1], lane[lane_chains[-1]]
    lanes = (chains - len(reports["top"])) // len(own)
    planned = [lane[chain] for _ in range(lanes) for chain in own]
    planned += [segment + reports["top"][chain] for chain in sorted(reports["top"])]
    return planned


def run(arguments):
    started = time.time()
    level = LEVELS.get(arguments.level, {}) if arguments.level else {}
    netlists = arguments.netlist or [os.path.join(ROOT, path) for path in level.get("netlists", [])]
    top = arguments.top or level.get("top")
    if not netlists or not top:
        raise CheckFailure("give --level or --netlist and --top")
    clocks = arguments.clock or level.get("clocks", ["clk"])
    holds = dict(level.get("holds", {}))
    for text in arguments.hold or []:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise CheckFailure(f"--hold {text}: the value must be 0 or 1")
        holds[name] = int(value)
    tap = level.get("tap", False) or arguments.tap
    liberty = arguments.liberty
    if not liberty:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise CheckFailure("PDK_ROOT is not set and no --liberty is given")
        liberty = [os.path.join(root, KIT, path) for path in LIBERTY]
    name = arguments.name or arguments.level or top
    out_dir = arguments.out or os.path.join(ROOT, "build", "atpg", name)
    os.makedirs(out_dir, exist_ok=True)

    model = capture_model.build(netlists, top, liberty, clocks, holds, arguments.scan_enable,
                                tap_sequence=scan_mode_sequence() if tap else None)
    if model.tap_values:
        values = Counter(model.tap_values.values())
        print(f"atpg: flip-flops off the chains after the SCAN_MODE load: {dict(values)}")
    if model.masked:
        print(f"atpg: {len(model.masked)} scan flip-flops capture from another clock and are not observed")
    with open(os.path.join(out_dir, "masked.txt"), "w") as handle:
        handle.write("# scan flip-flops not observed in capture: their inputs come from flip-flops of another clock\n")
        handle.write("".join(f"{name}\n" for name in model.masked))
    if model.unchained:
        raise CheckFailure(f"{len(model.unchained)} scan flip-flops are on no chain, first {model.unchained[0]}")
    traced = [len(entry["elements"]) for entry in model.chains]
    print("atpg: chain lengths " + " ".join(map(str, traced)))
    if arguments.chains_report:
        planned = planned_lengths(arguments.chains_report, len(traced))
        if planned != traced:
            raise CheckFailure(f"the traced chain lengths {traced} differ from the stitch reports' {planned}")
    model_path = os.path.join(out_dir, "model.txt")
    capture_model.write(model, model_path)
    binary = build_binary(arguments.binary)
    command = [binary, model_path, out_dir, "--threads", str(arguments.threads), "--seed", str(arguments.seed),
               "--conflicts", str(arguments.conflicts), "--random-blocks", str(arguments.random_blocks)]
    if arguments.tamper:
        command += ["--tamper", "1"]
    print("atpg: " + " ".join(command))
    result = subprocess.run(command)
    if result.returncode != 0:
        raise CheckFailure(f"the fault simulator stopped with code {result.returncode}")

    # Results
    summary = {}
    with open(os.path.join(out_dir, "summary.txt")) as handle:
        for line in handle:
            key, value = line.split()
            summary[key] = float(value) if "." in value else int(value)
    rows = []
    with open(os.path.join(out_dir, "faults.out")) as handle:
        for line in handle:
            index, klass, pattern, capture, relaxed, reached = line.split()
            rows.append((klass, int(pattern), capture, relaxed, int(reached)))
    if len(rows) != len(model.faults):
        raise CheckFailure(f"{len(rows)} fault results for {len(model.faults)} faults")
    sink_label = {}
    for net, capture, shift, relaxed, label in model.sinks:
        sink_label.setdefault(net, label)

    problems = []
    counts = Counter(row[0] for row in rows)
    # Every class must be one that the accounting knows, and each must follow from its SAT results.
    aborted_calls = 0
    for (klass, pattern, capture, relaxed, reached), fault in zip(rows, model.faults):
        if klass not in CLASS_TEXT:
            problems.append(f"fault {fault[0]} has the unknown class {klass}")
        if capture == "aborted":
            aborted_calls += 1
            if klass != "AB":
                problems.append(f"fault {fault[0]} stuck-at {fault[1]}: an aborted SAT call counted as {klass}")
        if klass == "AB" and capture != "aborted":
            problems.append(f"fault {fault[0]}: aborted without an aborted SAT call")
        if klass == "DT" and pattern < 0:
            problems.append(f"fault {fault[0]}: detected without a pattern")
        if klass == "UT" and not (capture in ("unsat", "structural") and relaxed == "unsat"):
            problems.append(f"fault {fault[0]}: untestable without a proof ({capture}, {relaxed})")
        if klass == "UD":
            problems.append(f"fault {fault[0]} stuck-at {fault[1]} was never classified")
    if counts.get("UC"):
        problems.append(f"{counts['UC']} detected faults are not confirmed by re-simulation of the patterns")
    if summary.get("verify_mismatch"):
        problems.append(f"{summary['verify_mismatch']} expected values in the pattern file differ from re-simulation")
    if aborted_calls != summary.get("sat_aborted"):
        problems.append(f"{summary.get('sat_aborted')} SAT calls aborted but {aborted_calls} faults carry the mark")

    total = len(rows)
    detected = counts["DT"] + counts["DI"]
    untestable = counts["UT"] + counts["UU"]
    fault_coverage = 100.0 * detected / total if total else 0.0
    test_coverage = 100.0 * detected / (total - untestable) if total - untestable else 0.0
    capture_only = 100.0 * counts["DT"] / (total - untestable) if total - untestable else 0.0
    all_untestable = untestable + counts["AU"]
    model_coverage = 100.0 * detected / (total - all_untestable) if total - all_untestable else 0.0

    # Pattern map: the element names of each chain
    with open(os.path.join(out_dir, "patterns.map"), "w") as handle:
        handle.write(f"# {top}: chains in scan_in order; per chain, its elements from scan_in to scan_out\n")
        for chain, entry in enumerate(model.chains):
            handle.write(f"chain {chain} {entry['in']} -> {entry['out']} length {len(entry['elements'])}"
                         f" inverting {entry['parity']}\n")
            for position, (element, source, sink, parity) in enumerate(entry["elements"]):
                handle.write(f"  {chain} {position} {model.instance_names[element]}"
                             f"{' inverted' if parity else ''}\n")
        handle.write("inputs " + " ".join(bit for bit, source in model.pi_sources) + "\n")
        handle.write("outputs " + " ".join(bit for bit, sink in model.po_sinks) + "\n")
        held = [f"{label.split()[-1]}={capture}" for net, capture, shift, relaxed, label in model.sources
                if label.startswith(("held ", "scan enable", "clock"))]
        handle.write("held during capture " + " ".join(held) + " (clocks pulse once)\n")

    # Undetected groups
    groups = defaultdict(Counter)
    for (klass, pattern, capture, relaxed, reached), fault in zip(rows, model.faults):
        if klass in ("DT", "DI"):
            continue
        cell_path = model.instance_names[fault[5]]
        label = sink_label.get(reached, "")
        reason = reason_of(klass, capture, relaxed, label)
        group = module_of(cell_path)
        if group.endswith(")") and label:
            # Unnamed glue and flow buffers go with the module whose input they feed.
            target = label.split()[-1]
            if label.startswith("macro input"):
                target = target.rpartition("/")[0]
            group = module_of(target + ".pin" if label.startswith("macro input") else target)
            group += " (feeding logic)"
        groups[group][f"{klass}: {reason}"] += 1
    ranked = sorted(groups.items(), key=lambda item: -sum(item[1].values()))
    with open(os.path.join(out_dir, "faults.txt"), "w") as handle:
        handle.write("# every fault: pin, stuck-at value, class, pattern number (DT) or -1\n")
        for (klass, pattern, capture, relaxed, reached), fault in zip(rows, model.faults):
            handle.write(f"{fault[0]} sa{fault[1]} {klass} {pattern}\n")
    with open(os.path.join(out_dir, "undetected_faults.txt"), "w") as handle:
        handle.write("# every fault not detected: class, pin, stuck-at value, capture SAT, relaxed SAT, "
                     "first point reached that only the relaxed view observes\n")
        for (klass, pattern, capture, relaxed, reached), fault in zip(rows, model.faults):
            if klass not in ("DT", "DI"):
                handle.write(f"{klass} {fault[0]} sa{fault[1]} {capture} {relaxed} "
                             f"{sink_label.get(reached, '-').replace(' ', ':')}\n")
    with open(os.path.join(out_dir, "undetected.txt"), "w") as handle:
        handle.write(f"# {top}: faults not detected (by capture patterns or the chain test), by module\n")
        for module, reasons in ranked:
            handle.write(f"{sum(reasons.values()):8d}  {module}\n")
            for reason, count in reasons.most_common():
                handle.write(f"{count:14d}  {reason}\n")

    lines = [
        f"level {name}: {top} from {', '.join(os.path.relpath(path, ROOT) for path in netlists)}",
        f"fault list: stuck-at 0 and 1 on every pin of every cell with logic, uncollapsed; "
        f"cells without logic left out: {dict(model.excluded) or 'none'}; SRAM macro pins not in the list",
        f"model: {len(model.instance_names)} cells, {sum(1 for f in model.flops if f[3])} scan flip-flops, "
        f"{len(model.flops) - sum(1 for f in model.flops if f[3])} off the chains, {len(model.latches)} latches, "
        f"{model.sram_outputs} SRAM output bits X, {len(model.masked)} flip-flops masked (cross-clock capture), "
        f"{len(model.chains)} chains",
        f"{'faults':<44}{total:>10}",
    ]
    for klass in ("DT", "DI", "UT", "UU", "AU", "AB", "ND", "UC", "UD"):
        lines.append(f"  {klass} {CLASS_TEXT[klass]:<41}{counts.get(klass, 0):>10}")
    lines += [
        f"{'detected (DT + DI)':<44}{detected:>10}",
        f"{'proven untestable (UT + UU)':<44}{untestable:>10}",
        f"{'aborted':<44}{counts.get('AB', 0):>10}",
        f"{'undetected (AU + AB + ND + UC + UD)':<44}"
        f"{total - detected - untestable:>10}",
        f"fault coverage  detected / total                    {fault_coverage:8.2f}%",
        f"test coverage   detected / (total - untestable)     {test_coverage:8.2f}%",
        f"  capture patterns alone (DT)                       {capture_only:8.2f}%",
        f"  with AU also left out of the denominator          {model_coverage:8.2f}%",
        f"patterns {summary['patterns']} ({summary['patterns_random']} random, {summary['patterns_sat']} from SAT); "
        f"SAT calls {summary['sat_calls']}: {summary['sat_found']} tests, {summary['sat_unsat']} unsatisfiable, "
        f"{summary['sat_aborted']} aborted at {summary['conflicts']} conflicts; "
        f"{summary['structural']} decided without SAT",
        f"time {time.time() - started:.0f} s (simulator {summary['time_total']:.0f} s, {summary['threads']} threads)",
    ]
    if model.tap_values:
        lines.append("TAP flip-flops off the chains, stored bit (the ..._N1... ones, which reset to 1, "
                     "store the inverse): " + ", ".join(
            f"{path.split('/')[-1]}={value}" for path, value in sorted(model.tap_values.items())))
    # Summary: faults that count against the coverage (not UT/UU), the lanes taken together
    counted = defaultdict(Counter)
    for module, reasons in groups.items():
        key = re.sub(r"^u_lane\d+/", "u_lane*/", module)
        for reason, count in reasons.items():
            if not reason.startswith(("UT", "UU")):
                counted[key][reason] += count
    lines.append("largest groups of undetected faults (AU, AB, ND; lanes together; UT in undetected.txt):")
    for module, reasons in sorted(counted.items(), key=lambda item: -sum(item[1].values()))[:12]:
        top_reason, count = reasons.most_common(1)[0]
        lines.append(f"  {sum(reasons.values()):7d}  {module}  ({count} {top_reason})")
    report = "\n".join(lines)
    with open(os.path.join(out_dir, "report.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    if test_coverage < arguments.threshold:
        problems.append(f"test coverage {test_coverage:.2f}% is below the threshold {arguments.threshold}%")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Stuck-at coverage of the full-scan capture mode.")
    parser.add_argument("--level", choices=sorted(LEVELS), help="a level of the design with its given netlists")
    parser.add_argument("--netlist", action="append", help="netlist file (repeat for several)")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--liberty", action="append", help="Liberty files (the kit's by default)")
    parser.add_argument("--clock", action="append", help="clock input, pulsed once in capture")
    parser.add_argument("--hold", action="append", help="input held at a value in test mode, as name=0|1")
    parser.add_argument("--scan-enable", default="scan_en", help="the scan enable input (0 in capture)")
    parser.add_argument("--tap", action="store_true", help="load SCAN_MODE into the flip-flops off the chains")
    parser.add_argument("--threshold", type=float, required=True, help="lowest passing test coverage in percent")
    parser.add_argument("--out", help="output folder (build/atpg/<level> by default)")
    parser.add_argument("--name", help="name of the run")
    parser.add_argument("--binary", default=os.path.join(ROOT, "build", "atpg", "faultsim"),
                        help="the simulator, compiled from faultsim.cpp here when missing or older")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=20000, help="SAT conflict bound per fault")
    parser.add_argument("--random-blocks", type=int, default=256, help="at most this many 64-pattern random blocks")
    parser.add_argument("--chains-report", action="append",
                        help="stitch report whose chain lengths the traced chains must have (lane, and top)")
    parser.add_argument("--tamper", action="store_true",
                        help="write the pattern file with inverted load bits (failure case of the re-simulation)")
    parser.add_argument("--expect-fail", help="pass only if the check fails with a message containing this text")
    arguments = parser.parse_args()
    try:
        problems = run(arguments)
    except (CheckFailure, capture_model.ModelError, check_scan_error(), OSError, subprocess.CalledProcessError,
            IndexError, KeyError, ValueError) as error:
        problems = [f"the check could not run: {error}"]
    for problem in problems:
        print(f"ATPG FAIL: {problem}")
    if arguments.expect_fail is not None:
        seen = bool(problems) and any(arguments.expect_fail in problem for problem in problems)
        print(f"ATPG expected failure '{arguments.expect_fail}': {'seen' if seen else 'NOT seen'}")
        return 0 if seen else 1
    print("ATPG check: " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


def check_scan_error():
    return capture_model.check_scan.CheckError


if __name__ == "__main__":
    sys.exit(main())
