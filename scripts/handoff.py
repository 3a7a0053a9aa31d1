#!/usr/bin/env python3
"""Hand-off files taken from the sign-off runs, and the checks of the hand-off views."""

import argparse
import csv
import json
import math
import os
import re
import shutil
import struct
import sys
import tomllib
import zlib

import numpy

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# pin sides of the top by the floorplan of the specification; clk enters at
# the southwest corner, which the package fixes
PIN_SIDES = ((re.compile(r"^s_axis_"), "W"), (re.compile(r"^ahb_"), "W"), (re.compile(r"^m_axis_"), "E"))
CORNER_PIN = "clk"
CORNER_REACH_UM = 10.0
EDGE_TOLERANCE_UM = 0.1
MAP_WIDTH = 800
# two cell rows a bin, so every bin holds rail nodes
MAP_BIN_UM = 2.16
MAP_SPREAD = 2


class ReadError(Exception):
    pass


class FigureError(Exception):
    pass


def load_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise ReadError(f"{path} is not JSON: {error}")


def check_of(report, name):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict):
        raise ReadError(f"the sign-off report has no {name} check")
    return check


# virus activity

def activity(arguments):
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    power = config.get("power", {})
    names = (power.get("from_ns"), power.get("to_ns"))
    if not all(isinstance(name, str) for name in names):
        raise ReadError(f"{arguments.config} names no window figures in [power] from_ns and to_ns")

    report = load_report(arguments.report)
    notes = check_of(report, "power").get("notes", [])
    window = None
    for note in notes:
        match = re.fullmatch(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)", note)
        if match:
            window = tuple(float(group) for group in match.groups())
    if window is None:
        raise ReadError("the power check gives no counting window")

    source = os.path.join(arguments.report, "activity", "activity.tcl")
    if not os.path.isfile(source):
        raise ReadError(f"{source} is missing")
    annotated = 0
    with open(source) as handle:
        for line in handle:
            if line.startswith('set "::so::activity('):
                annotated += 1
    if annotated == 0:
        raise ReadError(f"{source} sets no activity")

    design = report.get("top") or report.get("name")
    target = os.path.join(arguments.out, f"{design}_virus.activity.tcl")
    shutil.copyfile(source, target)
    total = check_of(report, "power").get("figures", {}).get("power_mw", {}).get("value")
    lines = [
        f"design {design}",
        f"workload {power.get('workload', 'default')}",
        f"mode {power.get('mode', 'first')}",
        f"window_start {names[0]} {window[0]:.1f} ns",
        f"window_end {names[1]} {window[1]:.1f} ns",
        f"run_length {window[2]:.1f} ns",
        f"pins_annotated {annotated}",
        f"power_mw {total:.3f}" if isinstance(total, float) else "power_mw unknown",
        f"activity {os.path.basename(target)}",
    ]
    lines += [f"note {note}" for note in notes]
    with open(os.path.join(arguments.out, f"{design}_virus.window.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


# drop maps

def read_voltages(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise ReadError(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for row in reader:
            if len(row) != len(VOLTAGE_HEADER):
                raise ReadError(f"{path}:{reader.line_num}: cannot read '{','.join(row)}'")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                raise ReadError(f"{path}:{reader.line_num}: a location or voltage is not a number")
            names.append((row[0], row[2]))
    if not volts:
        raise ReadError(f"{path} holds no node")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), names


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colours(fraction):
    """Dark blue for no drop through green and yellow to red at the worst."""
    stops = numpy.array([[20, 20, 90], [30, 110, 200], [40, 180, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1.0 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def drop_map(path, xs, ys, drops, width_um, height_um, worst_mv):
    columns = max(1, int(width_um / MAP_BIN_UM))
    rows = max(1, int(height_um / MAP_BIN_UM))
    column = numpy.clip((xs / width_um * columns).astype(int), 0, columns - 1)
    row = numpy.clip(((1.0 - ys / height_um) * rows).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(grid, row * columns + column, drops)
    grid = grid.reshape(rows, columns)
    # a block's abstract is one node at its centre; it is drawn a few bins
    # wide so that it shows, over bins that hold no node of their own
    spread = grid.copy()
    for down in range(-MAP_SPREAD, MAP_SPREAD + 1):
        for right in range(-MAP_SPREAD, MAP_SPREAD + 1):
            shifted = numpy.roll(numpy.roll(grid, down, axis=0), right, axis=1)
            spread = numpy.where(grid < 0, numpy.maximum(spread, shifted), spread)
    grid = spread
    empty = grid < 0
    scale = worst_mv if worst_mv > 0 else 1.0
    pixels = colours(grid / scale)
    pixels[empty] = (235, 235, 235)
    zoom = max(1, MAP_WIDTH // columns)
    pixels = pixels.repeat(zoom, axis=0).repeat(zoom, axis=1)
    height = pixels.shape[0]
    # scale bar on the right, worst at the top
    bar = colours(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(16, axis=1)
    gap = numpy.full((height, 6, 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.concatenate([pixels, gap, bar], axis=1))


def sources_of(script):
    """Feed points that the sign-off run's drop analysis applied, in its units."""
    if not os.path.isfile(script):
        raise ReadError(f"{script} is missing")
    with open(script) as handle:
        for line in handle:
            if line.startswith("set ::so::sources "):
                return re.findall(r'\[list "(\w+)" \[list "(-?[0-9.]+)" "(-?[0-9.]+)" "(-?[0-9.]+)" "(-?[0-9.]+)"\]\]',
                                  line) or re.findall(r'\[list "(\w+)" "(-?[0-9.]+)" "(-?[0-9.]+)"\]', line)
    raise ReadError(f"{script} sets no sources")


def die_of(report):
    figures = report.get("figures", {})
    try:
        return float(figures["die_width_um"]), float(figures["die_height_um"])
    except (KeyError, TypeError, ValueError):
        raise ReadError("the sign-off report gives no die width and height")


def ir(arguments):
    report = load_report(arguments.report)
    check = check_of(report, "ir")
    items = {item.get("name"): item for item in check.get("items", [])}
    width_um, height_um = die_of(report)
    supply = None
    for rail in RAILS:
        log = os.path.join(arguments.report, "ir", f"{rail}.log")
        if os.path.isfile(log):
            with open(log) as handle:
                match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+) V", handle.read())
            if match and rail == "VDD":
                supply = float(match.group(1))
    if supply is None:
        raise ReadError("the VDD log of the drop analysis gives no supply voltage")

    lines = [f"design {report.get('top') or report.get('name')}",
             f"sign-off verdict of the ir check: {check.get('status')}",
             f"supply {supply:.3f} V",
             f"die {width_um:.3f} x {height_um:.3f} um"]
    lines += [f"note {note}" for note in check.get("notes", [])]
    for rail in RAILS:
        xs, ys, volts, names = read_voltages(os.path.join(arguments.report, "ir", f"{rail}.voltage.csv"))
        drops = (supply - volts if rail == "VDD" else volts) * 1000.0
        if drops.min() < -0.5:
            raise ReadError(f"a {rail} node lies {-drops.min():.2f} mV beyond the rail, so the map is not at {supply} V")
        worst = int(drops.argmax())
        instance, layer = names[worst]
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReadError(f"the ir check has no item drop/{rail}")
        png = os.path.join(arguments.out, f"{rail}_drop.png")
        drop_map(png, xs, ys, drops, width_um, height_um, drops[worst])
        sources = sources_of(os.path.join(arguments.report, "ir", f"{rail}.tcl"))
        with open(os.path.join(arguments.out, f"{rail}_sources.txt"), "w") as handle:
            handle.write("layer\tcoordinates in database units or um as the run gave them\n")
            for source in sources:
                handle.write(source[0] + "\t" + " ".join(source[1:]) + "\n")
        lines += [
            f"{rail} sign-off: {item.get('status')}, {item.get('text')}",
            f"{rail} worst {drops[worst]:.3f} mV {100.0 * drops[worst] / (1000.0 * supply):.3f} % "
            f"at ({xs[worst]:.3f}, {ys[worst]:.3f}) on {layer}, {instance}",
            f"{rail} nodes {len(volts)}, mean drop {drops.mean():.3f} mV",
            f"{rail} sources {len(sources)}, in {rail}_sources.txt",
            f"{rail} map {os.path.basename(png)}, worst node of each {MAP_BIN_UM} um square, "
            f"blue 0 mV to red {drops[worst]:.3f} mV, grey where no node lies",
        ]
    load = os.path.join(arguments.report, "power", "instances.tsv")
    if not os.path.isfile(load):
        raise ReadError(f"{load} is missing")
    shutil.copyfile(load, os.path.join(arguments.out, "load.tsv"))
    lines.append("load load.tsv, the power of each instance that the drop analysis applied, in W")
    with open(os.path.join(arguments.out, "drop.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if " worst " in line or "sign-off:" in line))


# pin sides of the top's abstract

def read_lef(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise ReadError(f"{path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise ReadError(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise ReadError(f"{path} holds no pin")
    return float(size.group(1)), float(size.group(2)), pins


def sides_of(shapes, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= EDGE_TOLERANCE_UM:
            sides.add("W")
        if x1 >= width - EDGE_TOLERANCE_UM:
            sides.add("E")
        if y0 <= EDGE_TOLERANCE_UM:
            sides.add("S")
        if y1 >= height - EDGE_TOLERANCE_UM:
            sides.add("N")
    return sides


def pins(arguments):
    width, height, found = read_lef(arguments.lef)
    faults = []
    counts = {}
    for supply in RAILS:
        if supply not in found:
            faults.append(f"no {supply} pin")
            continue
        layers = {shape[0] for shape in found[supply][1]}
        if layers != {"M9"}:
            faults.append(f"{supply} has pin shapes on {', '.join(sorted(layers))}, not on M9 alone")
        print(f"power {supply} {len(found[supply][1])} shapes on {', '.join(sorted(layers))}")
    for name, (use, shapes) in sorted(found.items()):
        if use in ("POWER", "GROUND"):
            continue
        sides = sides_of(shapes, width, height)
        base = re.sub(r"\[\d+\]$", "", name)
        if not sides:
            faults.append(f"{name} is on no edge")
        for pattern, side in PIN_SIDES:
            if pattern.match(name) and sides != {side}:
                faults.append(f"{name} is on {''.join(sorted(sides)) or 'no edge'}, not {side}")
        if name == CORNER_PIN:
            reach = min(math.hypot(x0, y0) for _, x0, y0, _, _ in shapes)
            if reach > CORNER_REACH_UM or not sides & {"W", "S"}:
                faults.append(f"{name} lies {reach:.1f} um from the southwest corner, more than {CORNER_REACH_UM}")
            print(f"corner {name} {reach:.3f} um from the southwest corner")
        counts.setdefault((base, "".join(sorted(sides))), 0)
        counts[(base, "".join(sorted(sides)))] += 1
    print(f"size {width:.3f} x {height:.3f} um")
    for (base, side), count in sorted(counts.items()):
        print(f"side {base} {side or '-'} {count}")
    if faults:
        raise FigureError("; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))


# read-back timing against sign-off

def figure_in_log(path, name):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    value = None
    finished = False
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^FIGURE {re.escape(name)} (\S+)$", line.strip())
            if match:
                try:
                    value = float(match.group(1))
                except ValueError:
                    raise ReadError(f"{path}: '{line.strip()}' is not a number")
                if not math.isfinite(value):
                    raise ReadError(f"{path}: '{line.strip()}' is not finite")
            if line.strip() == "READBACK FINISHED":
                finished = True
    if value is None or not finished:
        raise ReadError(f"{path} gives no {name}, or the session did not finish")
    return value


def compare(arguments):
    report = load_report(arguments.report)
    figures = report.get("figures", {})
    faults = []
    for kind, corner, log in (("setup", "SS", arguments.setup_log), ("hold", "FF", arguments.hold_log)):
        key = f"{kind}_slack_{arguments.mode}_{corner}_ns"
        if key not in figures:
            raise ReadError(f"the sign-off report has no figure {key}")
        signed = float(figures[key])
        read = figure_in_log(log, f"readback_{kind}_{arguments.mode}_{corner}_ns")
        difference = 1000.0 * (read - signed)
        print(f"{kind} {arguments.mode} {corner}: read back {1000.0 * read:.2f} ps, sign-off {1000.0 * signed:.2f} ps, "
              f"difference {difference:+.2f} ps (at most {arguments.tolerance_ps} ps)")
        if abs(difference) > arguments.tolerance_ps:
            faults.append(f"{kind} differs by {difference:+.2f} ps")
    if faults:
        raise FigureError("; ".join(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("activity", help="virus activity and its window from a sign-off run")
    command.add_argument("--config", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("ir", help="drop report, maps, sources and load from a sign-off run")
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("pins", help="pin sides and power pins of the top's abstract")
    command.add_argument("--lef", required=True)
    command = commands.add_parser("compare", help="read-back slack against the sign-off run's")
    command.add_argument("--report", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--setup-log", required=True)
    command.add_argument("--hold-log", required=True)
    command.add_argument("--tolerance-ps", type=float, required=True)
    for command in commands.choices.values():
        command.add_argument("--expect-failure", choices=("figures", "read"),
                             help="exit 0 only when the input misses its figures, or cannot be read")
    arguments = parser.parse_args()
    if hasattr(arguments, "out"):
        os.makedirs(arguments.out, exist_ok=True)

    action = {"activity": activity, "ir": ir, "pins": pins, "compare": compare}[arguments.command]
    try:
        action(arguments)
        outcome, reason = None, ""
    except (ReadError, OSError, tomllib.TOMLDecodeError) as error:
        outcome, reason = "read", f"cannot read the input: {error}"
    except FigureError as error:
        outcome, reason = "figures", str(error)

    if arguments.expect_failure:
        if outcome == arguments.expect_failure:
            print(f"CHECK PASS: the bad input was rejected ({reason})")
            return 0
        print(f"CHECK FAIL: expected a failure to {arguments.expect_failure}, got "
              f"{'a pass' if outcome is None else reason}")
        return 1
    if outcome:
        print(f"CHECK FAIL: {reason}")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
