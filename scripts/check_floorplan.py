#!/usr/bin/env python3
"""Hold a placed slice or top to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = {"slice": "M6", "top": "M7"}
SCAN_CHAINS = {"slice": 4, "top": 35}
CHAIN_CLOCKS = {34: "hclk"}
UTILISATION_TARGET = 52.0
# cells added after global placement (tree, repair, hold buffers), in points of utilisation
LATER_CELLS_ALLOWANCE = 6.0

GROUPS = ("utilisation", "macros", "keep-out", "ports", "layers", "scan")
failures = defaultdict(list)


def fail(group, text):
    failures[group].append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"pass  {text}")


def unescape(name):
    return name.replace("\\", "")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    return text.split()


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = defaultdict(list)


def read_lef(paths, masters):
    for path in paths:
        words = tokens_of(path)
        i = 0
        master = None
        pin = None
        while i < len(words):
            word = words[i]
            if word == "MACRO":
                master = Master(words[i + 1])
                masters[master.name] = master
                i += 2
                continue
            if master is None:
                i += 1
                continue
            if word == "CLASS" and pin is None:
                end = words.index(";", i)
                master.kind = " ".join(words[i + 1:end])
                i = end
            elif word == "SIZE" and pin is None:
                master.width = float(words[i + 1])
                master.height = float(words[i + 3])
                i += 4
            elif word == "PIN":
                pin = unescape(words[i + 1])
                master.pins[pin] = "INPUT"
                i += 2
                continue
            elif word == "DIRECTION" and pin is not None:
                master.pins[pin] = words[i + 1]
            elif word == "USE" and pin is not None and words[i + 1] in ("POWER", "GROUND"):
                master.pins[pin] = words[i + 1]
            elif word == "RECT" and pin is not None:
                master.pin_boxes[pin].append(tuple(float(value) for value in words[i + 1:i + 5]))
                i += 5
                continue
            elif word == "END" and i + 1 < len(words):
                if pin is not None and unescape(words[i + 1]) == pin:
                    pin = None
                elif words[i + 1] == master.name:
                    master = None
            i += 1


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()


def read_def(path):
    design = Design()
    words = tokens_of(path)
    i = 0
    section = None
    while i < len(words):
        word = words[i]
        if word == "UNITS" and words[i + 1] == "DISTANCE":
            design.units = float(words[i + 3])
            i += 4
        elif word == "DIEAREA" and section is None:
            end = words.index(";", i)
            numbers = [float(value) / design.units for value in words[i + 1:end] if value not in "()"]
            xs = numbers[0::2]
            ys = numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            i = end
        elif word == "ROW" and section is None:
            end = words.index(";", i)
            parts = words[i:end]
            x = float(parts[3]) / design.units
            y = float(parts[4]) / design.units
            count_x = int(parts[7]) if len(parts) > 7 and parts[6] == "DO" else 1
            count_y = int(parts[9]) if len(parts) > 9 and parts[6] == "DO" else 1
            step_x = float(parts[11]) / design.units if len(parts) > 11 and parts[10] == "STEP" else 0.0
            step_y = float(parts[12]) / design.units if len(parts) > 12 and parts[10] == "STEP" else 0.0
            design.rows.append((parts[2], x, y, count_x, count_y, step_x, step_y))
            i = end
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[i - 1] != "END":
            section = word
            i = words.index(";", i)
        elif word == "END" and words[i + 1] == section:
            section = None
            i += 2
            continue
        elif word == "-" and section is not None:
            end = words.index(";", i)
            record = words[i + 1:end]
            if section == "COMPONENTS":
                read_component(design, record)
            elif section == "PINS":
                read_pin(design, record)
            elif section == "NETS":
                read_net(design, record)
            i = end
        i += 1
    return design


def read_component(design, record):
    name = unescape(record[0])
    entry = {"master": record[1], "placed": False, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
    for j, word in enumerate(record):
        if word in ("PLACED", "FIXED", "COVER") and record[j + 1] == "(":
            entry["placed"] = True
            entry["x"] = float(record[j + 2]) / design.units
            entry["y"] = float(record[j + 3]) / design.units
            entry["orient"] = record[j + 5]
        elif word == "HALO":
            start = j + 2 if record[j + 1] == "SOFT" else j + 1
            entry["halo"] = [float(value) / design.units for value in record[start:start + 4]]
    design.components[name] = entry


def read_pin(design, record):
    name = unescape(record[0])
    entry = {"direction": "INPUT", "layers": set(), "x": None, "y": None, "use": "SIGNAL"}
    for j, word in enumerate(record):
        if word == "DIRECTION":
            entry["direction"] = record[j + 1]
        elif word == "USE":
            entry["use"] = record[j + 1]
        elif word == "LAYER":
            entry["layers"].add(record[j + 1])
        elif word in ("PLACED", "FIXED") and record[j + 1] == "(":
            entry["x"] = float(record[j + 2]) / design.units
            entry["y"] = float(record[j + 3]) / design.units
    design.pins[name] = entry


def read_net(design, record):
    name = unescape(record[0])
    connections = []
    j = 1
    while j < len(record) and record[j] == "(":
        connections.append((unescape(record[j + 1]), unescape(record[j + 2])))
        j += 4 if record[j + 3] == ")" else 5
    for k, word in enumerate(record):
        if word in ("ROUTED", "NEW", "FIXED") and k + 1 < len(record):
            design.wire_layers.add(record[k + 1])
    design.nets[name] = connections


def read_settings(paths):
    """Make variables, or the same facts from the flow's Tcl commands."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
            found = re.match(r"\s*set_routing_layers\b.*-signal\s+(\w+)-(\w+)", line)
            if found:
                settings["MAX_ROUTING_LAYER"] = found.group(2)
            for axis in ("x", "y"):
                found = re.match(rf"\s*tapcell\b.*-halo_width_{axis}\s+([0-9.]+)", line)
                if found:
                    settings[f"MACRO_ROWS_HALO_{axis.upper()}"] = found.group(1)
    return settings


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def box_of(design, masters, name):
    entry = design.components[name]
    master = masters[entry["master"]]
    width, height = master.width, master.height
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def pin_side(design, masters, name):
    """The edge that a macro's signal pins face once placed: N, S, E or W."""
    entry = design.components[name]
    master = masters[entry["master"]]
    xs = []
    ys = []
    for pin, boxes in master.pin_boxes.items():
        if master.pins.get(pin) in ("POWER", "GROUND"):
            continue
        for box in boxes:
            xs.append((box[0] + box[2]) / 2 - master.width / 2)
            ys.append((box[1] + box[3]) / 2 - master.height / 2)
    if not xs:
        return "?"
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    orient = entry["orient"]
    if orient in ("FN", "S"):
        x = -x
    if orient in ("FS", "S"):
        y = -y
    if orient in ("E", "W", "FE", "FW"):
        return "?"
    if abs(x) >= abs(y):
        return "E" if x > 0 else "W"
    return "N" if y > 0 else "S"


