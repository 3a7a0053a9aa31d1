#!/usr/bin/env python3
"""Access rate of every SRAM in the workload run, against what the ports allow."""

import argparse
import math
import os
import re
import sys

SLICES = 8
BANKS = 2
SLICE_BINS = 64
ROW_BEATS = 1024
FRAME_GAP_CYCLES = 2
PERIOD_NS = 1.0

# a slab bank serves only frames of its parity, so it is idle every other frame
# whatever the traffic. In its own frame it takes one write per range bin and
# at most one read per bin, because peaks arrive in ascending range and the
# decoder keeps the last three rows. Reading every row takes at least 22 peaks
# in each slice, so a frame lasts at least 1,024 + 2 + 8 * 22 cycles.
PEAKS_TO_READ_ALL_ROWS = math.ceil(SLICE_BINS / 3)
SLAB_FRAME_CEILING = 2 * SLICE_BINS
SLAB_TOP_CEILING_PCT = 100.0 * SLAB_FRAME_CEILING / (2 * (ROW_BEATS + FRAME_GAP_CYCLES + SLICES * PEAKS_TO_READ_ALL_ROWS))

# one access a cycle on a single-port macro
PORT_CEILING_PCT = 100.0

# the burst phase runs slice 0 at one peak a cycle, and each peak writes one
# record, so the written list bank is busy in every cycle of the window
BURST_WRITE_FLOOR_PCT = 99.0

# figures are printed to 0.1
ROUNDING_PCT = 0.05


class ReadError(Exception):
    pass


def instance_of(slice_index, kind, bank):
    unit = "u_slab.u_slab_ram" if kind == "slab" else "u_list.u_list_ram"
    return f"u_slice{slice_index}/{unit}{bank}.u_macro"


def read_log(path):
    access = {}
    figures = {}
    verdict_line = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("- "):
                continue
            if line.strip():
                verdict_line = line.strip()
            words = line.split()
            if not words or words[0] not in ("ACCESS", "FIGURE"):
                continue
            if len(words) != 3 or not re.fullmatch(r"-?\d+(\.\d+)?", words[2]):
                raise ReadError(f"{path}:{number}: cannot read '{line}'")
            table = access if words[0] == "ACCESS" else figures
            if words[1] in table:
                raise ReadError(f"{path}:{number}: {words[1]} is given twice")
            table[words[1]] = float(words[2])
    if verdict_line != "BENCH PASS":
        raise ReadError(f"{path} does not end in BENCH PASS, so its figures are not used")
    return access, figures


def window_cycles(figures, phase):
    names = (f"{phase}_virus_start_ns", f"{phase}_virus_end_ns")
    for name in names:
        if name not in figures:
            raise ReadError(f"FIGURE {name} is missing")
    cycles = (figures[names[1]] - figures[names[0]]) / PERIOD_NS + 1
    if cycles < 2:
        raise ReadError(f"the {phase} window is {cycles:.0f} cycles")
    return cycles


def expected_rates(top_cycles, burst_cycles):
    """Log name, instance, window, floor and ceiling of every figure the run must give."""
    rows = []
    for k in range(SLICES):
        for bank in range(BANKS):
            rows.append((f"slice{k}_slab_bank{bank}", instance_of(k, "slab", bank), "top", top_cycles,
                         0.0, SLAB_TOP_CEILING_PCT))
            rows.append((f"slice{k}_list_bank{bank}", instance_of(k, "list", bank), "top", top_cycles,
                         0.0, PORT_CEILING_PCT))
    for bank in range(BANKS):
        rows.append((f"slice_virus_slice0_slab_bank{bank}", instance_of(0, "slab", bank), "burst", burst_cycles,
                     0.0, 100.0 * SLICE_BINS / burst_cycles))
        rows.append((f"slice_virus_slice0_list_bank{bank}", instance_of(0, "list", bank), "burst", burst_cycles,
                     0.0, PORT_CEILING_PCT))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the bench's workload run")
    parser.add_argument("--expect-failure", choices=("figures", "read"),
                        help="exit 0 only when every figure misses, or when the log cannot be read")
    arguments = parser.parse_args()

    failed = []
    passed = []
    try:
        if not os.path.isfile(arguments.log):
            raise ReadError(f"{arguments.log} is missing")
        access, figures = read_log(arguments.log)
        top_cycles = window_cycles(figures, "top")
        burst_cycles = window_cycles(figures, "slice")
        rows = expected_rates(top_cycles, burst_cycles)
        known = {row[0] for row in rows}
        missing = sorted(known - set(access))
        if missing:
            raise ReadError(f"{len(missing)} ACCESS figures are missing, such as {missing[0]}")
        unknown = sorted(set(access) - known)
        if unknown:
            raise ReadError(f"ACCESS {unknown[0]} names no macro of the design")
    except (ReadError, OSError) as error:
        reason = f"cannot read the workload log: {error}"
        if arguments.expect_failure == "read":
            print(f"CHECK PASS: the bad input was rejected ({reason})")
            return 0
        print(f"CHECK FAIL: {reason}")
        return 1

    print(f"top_window_cycles {top_cycles:.0f}")
    print(f"burst_window_cycles {burst_cycles:.0f}")
    print(f"slab_top_ceiling_pct {SLAB_TOP_CEILING_PCT:.2f}")

    # the log does not say which list bank the burst writes; it is the busier one
    burst_banks = [access[f"slice_virus_slice0_list_bank{bank}"] for bank in range(BANKS)]
    burst_parity = burst_banks.index(max(burst_banks))
    for name, instance, phase, cycles, floor, ceiling in rows:
        if name == f"slice_virus_slice0_list_bank{burst_parity}":
            floor = BURST_WRITE_FLOOR_PCT
        rate = access[name]
        count = round(rate / 100.0 * cycles)
        ok = floor - ROUNDING_PCT <= rate <= ceiling + ROUNDING_PCT
        reach = 100.0 * rate / ceiling if ceiling > 0 else 0.0
        print(f"{phase} {instance} {rate / 100.0:.3f} per cycle, about {count} accesses in {cycles:.0f} cycles, "
              f"{reach:.0f}% of the {ceiling / 100.0:.3f} the ports allow"
              + (f", at least {floor / 100.0:.2f}" if floor > 0 else "") + f" {'pass' if ok else 'FAIL'}")
        (passed if ok else failed).append(f"{phase} {instance}")

    if arguments.expect_failure == "read":
        print("CHECK FAIL: the bad input was read without complaint")
        return 1
    if arguments.expect_failure == "figures":
        if passed or not failed:
            print(f"CHECK FAIL: the bad input passed {len(passed)} figures, such as {passed[0] if passed else 'all'}")
            return 1
        print(f"CHECK PASS: the bad input missed all {len(failed)} targets")
        return 0
    if failed:
        print(f"CHECK FAIL: {len(failed)} rates outside what the ports allow, first {failed[0]}")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
