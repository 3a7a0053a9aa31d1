#!/usr/bin/env python3
"""Write the top's supply feed points for sign-off from its M9 straps and the bump grid."""

import argparse
import re
import sys

PITCH = 50.0
PAD = 20.0
# a pad meets each strap under it along its whole length, so the strap is
# fed at points this far apart across the pad rather than at its centre
STEP = 2.5
RAILS = ("VDD", "VSS")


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


# one grid for both rails, as many sites as fit with each pad inside the die,
# centred on the die; the rails alternate along rows and columns, and the
# south-west site carries VDD
def bump_sites(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    first_x = die[0] + (width - (columns - 1) * PITCH) / 2
    first_y = die[1] + (height - (rows - 1) * PITCH) / 2
    sites = []
    for column in range(columns):
        for row in range(rows):
            rail = RAILS[(column + row) % 2]
            sites.append((rail, first_x + column * PITCH, first_y + row * PITCH))
    return columns, rows, sites


def feed_points(sites, straps, net):
    points = []
    for rail, x, y in sites:
        if rail != net:
            continue
        for strap_x, low, high in straps.get(net, []):
            if abs(strap_x - x) > PAD / 2:
                continue
            for step in range(int(PAD / STEP) + 1):
                point_y = y - PAD / 2 + step * STEP
                if low <= point_y <= high:
                    points.append((strap_x, point_y))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the top's routed DEF")
    parser.add_argument("output", help="TOML file that the top's configuration includes")
    parser.add_argument("--layer", default="M9")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_path, arguments.layer)
    columns, rows, sites = bump_sites(die)
    first = sites[0]
    lines = [f"# written by scripts/bump_sources.py from the {arguments.layer} straps of {arguments.def_path}; rerun it when the grid or the outline changes",
             f"# {columns} x {rows} bumps on a {PITCH:.0f} um grid from ({first[1]:.2f}, {first[2]:.2f}), VDD and VSS alternating",
             "[power]"]
    for net in RAILS:
        points = feed_points(sites, straps, net)
        bumps = sum(1 for rail, _, _ in sites if rail == net)
        if not points:
            print(f"no {net} strap on {arguments.layer} lies under a bump")
            return 1
        print(f"{net}: {bumps} bumps, {len(points)} feed points on {len(straps[net])} {arguments.layer} straps")
        body = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
