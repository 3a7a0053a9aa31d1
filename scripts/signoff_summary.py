#!/usr/bin/env python3
"""One line a sign-off item, with its verdict and main figure, from the logs of make signoff."""

import argparse
import json
import os
import re
import sys

STEPS = ("slice-layout", "top-layout", "eco1-layout", "signoff-slice", "signoff-top", "signoff-eco1",
         "flat", "flat-eco1", "four-state", "four-state-eco1", "scan-shift", "scan-shift-eco1",
         "layout-slice", "layout-top", "layout-eco1", "ir-slice", "ir-top", "ir-eco1", "access", "equivalence-top",
         "grade-slice-layout", "grade-top-layout", "signoff-slice-1200", "signoff-top-1200", "flat-1200",
         "four-state-1200", "scan-shift-1200", "layout-slice-1200", "layout-top-1200", "ir-slice-1200", "ir-top-1200",
         "equivalence-top-1200")
FLAT_SESSIONS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
SCAN_CHAINS = {"slice": 4, "top": 35}


class ReadError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def exit_status(logs, step):
    text = read_text(os.path.join(logs, f"{step}.status")).strip()
    if not re.fullmatch(r"\d+", text):
        raise ReadError(f"{step}.status holds '{text}', not an exit status")
    return int(text)