def core_box(design, masters):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        site_width = masters[site].width if site in masters else step_x
        site_height = masters[site].height if site in masters else 0.27
        width = max(step_x * (count_x - 1), 0) + site_width
        height = max(step_y * (count_y - 1), 0) + site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return design.die
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def is_macro(masters, master_name):
    return masters[master_name].kind.startswith("BLOCK")


def is_flop(master_name):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", master_name) is not None


def is_scan_flop(master_name):
    return master_name.startswith("SDF")


def check_utilisation(design, masters, level, stage):
    # the top's rows cover only the spine, so its areas count against the die
    core = core_box(design, masters) if level == "slice" else design.die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for entry in design.components.values():
        master = masters[entry["master"]]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif master.kind in ("CORE", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
            cells += area
    utilisation = 100.0 * (cells + macros) / core_area
    print(f"{'core' if level == 'slice' else 'die'} {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2; "
          f"standard cells and taps {cells:.0f} um2, macros {macros:.0f} um2; utilisation {utilisation:.2f}%")
    if level != "slice":
        return
    high = UTILISATION_TARGET + 1.0
    low = UTILISATION_TARGET - 1.0 - (LATER_CELLS_ALLOWANCE if stage == "placed" else 0.0)
    if low <= utilisation <= high:
        passed(f"utilisation {utilisation:.2f}% within {low:.0f} to {high:.0f}% at stage {stage}")
    else:
        fail("utilisation", f"utilisation {utilisation:.2f}% outside {low:.0f} to {high:.0f}% at stage {stage}")


def check_keep_out(design, masters, halo):
    macros = [name for name, entry in design.components.items() if is_macro(masters, entry["master"])]
    boxes = {name: box_of(design, masters, name) for name in macros}
    nearest = {name: None for name in macros}
    intruders = defaultdict(list)
    for name, entry in design.components.items():
        master = masters[entry["master"]]
        if master.kind.startswith("BLOCK") or not entry["placed"]:
            continue
        cell = (entry["x"], entry["y"], entry["x"] + master.width, entry["y"] + master.height)
        for macro, box in boxes.items():
            gap_x = max(box[0] - cell[2], cell[0] - box[2], 0.0)
            gap_y = max(box[1] - cell[3], cell[1] - box[3], 0.0)
            gap = max(gap_x, gap_y)
            if gap_x > halo[0] or gap_y > halo[1]:
                continue
            if nearest[macro] is None or gap < nearest[macro]:
                nearest[macro] = gap
            if gap_x < halo[0] - 1e-3 and gap_y < halo[1] - 1e-3:
                intruders[macro].append(name)
    for macro in sorted(macros):
        declared = design.components[macro]["halo"]
        text = f"keep-out of {macro}: settings {halo[0]:g} x {halo[1]:g} um"
        if declared:
            text += ", DEF halo " + " ".join(f"{value:g}" for value in declared)
        if intruders[macro]:
            fail("keep-out", f"{text}; {len(intruders[macro])} cells inside, such as {intruders[macro][0]}")
        else:
            passed(f"{text}; no cell inside")


def check_slice_macros(design, masters):
    core = core_box(design, masters)
    tolerance = 5.0
    plan = {"fakeram7_64x256": ("W", "E", "slab"), "fakeram_256x64": ("E", "W", "list")}
    found = defaultdict(list)
    for name, entry in sorted(design.components.items()):
        master_name = entry["master"]
        if not is_macro(masters, master_name):
            continue
        box = box_of(design, masters, name)
        side = pin_side(design, masters, name)
        print(f"macro {name} ({master_name}) at {box[0]:.2f} {box[1]:.2f} to {box[2]:.2f} {box[3]:.2f}, "
              f"{entry['orient']}, pins face {side}")
        if master_name not in plan:
            fail("macros", f"macro {name} of {master_name} is not in the plan")
            continue
        edge, facing, use = plan[master_name]
        found[master_name].append(name)
        gap = box[0] - core[0] if edge == "W" else core[2] - box[2]
        if gap > tolerance or not entry["placed"]:
            fail("macros", f"{use} bank {name} stands {gap:.2f} um from the {edge} core edge (at most {tolerance:g})")
        else:
            passed(f"{use} bank {name} against the {edge} core edge ({gap:.2f} um)")
        if side != facing:
            fail("macros", f"{use} bank {name} in {entry['orient']} has its pins facing {side}, not {facing}")
        else:
            passed(f"{use} bank {name} pins face {facing}")
    for master_name, (edge, facing, use) in plan.items():
        names = found[master_name]
        if len(names) != 2:
            fail("macros", f"{len(names)} {use} banks ({master_name}) placed, the plan has 2")
            continue
        first, second = (box_of(design, masters, name) for name in names)
        if min(first[2], second[2]) - max(first[0], second[0]) <= 0 or min(first[3], second[3]) > max(first[1], second[1]):
            fail("macros", f"{use} banks {names[0]} and {names[1]} do not stand one above the other")
        else:
            passed(f"{use} banks stand one above the other")


def check_top_macros(design, masters):
    slices = sorted((name for name, entry in design.components.items() if entry["master"] == "rdh_slice"))
    if len(slices) != 8:
        fail("macros", f"{len(slices)} rdh_slice instances placed, the plan has 8")
        return
    boxes = {name: box_of(design, masters, name) for name in slices}
    middle = sum((box[1] + box[3]) / 2 for box in boxes.values()) / 8
    lower = sorted((name for name in slices if boxes[name][3] <= middle), key=lambda name: boxes[name][0])
    upper = sorted((name for name in slices if boxes[name][1] >= middle), key=lambda name: boxes[name][0])
    for name in slices:
        box = boxes[name]
        entry = design.components[name]
        print(f"slice {name} at {box[0]:.2f} {box[1]:.2f} to {box[2]:.2f} {box[3]:.2f}, {entry['orient']}, "
              f"pins face {pin_side(design, masters, name)}")
    if len(lower) != 4 or len(upper) != 4:
        fail("macros", f"slices stand {len(lower)} below and {len(upper)} above the spine, the plan has two rows of four")
        return
    for row, facing in ((lower, "N"), (upper, "S")):
        for name in row:
            side = pin_side(design, masters, name)
            if side != facing:
                fail("macros", f"slice {name} in {design.components[name]['orient']} has its ports facing {side}, not {facing}")
            else:
                passed(f"slice {name} ports face the spine ({facing})")
        for left, right in zip(row, row[1:]):
            channel = boxes[right][0] - boxes[left][2]
            if channel < 0 or channel > 12.0:
                fail("macros", f"channel between {left} and {right} is {channel:.2f} um (0 to 12)")
            else:
                passed(f"channel between {left} and {right} is {channel:.2f} um")
    spine = min(boxes[name][1] for name in upper) - max(boxes[name][3] for name in lower)
    print(f"spine height {spine:.2f} um")


def check_ports(design, level):
    die = design.die
    tolerance = 0.5
    sides = {}
    for name, entry in design.pins.items():
        if entry["use"] in ("POWER", "GROUND") or entry["x"] is None:
            continue
        x, y = entry["x"], entry["y"]
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(distances, key=distances.get)
        sides[name] = side if distances[side] <= tolerance + 1.0 else "inside"
    unplaced = [name for name, entry in design.pins.items()
                if entry["use"] not in ("POWER", "GROUND") and entry["x"] is None]
    if unplaced:
        fail("ports", f"{len(unplaced)} ports are not placed, such as {unplaced[0]}")
    if level == "slice":
        wrong = sorted(name for name, side in sides.items() if side != "N")
        if wrong:
            fail("ports", f"{len(wrong)} ports are not on the north edge, such as {wrong[0]} ({sides[wrong[0]]})")
        else:
            passed(f"all {len(sides)} ports on the north edge")
        if "clk" not in design.pins or design.pins["clk"]["x"] is None:
            fail("ports", "clk has no placed pin")
            return
        middle = (die[0] + die[2]) / 2
        offset = design.pins["clk"]["x"] - middle
        if abs(offset) > 2.5:
            fail("ports", f"clk stands {offset:+.2f} um from the middle of the north edge (at most 2.5)")
        else:
            passed(f"clk stands {offset:+.2f} um from the middle of the north edge")
        return
    plan = {"s_axis_": "W", "ahb_": "W", "hclk": "W", "hresetn": "W", "m_axis_": "E"}
    for prefix, edge in plan.items():
        names = [name for name in sides if name.startswith(prefix)]
        wrong = sorted(name for name in names if sides[name] != edge)
        if not names:
            fail("ports", f"no port named {prefix}*")
        elif wrong:
            fail("ports", f"{len(wrong)} of the {prefix}* ports are not on the {edge} edge, such as {wrong[0]}")
        else:
            passed(f"{len(names)} {prefix}* ports on the {edge} edge")
    if "clk" in design.pins and design.pins["clk"]["x"] is not None:
        distance = max(design.pins["clk"]["x"] - die[0], design.pins["clk"]["y"] - die[1])
        if distance > 25.0:
            fail("ports", f"clk stands {distance:.2f} um from the southwest corner (at most 25)")
        else:
            passed(f"clk stands {distance:.2f} um from the southwest corner")


def check_layers(design, settings, level):
    limit = TOP_SIGNAL_LAYER[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        fail("layers", "the flow's settings give no MAX_ROUTING_LAYER")
    elif layer_index(setting) < 0 or layer_index(setting) > layer_index(limit):
        fail("layers", f"MAX_ROUTING_LAYER is {setting}, signals may use at most {limit}")
    else:
        passed(f"MAX_ROUTING_LAYER is {setting} (at most {limit})")
    pin_layers = set()
    for entry in design.pins.values():
        if entry["use"] not in ("POWER", "GROUND"):
            pin_layers |= entry["layers"]
    high = sorted(layer for layer in pin_layers | design.wire_layers if layer_index(layer) > layer_index(limit))
    if high:
        fail("layers", f"signal pins or wires on {', '.join(high)}, above {limit}")
    else:
        used = ", ".join(sorted(pin_layers | design.wire_layers)) or "none"
        passed(f"signal pins and wires on {used}, none above {limit}")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.design.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = self.masters.get(self.design.components[instance]["master"])
        return master.pins.get(pin, "INPUT") if master else "INPUT"

    def master(self, instance):
        return self.design.components[instance]["master"]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if self.direction(instance, pin) != "OUTPUT"]

    def single_input(self, instance):
        """The input of a buffer, inverter or delay cell that a chain or clock passes through."""
        master_name = self.master(instance)
        if not re.match(r"(BUF|INV|HB)", master_name):
            return None
        inputs = [pin for pin, direction in self.masters[master_name].pins.items() if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(self, instance, pin):
        for _ in range(200):
            net = self.net_of.get((instance, pin))
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            if self.master(instance).startswith("ICG"):
                pin = "CLK"
                continue
            pin = self.single_input(instance)
            if pin is None:
                return None
        return None

    def chain_step(self, net):
        """Scan inputs, scan outputs and slice scan pins reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks(current):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((instance, pin))
                    continue
                master_name = self.master(instance)
                if is_scan_flop(master_name) and pin == "SI":
                    found.append((instance, pin))
                elif master_name == "rdh_slice" and pin.startswith("scan_in"):
                    found.append((instance, pin))
                elif self.single_input(instance) == pin:
                    outputs = [name for name, direction in self.masters[master_name].pins.items() if direction == "OUTPUT"]
                    for output in outputs:
                        if (instance, output) in self.net_of:
                            pending.append(self.net_of[(instance, output)])
        return found


def check_scan(design, masters, level):
    netlist = Netlist(design, masters)
    flops = sorted(name for name, entry in design.components.items() if is_flop(entry["master"]))
    plain = [name for name in flops if not is_scan_flop(design.components[name]["master"])]
    if plain:
        fail("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]} ({design.components[plain[0]]['master']})")
    on_chain = set()
    chains = 0
    for chain in range(SCAN_CHAINS[level]):
        port = f"scan_in[{chain}]"
        if port not in design.pins or (("PIN", port) not in netlist.net_of):
            fail("scan", f"chain {chain}: {port} is missing or drives nothing")
            continue
        expected = CHAIN_CLOCKS.get(chain, "clk")
        roots = set()
        length = 0
        last = None
        step = netlist.chain_step(netlist.net_of[("PIN", port)])
        broken = None
        while True:
            if len(step) != 1:
                broken = f"splits or stops after {length} flops (next: {', '.join(f'{i}/{p}' for i, p in step) or 'nothing'})"
                break
            instance, pin = step[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    broken = f"ends at {pin}"
                elif last is not None and ".meta" in last and "sync" in last:
                    broken = f"ends on the first stage of a synchroniser, {last}"
                break
            stage = f"{instance}/{pin}" if netlist.master(instance) == "rdh_slice" else instance
            if stage in on_chain:
                broken = f"reaches {stage} a second time"
                break
            on_chain.add(stage)
            last = instance
            if netlist.master(instance) == "rdh_slice":
                roots.add(netlist.clock_root(instance, "clk"))
                out_pin = pin.replace("scan_in", "scan_out")
                length += 1
                step = netlist.chain_step(netlist.net_of.get((instance, out_pin), ""))
                continue
            roots.add(netlist.clock_root(instance, "CLK"))
            length += 1
            outputs = [name for name in ("QN", "Q") if (instance, name) in netlist.net_of]
            if not outputs:
                broken = f"stops at {instance}, whose output drives nothing"
                break
            step = netlist.chain_step(netlist.net_of[(instance, outputs[0])])
        if broken:
            fail("scan", f"chain {chain} {broken}")
            continue
        if roots != {expected}:
            fail("scan", f"chain {chain}: {length} stages clocked from {', '.join(sorted(str(root) for root in roots))}, not {expected} alone")
            continue
        chains += 1
        passed(f"chain {chain}: {length} stages, all on {expected}")
    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        fail("scan", f"{len(off_chain)} of {len(flops)} flops are on no chain, such as {off_chain[0]}")
    else:
        passed(f"all {len(flops)} flops on a chain; {chains} chains are whole")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings of this level, make variables or its floorplan script")
    parser.add_argument("--lef", action="append", default=[], help="more LEF views, such as the slice's abstract")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only when every group of checks misses a target")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "fakeram7_64x256.lef"), os.path.join(platform, "fakeram_256x64.lef")]
    lefs += arguments.lef
    for path in lefs + [arguments.def_path] + arguments.settings:
        if not os.path.isfile(path):
            print(f"ERROR {path} is missing")
            return 2

    masters = {}
    read_lef(lefs, masters)
    site = Master("asap7sc7p5t")
    site.width, site.height = 0.054, 0.27
    masters.setdefault("asap7sc7p5t", site)
    design = read_def(arguments.def_path)
    settings = read_settings(arguments.settings)
    unknown = sorted({entry["master"] for entry in design.components.values() if entry["master"] not in masters})
    if unknown or design.die is None:
        print(f"ERROR no LEF view of {', '.join(unknown)}" if unknown else "ERROR the DEF has no DIEAREA")
        return 2
    print(f"{arguments.def_path}: {len(design.components)} instances, {len(design.nets)} nets, "
          f"die {design.die[2] - design.die[0]:.2f} x {design.die[3] - design.die[1]:.2f} um")

    check_utilisation(design, masters, arguments.level, arguments.stage)
    if arguments.level == "slice":
        check_slice_macros(design, masters)
    else:
        check_top_macros(design, masters)
    if "MACRO_PLACE_HALO" in settings:
        values = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        check_keep_out(design, masters, (values[0], values[-1]))
    elif "MACRO_ROWS_HALO_X" in settings and "MACRO_ROWS_HALO_Y" in settings:
        check_keep_out(design, masters, (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])))
    else:
        fail("keep-out", "the flow's settings give no MACRO_PLACE_HALO nor MACRO_ROWS_HALO_X and _Y")
    check_ports(design, arguments.level)
    check_layers(design, settings, arguments.level)
    check_scan(design, masters, arguments.level)

    missed = sum(len(texts) for texts in failures.values())
    print(f"{missed} targets missed")
    if arguments.expect_failure:
        groups = GROUPS if arguments.level == "slice" else GROUPS[1:]
        passing = [group for group in groups if not failures[group]]
        if passing:
            print(f"FAIL  the bad input passed the {', '.join(passing)} checks")
            return 1
        print("every group of checks caught the bad input")
        return 0
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
