#!/usr/bin/env python3
"""Leakage of a level's cells by threshold flavour, from the kit's Liberty.

Each cell's leakage is the mean of its state-dependent leakage_power values at
the named corner; instances are counted from the level's final netlist. The
SRAMs' and the slice macro's own leakage is left out (the SRAM views give
none, and the slice counts at its own level). Prints one line a flavour and
the total, in microwatts, and fails on a netlist cell that no Liberty names.
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}


def read_lib(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = stream.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scale = {'pW': 1e-6, 'nW': 1e-3, 'uW': 1.0, 'mW': 1e3}[unit.group(1)] if unit else None
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
        start = match.end()
        following = text.find('\n  cell (', start)
        body = text[start:following if following > 0 else len(text)]
        values = [float(v) for v in re.findall(r'leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*"?([-0-9.eE+]+)', body)]
        single = re.search(r'cell_leakage_power\s*:\s*([-0-9.eE+]+)', body)
        if values:
            cells[match.group(1)] = sum(values) / len(values) * scale
        elif single:
            cells[match.group(1)] = float(single.group(1)) * scale
    if scale is None:
        sys.exit(f'leakage: no leakage_power_unit in {path}')
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--corner', required=True, choices=['SS', 'TT', 'FF'])
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM'))
    args = parser.parse_args()

    leakage = {}
    for path in glob.glob(os.path.join(args.lib_dir, f'asap7sc7p5t_*_{args.corner}_nldm_2*.lib*')):
        leakage.update(read_lib(path))
    if not leakage:
        sys.exit(f'leakage: no Liberty for corner {args.corner} in {args.lib_dir}')

    counts = collections.Counter()
    with open(args.netlist) as stream:
        for line in stream:
            match = re.match(r'\s*(\w+)\s+[\\\w]', line)
            if match and match.group(1).endswith(('_ASAP7_75t_L', '_ASAP7_75t_R', '_ASAP7_75t_SL')):
                counts[match.group(1)] += 1
    if not counts:
        sys.exit(f'leakage: no kit cells in {args.netlist}')
    by_flavour = collections.defaultdict(float)
    cells = collections.Counter()
    for name, count in counts.items():
        if name not in leakage:
            sys.exit(f'leakage: no Liberty leakage for {name}')
        flavour = FLAVOURS[name.rsplit('_', 1)[1]]
        by_flavour[flavour] += count * leakage[name]
        cells[flavour] += count
    total = sum(by_flavour.values())
    count = sum(cells.values())
    for flavour in ('LVT', 'RVT', 'SLVT'):
        print(f'{flavour:5s} cells {cells[flavour]:7d} ({100.0 * cells[flavour] / count:5.2f}%) '
              f'leakage {by_flavour[flavour]:9.2f} uW ({100.0 * by_flavour[flavour] / total:5.1f}%)')
    print(f'total cells {count:7d} leakage {total:9.2f} uW at {args.corner}')


if __name__ == '__main__':
    main()
