#!/usr/bin/env python3
"""Hold a final slice or top layout to the SLVT, utilisation and channel targets."""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT_PCT = 25.0
UTILISATION_TARGET_PCT = 52.0
UTILISATION_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 12.0
SLICE_MASTER = "rdh_slice"
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")


class ReadError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None


def read_lef(path, masters, sites, need_macro):
    """Class and size of every macro and site; pins and obstructions are skipped."""
    found = 0
    current = None
    site = None
    inside_pin = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                current = Master(words[1])
                masters[current.name] = current
                inside_pin = False
                found += 1
            elif words[0] == "SITE" and len(words) == 2 and current is None:
                site = words[1]
            elif words[0] in ("PIN", "OBS") and current is not None:
                inside_pin = True
            elif words[0] == "END" and len(words) == 2:
                if current is not None and words[1] == current.name:
                    if current.kind is None or current.width is None:
                        raise ReadError(f"{path}:{number}: macro {current.name} has no CLASS or SIZE")
                    current = None
                elif site is not None and words[1] == site:
                    site = None
                elif current is not None:
                    inside_pin = False
            elif words[0] == "SIZE" and (site is not None or (current is not None and not inside_pin)):
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(words[1]), float(words[3].rstrip(";")))
                if current is not None:
                    current.width, current.height = size
                else:
                    sites[site] = size
            elif words[0] == "CLASS" and current is not None and not inside_pin and current.kind is None:
                current.kind = " ".join(word for word in words[1:] if word != ";")
    if current is not None:
        raise ReadError(f"{path}: macro {current.name} is not closed")
    if need_macro and found == 0:
        raise ReadError(f"{path} defines no macro")


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def read_def(path):
    """Die, rows and components; the routing after the components is not read."""
    units = None
    die = None
    rows = []
    components = []
    declared = None
    closed = False
    record = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) != 4 or units is None:
                        raise ReadError(f"{path}:{number}: cannot read the die area")
                    die = tuple(value / units for value in numbers)
                elif words[0] == "ROW":
                    if len(words) < 11 or words[6] != "DO" or words[8] != "BY" or units is None:
                        raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
                    rows.append((words[2], float(words[3]) / units, float(words[4]) / units,
                                 int(words[7]), int(words[9]),
                                 float(words[11]) / units if len(words) > 12 and words[10] == "STEP" else 0.0,
                                 float(words[12]) / units if len(words) > 12 and words[10] == "STEP" else 0.0))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                closed = True
                break
            record += words
            if record[-1] != ";":
                continue
            components.append(parse_component(path, number, record, units))
            record = []
    if units is None or die is None:
        raise ReadError(f"{path} has no UNITS or DIEAREA")
    if declared is None or not closed:
        raise ReadError(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        raise ReadError(f"{path} declares {declared} components and lists {len(components)}")
    return die, rows, components


def parse_component(path, number, record, units):
    if record[0] != "-" or len(record) < 4:
        raise ReadError(f"{path}:{number}: cannot read component '{' '.join(record[:6])}'")
    for i, word in enumerate(record):
        if word in ("PLACED", "FIXED", "COVER") and record[i + 1] == "(" and record[i + 4] == ")":
            return Component(record[1].replace("\\", ""), record[2], word,
                             float(record[i + 2]) / units, float(record[i + 3]) / units, record[i + 5])
        if word == "UNPLACED":
            return Component(record[1].replace("\\", ""), record[2], word, None, None, "N")
    raise ReadError(f"{path}:{number}: component {record[1]} has no placement")


def read_layout(path, masters):
    die, rows, components = read_def(path)
    print(f"def {path}")
    print(f"instances {len(components)}")
    unknown = sorted({c.master for c in components if c.master not in masters})
    if unknown:
        raise ReadError(f"{path}: no LEF view of {', '.join(unknown[:4])}")
    unplaced = [c.name for c in components if c.status == "UNPLACED"]
    if unplaced:
        raise ReadError(f"{path}: {len(unplaced)} instances are not placed, such as {unplaced[0]}")
    other = sorted({c.master for c in components if kind_of(masters[c.master]) == "other"})
    if other:
        raise ReadError(f"{path}: masters of unexpected class, {', '.join(other[:4])}")
    return die, rows, components


def box_of(component, master):
    width, height = master.width, master.height
    if component.orient in SWAPPED_ORIENTS:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def row_boxes(rows, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ReadError(f"row site {site} has no LEF view")
        width, height = sites[site]
        boxes.append((x, y, x + max(step_x, width) * (count_x - 1) + width,
                      y + max(step_y, height) * (count_y - 1) + height))
    return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def kind_of(master):
    if master.kind.startswith("BLOCK"):
        return "macro"
    if master.kind == "CORE WELLTAP":
        return "tap"
    if master.kind == "CORE SPACER":
        return "fill"
    if master.kind.startswith("CORE") or master.kind.startswith("ENDCAP"):
        return "cell"
    return "other"


class Verdict:
    def __init__(self):
        self.failed = []
        self.passed = []

    def judge(self, name, ok, text):
        print(f"{name} {text} {'pass' if ok else 'FAIL'}")
        (self.passed if ok else self.failed).append(name)


def check_slvt(components, masters, verdict, name):
    cells = [c for c in components if kind_of(masters[c.master]) == "cell"]
    slvt = [c for c in cells if c.master.endswith("_SL")]
    print(f"standard_cells {len(cells)}")
    print(f"slvt_cells {len(slvt)}")
    if not cells:
        raise ReadError("the layout holds no standard cell")
    share = 100.0 * len(slvt) / len(cells)
    verdict.judge(name, share <= SLVT_LIMIT_PCT, f"{share:.2f} (at most {SLVT_LIMIT_PCT:.0f})")
    return cells, slvt


def check_utilisation(components, masters, core, verdict):
    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0}
    for component in components:
        master = masters[component.master]
        kind = kind_of(master)
        if kind in area:
            area[kind] += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"core_um {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    print(f"core_area_um2 {core_area:.3f}")
    for kind in ("cell", "tap", "macro"):
        print(f"{kind}_area_um2 {area[kind]:.3f}")
    if core_area <= 0:
        raise ReadError("the core area is empty")
    utilisation = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    low = UTILISATION_TARGET_PCT - UTILISATION_TOLERANCE_PCT
    high = UTILISATION_TARGET_PCT + UTILISATION_TOLERANCE_PCT
    verdict.judge("utilisation_pct", low <= utilisation <= high, f"{utilisation:.2f} ({low:.0f} to {high:.0f})")


def check_channels(components, masters, die, rows, verdict):
    slices = {c.name: box_of(c, masters[c.master]) for c in components if c.master == SLICE_MASTER}
    print(f"slices {len(slices)}")
    if len(slices) != 8:
        verdict.judge("slice_count", False, f"{len(slices)} (8)")
        return len(slices)
    logic = rows + [box_of(c, masters[c.master]) for c in components
                    if kind_of(masters[c.master]) in ("cell", "tap")]
    middle = sum((box[1] + box[3]) / 2 for box in slices.values()) / len(slices)
    lower = sorted((name for name, box in slices.items() if box[3] <= middle), key=lambda name: slices[name][0])
    upper = sorted((name for name, box in slices.items() if box[1] >= middle), key=lambda name: slices[name][0])
    if len(lower) != 4 or len(upper) != 4:
        verdict.judge("slice_rows", False, f"{len(lower)} below and {len(upper)} above the middle (4 and 4)")
        return len(slices)

    # gaps between neighbours in a row are channels whatever they hold
    for row in (lower, upper):
        for left, right in zip(row, row[1:]):
            width = slices[right][0] - slices[left][2]
            gap = (min(slices[left][2], slices[right][0]), max(slices[left][1], slices[right][1]),
                   max(slices[left][2], slices[right][0]), min(slices[left][3], slices[right][3]))
            crowded = sum(1 for box in logic if overlaps(box, gap))
            verdict.judge(f"channel_um {left} {right}", 0.0 <= width <= CHANNEL_LIMIT_UM,
                          f"{width:.3f} (0 to {CHANNEL_LIMIT_UM:.0f})")
            verdict.judge(f"channel_rows_and_cells {left} {right}", crowded == 0, f"{crowded} (none)")

    # a margin to the die edge is a channel only where rows or cells lie in it
    for row, outer in ((lower, "S"), (upper, "N")):
        edges = ((row[0], "W"), (row[-1], "E")) + tuple((name, outer) for name in row)
        for name, side in edges:
            box = slices[name]
            gap = {"W": (die[0], box[1], box[0], box[3]), "E": (box[2], box[1], die[2], box[3]),
                   "S": (box[0], die[1], box[2], box[1]), "N": (box[0], box[3], box[2], die[3])}[side]
            width = gap[2] - gap[0] if side in "WE" else gap[3] - gap[1]
            crowded = sum(1 for item in logic if overlaps(item, gap))
            if crowded:
                verdict.judge(f"edge_channel_um {name} {side}", 0.0 <= width <= CHANNEL_LIMIT_UM,
                              f"{width:.3f} over {crowded} rows or cells (0 to {CHANNEL_LIMIT_UM:.0f})")
            elif width < 0:
                verdict.judge(f"edge_margin_um {name} {side}", False, f"{width:.3f} (the slice leaves the die)")
            else:
                print(f"edge_margin_um {name} {side} {width:.3f} (no rows or cells, not a channel)")

    spine = min(slices[name][1] for name in upper) - max(slices[name][3] for name in lower)
    print(f"spine_height_um {spine:.3f}")
    return len(slices)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF views beside the kit's")
    parser.add_argument("--slice-def", help="the slice's final DEF, for the SLVT share of the whole chip")
    parser.add_argument("--expect-failure", choices=("figures", "read"),
                        help="exit 0 only when every figure misses, or when the input cannot be read")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    verdict = Verdict()
    try:
        for path in lefs + [arguments.def_path] + ([arguments.slice_def] if arguments.slice_def else []):
            if not os.path.isfile(path):
                raise ReadError(f"{path} is missing")
        masters = {}
        sites = {}
        for path in lefs:
            read_lef(path, masters, sites, path in arguments.lef)
        die, rows, components = read_layout(arguments.def_path, masters)
        print(f"die_um {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
        cells, slvt = check_slvt(components, masters, verdict, "slvt_share_pct")
        boxes = row_boxes(rows, sites)
        if arguments.level == "slice":
            if not boxes:
                raise ReadError("the slice has no rows")
            core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            check_utilisation(components, masters, core, verdict)
        else:
            copies = check_channels(components, masters, die, boxes, verdict)
            if arguments.slice_def:
                slice_components = read_layout(arguments.slice_def, masters)[2]
                slice_cells = [c for c in slice_components if kind_of(masters[c.master]) == "cell"]
                slice_slvt = sum(1 for c in slice_cells if c.master.endswith("_SL"))
                total = len(cells) + copies * len(slice_cells)
                share = 100.0 * (len(slvt) + copies * slice_slvt) / total
                print(f"chip_standard_cells {total}")
                verdict.judge("chip_slvt_share_pct", share <= SLVT_LIMIT_PCT, f"{share:.2f} (at most {SLVT_LIMIT_PCT:.0f})")
    except (ReadError, OSError, ValueError, IndexError) as error:
        reason = f"cannot read the layout: {error}"
        if arguments.expect_failure == "read":
            print(f"CHECK PASS: the bad input was rejected ({reason})")
            return 0
        print(f"CHECK FAIL: {reason}")
        return 1

    if arguments.expect_failure == "read":
        print("CHECK FAIL: the bad input was read without complaint")
        return 1
    if arguments.expect_failure == "figures":
        if verdict.passed or not verdict.failed:
            print(f"CHECK FAIL: the bad input passed {', '.join(verdict.passed) or 'every figure'}")
            return 1
        print(f"CHECK PASS: the bad input missed all {len(verdict.failed)} targets")
        return 0
    if verdict.failed:
        print(f"CHECK FAIL: {len(verdict.failed)} targets missed, first {verdict.failed[0]}")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
