#!/usr/bin/env python3
"""Print the pin tables of the integration notes from a routed DEF of rdh_top or rdh_slice."""

import argparse
import re
import sys
from fnmatch import fnmatch

GROUPS = {
    "rdh_top": [
        ("Peak stream", ["s_axis_*"]),
        ("AHB-Lite", ["ahb_*"]),
        ("Detection stream", ["m_axis_*"]),
        ("Clocks and resets", ["clk", "hclk", "rst_n", "hresetn"]),
        ("Scan", ["scan_*"]),
    ],
    "rdh_slice": [
        ("Clock and reset", ["clk", "rst_n"]),
        ("Ingress", ["in_*"]),
        ("Egress", ["out_*"]),
        ("Scan", ["scan_*"]),
    ],
}
# a pin centre closer than this to the die's edge stands on that edge (um)
EDGE_MARGIN = 1.0


class DefError(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        raise DefError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [float(value) / scale for value in die.groups()]
    records = [record for record in re.split(r"^\s*-\s+", pins.group(2), flags=re.M) if record.strip()]
    if len(records) != int(pins.group(1)):
        raise DefError(f"{path}: PINS announces {pins.group(1)} pins and holds {len(records)}")
    return design.group(1), outline, [read_pin(record, scale) for record in records]


def read_pin(record, scale):
    name = record.split()[0]
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", record)
    use = re.search(r"\+\s*USE\s+(\w+)", record)
    places = re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record)
    shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
    if not (direction and places and shapes):
        raise DefError(f"pin {name}: no direction, placement or shape")
    if len(places) != 1 or places[0][2] != "N":
        raise DefError(f"pin {name}: {len(places)} ports or an orientation other than N")
    origin_x, origin_y = (float(value) / scale for value in places[0][:2])
    boxes = []
    for layer, *corners in shapes:
        x1, y1, x2, y2 = (float(value) / scale for value in corners)
        boxes.append((layer, origin_x + x1, origin_y + y1, origin_x + x2, origin_y + y2))
    return {
        "name": name,
        "bus": re.sub(r"\[\d+\]$", "", name),
        "direction": direction.group(1).lower(),
        "use": use.group(1) if use else "SIGNAL",
        "boxes": boxes,
    }


def edge_of(pin, outline):
    _, x1, y1, x2, y2 = pin["boxes"][0]
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    if x - outline[0] < EDGE_MARGIN:
        return "west", y
    if outline[2] - x < EDGE_MARGIN:
        return "east", y
    if y - outline[1] < EDGE_MARGIN:
        return "south", x
    if outline[3] - y < EDGE_MARGIN:
        return "north", x
    raise DefError(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) stands on no edge")


def bus_rows(pins, outline):
    buses = {}
    for pin in pins:
        buses.setdefault(pin["bus"], []).append(pin)
    rows = []
    for bus, members in buses.items():
        places = [edge_of(pin, outline) for pin in members]
        edges = sorted({edge for edge, _ in places})
        layers = sorted({box[0] for pin in members for box in pin["boxes"]})
        directions = sorted({pin["direction"] for pin in members})
        along = [value for _, value in places]
        label = f"``{bus}``" if len(members) == 1 else f"``{bus}[{len(members) - 1}:0]``"
        if len(members) > 1:
            indices = sorted(int(re.search(r"\[(\d+)\]$", pin["name"]).group(1)) for pin in members)
            if indices != list(range(len(members))):
                raise DefError(f"bus {bus} is not numbered from 0 without gaps")
        span = f"{min(along):.3f}" if len(along) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        axis = "y" if edges[0] in ("west", "east") else "x"
        rows.append((label, "/".join(directions), str(len(members)), ", ".join(edges), ", ".join(layers),
                     f"{axis} = {span}"))
    return sorted(rows, key=lambda row: row[0])


def print_table(title, headings, rows):
    widths = [max(len(item) for item in column) for column in zip(headings, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    print(f".. table:: {title}")
    print()
    print(rule)
    print("   " + "  ".join(item.ljust(width) for item, width in zip(headings, widths)).rstrip())
    print(rule)
    for row in rows:
        print("   " + "  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({box[0] for box in pin["boxes"]})
        vertical = [box for box in pin["boxes"] if box[3] - box[1] < box[4] - box[2]]
        horizontal = [box for box in pin["boxes"] if box not in vertical]
        shapes = vertical or horizontal
        if vertical and horizontal:
            raise DefError(f"supply {pin['name']} has straps in both directions")
        if vertical:
            width = shapes[0][3] - shapes[0][1]
            centres = sorted((box[1] + box[3]) / 2 for box in shapes)
            run = f"x = {centres[0]:.3f} to {centres[-1]:.3f}"
        else:
            width = shapes[0][4] - shapes[0][2]
            centres = sorted((box[2] + box[4]) / 2 for box in shapes)
            run = f"y = {centres[0]:.3f} to {centres[-1]:.3f}"
        pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        pitch = "---" if not pitches else ", ".join(f"{value:.3f}" for value in pitches)
        rows.append((f"``{pin['name']}``", ", ".join(layers), "vertical" if vertical else "horizontal",
                     str(len(shapes)), f"{width:.3f}", pitch, run))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF of rdh_top or rdh_slice")
    arguments = parser.parse_args()
    try:
        design, outline, pins = read_def(arguments.def_path)
        if design not in GROUPS:
            raise DefError(f"no pin groups for design {design}")
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        print(f".. printed by scripts/pin_table.py from {arguments.def_path}: {design}, die "
              f"{outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um, {len(signals)} signal pins, "
              f"{len(supplies)} supply pins, places in um")
        print()
        placed = set()
        for title, patterns in GROUPS[design]:
            members = [pin for pin in signals if any(fnmatch(pin["bus"], pattern) for pattern in patterns)]
            members = [pin for pin in members if pin["name"] not in placed]
            placed.update(pin["name"] for pin in members)
            if not members:
                raise DefError(f"group {title}: no pin matches {patterns}")
            print_table(f"{title} pins of {design}", ("Pins", "Dir", "Bits", "Edge", "Layers", "Place"),
                        bus_rows(members, outline))
        left = sorted(pin["name"] for pin in signals if pin["name"] not in placed)
        if left:
            raise DefError(f"{len(left)} signal pins in no group, such as {left[0]}")
        if not supplies:
            raise DefError("no supply pins")
        print_table(f"Supply pins of {design}", ("Pin", "Layer", "Straps", "Shapes", "Width", "Pitch", "Run"),
                    supply_rows(supplies))
    except DefError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
