#!/usr/bin/env python3
"""Worst static drop on each supply rail, from the sign-off run's voltage maps."""

import argparse
import csv
import glob
import math
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# a node beyond its rail means the map was made at another supply than the
# corner's, and every drop read against the corner would be wrong
BEYOND_RAIL_MV = 0.5


class ReadError(Exception):
    pass


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        limit = float(limits["limits"]["ir_drop_pct"])
        corner = str(limits["power"]["corner"])
    except KeyError as error:
        raise ReadError(f"{path} gives no {error.args[0]} for ir_drop_pct or power.corner")
    return limit, corner


def supply_of(corner):
    """Nominal voltage of the corner's standard-cell Liberty."""
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib")
    found = sorted(glob.glob(pattern))
    if not found:
        raise ReadError(f"no Liberty of corner {corner} ({pattern})")
    with open(found[0]) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1)), found[0]
    raise ReadError(f"{found[0]} gives no nom_voltage")


def rows_of(path, header):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            raise ReadError(f"{path} does not start with the header {','.join(header)}")
        count = 0
        for row in reader:
            if len(row) != len(header):
                raise ReadError(f"{path}:{reader.line_num}: cannot read '{','.join(row)}'")
            yield reader.line_num, row
            count += 1
    if count == 0:
        raise ReadError(f"{path} holds no node")


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReadError(f"{path}:{line}: '{text}' is not a finite number")
    return value


def worst_node(report, rail, supply):
    """The node farthest from the rail's own level, and the one nearest it."""
    path = os.path.join(report, "ir", f"{rail}.voltage.csv")
    worst = None
    best = None
    nodes = 0
    for line, row in rows_of(path, VOLTAGE_HEADER):
        voltage = number(path, line, row[5])
        x = number(path, line, row[3])
        y = number(path, line, row[4])
        if row[1] != rail:
            raise ReadError(f"{path}:{line}: terminal {row[1]} is not on {rail}")
        drop = supply - voltage if rail == "VDD" else voltage
        node = (drop, row[0], row[2], x, y)
        if worst is None or drop > worst[0]:
            worst = node
        if best is None or drop < best[0]:
            best = node
        nodes += 1
    return worst, best, nodes


def largest_current(report, rail):
    path = os.path.join(report, "ir", f"{rail}.current.csv")
    largest = None
    for line, row in rows_of(path, CURRENT_HEADER):
        current = abs(number(path, line, row[6]))
        if largest is None or current > largest[0]:
            largest = (current, row[0], number(path, line, row[1]), number(path, line, row[2]), row[3])
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="output folder of a sign-off run with the ir check")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--expect-failure", choices=("figures", "read"),
                        help="exit 0 only when every rail misses, or when the maps cannot be read")
    arguments = parser.parse_args()

    results = []
    try:
        if not os.path.isdir(os.path.join(arguments.report, "ir")):
            raise ReadError(f"{arguments.report} has no ir folder")
        limit, corner = read_limits(arguments.limits)
        supply, liberty = supply_of(corner)
        print(f"corner {corner}, supply {supply:.3f} V from {os.path.basename(liberty)}")
        print(f"limit_pct {limit:.2f} ({1000.0 * supply * limit / 100.0:.2f} mV)")
        for rail in RAILS:
            worst, best, nodes = worst_node(arguments.report, rail, supply)
            if -best[0] * 1000.0 > BEYOND_RAIL_MV:
                raise ReadError(f"a {rail} node lies {-1000.0 * best[0]:.2f} mV beyond the rail, "
                                f"so the map was not made at {supply:.3f} V")
            current = largest_current(arguments.report, rail)
            results.append((rail, worst, best, nodes, current))
    except (ReadError, OSError, tomllib.TOMLDecodeError) as error:
        reason = f"cannot read the drop maps: {error}"
        if arguments.expect_failure == "read":
            print(f"CHECK PASS: the bad input was rejected ({reason})")
            return 0
        print(f"CHECK FAIL: {reason}")
        return 1

    failed = []
    for rail, worst, best, nodes, current in results:
        drop, instance, layer, x, y = worst
        percent = 100.0 * drop / supply
        ok = percent <= limit
        print(f"{rail}_nodes {nodes}")
        print(f"{rail}_least_drop {1000.0 * best[0]:.3f} mV")
        print(f"{rail}_worst_drop {1000.0 * drop:.3f} mV {percent:.3f} % at ({x:.3f}, {y:.3f}) on {layer}, "
              f"{instance} (at most {limit:.2f} %) {'pass' if ok else 'FAIL'}")
        print(f"{rail}_largest_segment_current {1000.0 * current[0]:.4f} mA on {current[1]}-{current[4]} "
              f"at ({current[2]:.3f}, {current[3]:.3f})")
        if not ok:
            failed.append(rail)

    if arguments.expect_failure == "read":
        print("CHECK FAIL: the bad input was read without complaint")
        return 1
    if arguments.expect_failure == "figures":
        if len(failed) != len(results):
            print(f"CHECK FAIL: the bad input passed on {', '.join(r[0] for r in results if r[0] not in failed)}")
            return 1
        print(f"CHECK PASS: the bad input missed the limit on {', '.join(failed)}")
        return 0
    if failed:
        print(f"CHECK FAIL: the drop on {', '.join(failed)} exceeds {limit:.2f} % of {supply:.3f} V")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
