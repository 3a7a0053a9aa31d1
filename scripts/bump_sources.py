#!/usr/bin/env python3
"""Write the top's supply feed points for sign-off from its M9 straps and the bump arrays."""

import argparse
import re
import sys

PITCH = 50.0
PAD = 20.0
# a pad meets each strap under it along its whole length, so the strap is
# fed at points this far apart across the pad rather than at its centre
STEP = 2.5
# first bump of each array from the die's south-west corner; seven rows and
# twelve columns of each rail, 25 um apart diagonally, put a bump of each
# rail within 25 um of every slice's centre
ORIGIN = {"VDD": (14.0, 5.0), "VSS": (39.0, 30.0)}


def read_straps(path, layer):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for record in special.split(";"):
        name = re.match(r"\s*-\s+(\S+)", record)
        if name:
            net = name.group(1)
        pattern = rf"(?:ROUTED|NEW|FIXED)\s+{layer}\s+(\d+)[^(]*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(pattern, record):
            first_x = float(x1) / units
            second_x = first_x if x2 == "*" else float(x2) / units
            first_y = float(y1) / units
            second_y = first_y if y2 == "*" else float(y2) / units
            if first_x != second_x:
                continue
            straps.setdefault(net, []).append((first_x, min(first_y, second_y), max(first_y, second_y)))
    return die, straps


def feed_points(die, straps, net):
    points = []
    x = die[0] + ORIGIN[net][0]
    while x < die[2]:
        y = die[1] + ORIGIN[net][1]
        while y < die[3]:
            for strap_x, low, high in straps.get(net, []):
                if abs(strap_x - x) > PAD / 2:
                    continue
                for step in range(int(PAD / STEP) + 1):
                    point_y = y - PAD / 2 + step * STEP
                    if low <= point_y <= high:
                        points.append((strap_x, point_y))
            y += PITCH
        x += PITCH
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the top's routed DEF")
    parser.add_argument("output", help="TOML file that the top's configuration includes")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--origin", action="append", default=[], metavar="NET=X,Y",
                        help="first bump of a net's array, in um from the die's south-west corner")
    arguments = parser.parse_args()
    for item in arguments.origin:
        net, place = item.split("=")
        ORIGIN[net] = tuple(float(value) for value in place.split(","))

    die, straps = read_straps(arguments.def_path, arguments.layer)
    lines = [f"# written by scripts/bump_sources.py from the {arguments.layer} straps of {arguments.def_path}; rerun it when the grid or the outline changes", "[power]"]
    for net in ("VDD", "VSS"):
        points = feed_points(die, straps, net)
        if not points:
            print(f"no {net} strap on {arguments.layer} lies under a bump")
            return 1
        print(f"{net}: {len(points)} feed points on {len(straps[net])} {arguments.layer} straps")
        body = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