def figure(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ReadError(f"no {what}")
    return match


def passed_check(text):
    return re.search(r"^CHECK PASS\b", text, re.M) is not None


def layout(step, log, gds):
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        raise ReadError(f"{gds} is missing or empty")
    return True, f"{os.path.basename(gds)} {os.path.getsize(gds) / 1e6:.1f} MB"


def drop_of(item):
    match = re.fullmatch(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                         item.get("text", ""))
    if not match:
        raise ReadError(f"ir item {item.get('name')} reads '{item.get('text')}'")
    percent, limit, millivolts, instance, x, y = match.groups()
    return f"{float(percent):.2f}% {float(millivolts):.2f} mV at {instance} ({x}, {y})"


def signoff(step, log, source):
    folder, name = source
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReadError(f"{path} is not JSON: {error}")
    if report.get("name") != name:
        raise ReadError(f"{path} is the report of {report.get('name')}, not {name}")
    verdict = report.get("verdict")
    last = [line for line in log.splitlines() if line.startswith("SIGNOFF ")]
    if not last:
        raise ReadError("the run printed no verdict")
    if not re.match(rf"SIGNOFF {re.escape(str(verdict))} {re.escape(name)}[: ]", last[-1]):
        raise ReadError(f"the run ended '{last[-1]}', but {path} holds {verdict} of {name},"
                        " so the report is not this run's")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise ReadError(f"{path} lists no checks")
    statuses = [check.get("status") for check in checks.values()]
    figures = report.get("figures", {})
    for name in ("setup_slack_ns", "hold_slack_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReadError(f"{path} has no figure {name}")
    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    drops = []
    for rail in ("VDD", "VSS"):
        if f"drop/{rail}" not in items:
            raise ReadError(f"{path} has no ir item drop/{rail}")
        drops.append(f"{rail} {drop_of(items[f'drop/{rail}'])}")
    text = (f"SIGNOFF {verdict}, {statuses.count('pass')} of {len(statuses)} checks passed"
            f" ({statuses.count('n/a')} n/a), setup {1000.0 * figures['setup_slack_ns']:+.1f} ps,"
            f" hold {1000.0 * figures['hold_slack_ns']:+.1f} ps, " + ", ".join(drops))
    return verdict == "PASS", text


def flat(step, log, _):
    parts = []
    ok = True
    for session in FLAT_SESSIONS:
        setup = float(figure(log, rf"^FIGURE flat_{session}_setup_wns_ns (\S+)$", f"setup of {session}").group(1))
        hold = float(figure(log, rf"^FIGURE flat_{session}_hold_wns_ns (\S+)$", f"hold of {session}").group(1))
        ok &= re.search(rf"^CHECK PASS flat timing {session}$", log, re.M) is not None
        parts.append(f"{session} {1000.0 * setup:+.1f}/{1000.0 * hold:+.1f} ps")
    low = float(figure(log, r"^FIGURE clock_clk_all_insertion_min_ns (\S+)$", "least insertion").group(1))
    high = float(figure(log, r"^FIGURE clock_clk_all_insertion_max_ns (\S+)$", "largest insertion").group(1))
    skew = float(figure(log, r"^FIGURE clock_clk_all_skew_ns (\S+)$", "skew across the hierarchy").group(1))
    slices = [float(value) for value in re.findall(r"^FIGURE clock_clk_u_slice\d+_skew_ns (\S+)$", log, re.M)]
    if len(slices) != 8:
        raise ReadError(f"skew of {len(slices)} slices, not 8")
    ok &= re.search(r"^CHECK PASS clock insertion and skew", log, re.M) is not None
    parts.append(f"insertion {1000.0 * low:.0f} to {1000.0 * high:.0f} ps, skew {1000.0 * skew:.1f} ps"
                 f" across, {1000.0 * max(slices):.1f} ps in a slice")
    return ok, "setup/hold " + ", ".join(parts)


def four_state(step, log, _):
    ok = re.search(r"^BENCH PASS$", log, re.M) is not None
    if not ok and not re.search(r"^BENCH FAIL|unknown", log, re.M):
        raise ReadError("neither BENCH PASS nor a failure")
    return ok, "no control output unknown after reset" if ok else "a control output is unknown after reset"


def equivalence(step, log, _):
    verdicts = re.findall(r"^EQUIVALENCE (PASS|FAIL)$", log, re.M)
    if len(verdicts) != 1:
        raise ReadError(f"{len(verdicts)} equivalence verdicts, not 1")
    ok = verdicts[0] == "PASS"
    return ok, "synthesized top equal to the RTL at every output and slice pin" if ok else "not proved equal"


def scan_shift(step, log, _):
    runs = re.split(r"^SCAN (?:PASS|FAIL)$", log, flags=re.M)
    verdicts = re.findall(r"^SCAN (PASS|FAIL)$", log, re.M)
    if len(verdicts) != 2:
        raise ReadError(f"{len(verdicts)} scan verdicts, not 2")
    parts = []
    for level, run, verdict in zip(("slice", "top"), runs, verdicts):
        chains = re.findall(r"^chain\s+\d+\s.*\s(PASS|FAIL)$", run, re.M)
        if len(chains) != SCAN_CHAINS[level]:
            raise ReadError(f"{len(chains)} chains of the {level}, not {SCAN_CHAINS[level]}")
        parts.append(f"{level} {chains.count('PASS')} of {len(chains)} chains shift")
    return verdicts == ["PASS", "PASS"], ", ".join(parts)


def layout_check(step, log, _):
    slvt = float(figure(log, r"^slvt_share_pct (\S+)", "SLVT share").group(1))
    parts = [f"SLVT {slvt:.2f}%"]
    if step in ("layout-slice", "layout-slice-1200"):
        utilisation = float(figure(log, r"^utilisation_pct (\S+)", "utilisation").group(1))
        parts.append(f"utilisation {utilisation:.2f}%")
    else:
        channels = [float(value) for value in re.findall(r"^channel_um \S+ \S+ (\S+)", log, re.M)]
        if not channels:
            raise ReadError("no channel width")
        chip = float(figure(log, r"^chip_slvt_share_pct (\S+)", "SLVT share of the chip").group(1))
        parts += [f"widest channel {max(channels):.2f} um", f"chip SLVT {chip:.2f}%"]
    return passed_check(log), ", ".join(parts)


def ir_check(step, log, _):
    parts = []
    for rail in ("VDD", "VSS"):
        match = figure(log, rf"^{rail}_worst_drop ([0-9.]+) mV ([0-9.]+) % at \(([^)]*)\) on (\S+), (\S+) ",
                       f"worst drop on {rail}")
        millivolts, percent, place, layer, instance = match.groups()
        parts.append(f"{rail} {float(percent):.2f}% {float(millivolts):.2f} mV at {instance} ({place}) on {layer}")
    return passed_check(log), ", ".join(parts)


def access(step, log, _):
    rates = [int(value) for value in re.findall(r"^(?:top|burst) \S+ .* (\d+)% of the [0-9.]+ the ports allow", log, re.M)]
    if not rates:
        raise ReadError("no access rate")
    return passed_check(log), f"{len(rates)} macro rates, {min(rates)}% to {max(rates)}% of what the ports allow"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder with STEP.log and STEP.status of each step")
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--eco1-signoff", required=True)
    parser.add_argument("--slice1200-signoff", required=True)
    parser.add_argument("--top1200-signoff", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--eco1-gds", required=True)
    parser.add_argument("--slice1200-gds", required=True)
    parser.add_argument("--top1200-gds", required=True)
    parser.add_argument("--out", help="summary file")
    parser.add_argument("--expect-failure", choices=("figures", "read"),
                        help="exit 0 only when an item failed, or when a report or figure could not be read")
    parser.add_argument("--expect-item", choices=STEPS,
                        help="with --expect-failure, the one item that must fail")
    arguments = parser.parse_args()
    if arguments.expect_item and not arguments.expect_failure:
        parser.error("--expect-item needs --expect-failure")

    readers = {
        "slice-layout": (layout, arguments.slice_gds), "top-layout": (layout, arguments.top_gds),
        "eco1-layout": (layout, arguments.eco1_gds),
        "signoff-slice": (signoff, (arguments.slice_signoff, "rdh_slice")),
        "signoff-top": (signoff, (arguments.top_signoff, "rdh_top")),
        "signoff-eco1": (signoff, (arguments.eco1_signoff, "rdh_top-eco1")),
        "flat": (flat, None), "flat-eco1": (flat, None),
        "four-state": (four_state, None), "four-state-eco1": (four_state, None),
        "scan-shift": (scan_shift, None), "scan-shift-eco1": (scan_shift, None),
        "layout-slice": (layout_check, None), "layout-top": (layout_check, None),
        "layout-eco1": (layout_check, None),
        "ir-slice": (ir_check, None), "ir-top": (ir_check, None), "ir-eco1": (ir_check, None),
        "access": (access, None), "equivalence-top": (equivalence, None),
        "grade-slice-layout": (layout, arguments.slice1200_gds), "grade-top-layout": (layout, arguments.top1200_gds),
        "signoff-slice-1200": (signoff, (arguments.slice1200_signoff, "rdh_slice-1200")),
        "signoff-top-1200": (signoff, (arguments.top1200_signoff, "rdh_top-1200")),
        "flat-1200": (flat, None), "four-state-1200": (four_state, None), "scan-shift-1200": (scan_shift, None),
        "layout-slice-1200": (layout_check, None), "layout-top-1200": (layout_check, None),
        "ir-slice-1200": (ir_check, None), "ir-top-1200": (ir_check, None),
        "equivalence-top-1200": (equivalence, None),
    }
    width = max(len(step) for step in STEPS)
    lines = []
    failed = []
    unread = []
    for step in STEPS:
        reader, source = readers[step]
        try:
            status = exit_status(arguments.logs, step)
            log = read_text(os.path.join(arguments.logs, f"{step}.log"))
            ok, text = reader(step, log, source)
            verdict = "pass" if ok and status == 0 else "FAIL"
            if status != 0:
                text += f" (exit {status})"
        except (ReadError, OSError, ValueError) as error:
            verdict, text = "FAIL", f"cannot read: {error}"
            unread.append(step)
        if verdict != "pass":
            failed.append(step)
        lines.append(f"{step:{width}s} {verdict:5s} {text}")
    lines.append(f"items: {len(STEPS) - len(failed)} of {len(STEPS)} passed")
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if arguments.expect_failure == "read":
        ok = bool(unread)
    elif arguments.expect_failure == "figures":
        ok = bool(failed) and not unread
    else:
        return 1 if failed else 0
    if arguments.expect_item:
        ok &= failed == [arguments.expect_item]
    place = f" at {arguments.expect_item} alone" if arguments.expect_item else ""
    print(f"CHECK {'PASS' if ok else 'FAIL'}: expected a failure to {arguments.expect_failure}{place}, "
          f"got {', '.join(failed) or 'none'} failed and {', '.join(unread) or 'none'} unread")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
