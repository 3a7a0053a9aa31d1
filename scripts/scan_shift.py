#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

PASS_THROUGH = re.compile(r'^(BUF|HB)')
INVERTING = re.compile(r'^INV')
SCAN_FLOP = re.compile(r'^SDFH')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def tokens_of_connection(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        return [t.strip() for t in text[1:-1].split(',') if t.strip()]
    return [text] if text else []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []

    def port_bits(self, name):
        width = self.ports.get(name)
        if width is None:
            return []
        if width == 1:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


def parse(path):
    text = Path(path).read_text()
    text = re.sub(r'//[^\n]*', '', text)
    modules = {}
    for body in re.findall(r'\bmodule\b(.*?)\bendmodule\b', text, re.S):
        module = parse_module(body, path)
        modules[module.name] = module
    return modules


def parse_module(body, path):
    header, _, rest = body.partition(';')
    module = Module(header.split('(')[0].strip())
    for statement in split_statements(rest):
        declaration = re.match(r'^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        if declaration:
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else 1
            for name in declaration.group(5).split(','):
                module.ports[name.strip()] = width
            continue
        if re.match(r'^(wire|reg|supply0|supply1|tri)\b', statement):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=')
            module.instances.append(('assign', 'assign', {'A': [right.strip()], 'Y': [left.strip()]}))
            continue
        instance = re.match(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not instance:
            raise SystemExit(f'scan: cannot read "{statement[:80]}" in {path}')
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(([^()]*)\)', instance.group(3)):
            pins[pin] = tokens_of_connection(connection)
        module.instances.append((instance.group(1), instance.group(2), pins))
    return module


# escaped names may hold a semicolon, so split outside them only
def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
            current.append(character)
        elif character == ';':
            statement = ''.join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(character)
    return statements


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.sinks = {}
        for name, module in modules.items():
            sinks = {}
            for cell, instance, pins in module.instances:
                for pin, nets in pins.items():
                    if cell in modules:
                        bits = modules[cell].port_bits(pin)
                        if len(bits) != len(nets):
                            raise SystemExit(f'scan: {instance}.{pin} has {len(nets)} bits, {cell} has {len(bits)}')
                        for bit, net in zip(bits, nets):
                            sinks.setdefault(net, []).append((cell, instance, bit, pins))
                    elif len(nets) == 1:
                        sinks.setdefault(nets[0], []).append((cell, instance, pin, pins))
            self.sinks[name] = sinks

    def is_input(self, cell, pin):
        if cell in self.modules:
            return False
        if cell == 'assign':
            return pin == 'A'
        if SCAN_FLOP.match(cell):
            return pin in ('D', 'SI', 'SE', 'CLK')
        if PASS_THROUGH.match(cell) or INVERTING.match(cell):
            return pin == 'A'
        return False

    # follow a net through buffers, inverters and block boundaries to the
    # scan inputs and scan outputs it reaches
    def reach(self, module, net, path, inversions, found, depth=0):
        if depth > 64:
            raise SystemExit(f'scan: buffer path too deep at {net}')
        mod = self.modules[module]
        port = re.match(r'^(\w+)(\[\d+\])?$', net)
        if port and port.group(1) == 'scan_out' and 'scan_out' in mod.ports:
            if path:
                found.append(('exit', path[:-1], module, path[-1], net, inversions))
            else:
                found.append(('out', None, module, None, net, inversions))
        for cell, instance, pin, pins in self.sinks[module].get(net, []):
            if cell in self.modules:
                if pin.startswith('scan_in'):
                    self.reach(cell, pin, path + [(module, instance, pins)], inversions, found, depth + 1)
                continue
            if not self.is_input(cell, pin):
                continue
            if SCAN_FLOP.match(cell) and pin == 'SI':
                found.append(('flop', path, module, instance, pins, inversions))
            elif cell == 'assign' or PASS_THROUGH.match(cell) or INVERTING.match(cell):
                for next_net in pins.get('Y', []):
                    self.reach(module, next_net, path, inversions + (1 if INVERTING.match(cell) else 0), found, depth + 1)


class ChainError(Exception):
    pass


def trace_chains(design, count):
    chains = []
    for k in range(count):
        try:
            length, inversions, flops = design_trace(design, f'scan_in[{k}]', f'scan_out[{k}]')
            chains.append({'chain': k, 'length': length, 'inversions': inversions, 'flops': flops})
        except ChainError as error:
            chains.append({'chain': k, 'error': str(error)})
    return chains


def design_trace(design, scan_in, scan_out):
    module = design.top
    net = scan_in
    path = []
    length = 0
    inversions = 0
    flops = []
    seen = set()
    while True:
        found = []
        design.reach(module, net, path, 0, found)
        if len(found) != 1:
            names = [f[4] if f[0] == 'out' else str(f[3][1] if f[0] == 'exit' else f[3]) for f in found]
            raise ChainError(f'net {net} in {module} reaches {len(found)} scan loads ({", ".join(names) or "none"})')
        kind, new_path, new_module, instance, detail, added = found[0]
        inversions += added
        if kind == 'out':
            if detail != scan_out:
                raise ChainError(f'ends at {detail}, not {scan_out}')
            return length, inversions, flops
        if kind == 'exit':
            upper_module, _, pins = instance
            name = detail.split('[')[0]
            bits = design.modules[new_module].port_bits(name)
            net = pins[name][bits.index(detail)]
            module = upper_module
            path = new_path
            continue
        path = new_path
        module = new_module
        key = (tuple(p[1] for p in path), instance)
        if key in seen:
            raise ChainError(f'loops at {instance}')
        seen.add(key)
        length += 1
        inversions += 1
        flops.append('/'.join([p[1] for p in path] + [instance]))
        outputs = detail.get('QN', [])
        if len(outputs) != 1:
            raise ChainError(f'{instance} drives no QN net')
        net = outputs[0]


# cell models

def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            group = None
            for line in handle:
                line = line.strip()
                match = re.match(r'^cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted and match.group(1) not in cells else None
                    if cell:
                        cells[cell] = {'pins': {}, 'ff': None, 'gate': False}
                    pin = None
                    group = None
                    continue
                if cell is None:
                    continue
                if line.startswith('clock_gating_integrated_cell'):
                    cells[cell]['gate'] = True
                match = re.match(r'^(pin|ff|latch|statetable)\s*\(\s*"?([^)"]*)"?', line)
                if match:
                    group = match.group(1)
                    if group == 'pin':
                        pin = match.group(2).strip()
                        cells[cell]['pins'][pin] = {}
                    elif group == 'ff':
                        cells[cell]['ff'] = {'state': [s.strip() for s in match.group(2).split(',')]}
                    elif group == 'latch':
                        cells[cell]['latch'] = True
                    continue
                match = re.match(r'^(direction|function|clocked_on|next_state)\s*:\s*"?([^";]*)"?\s*;', line)
                if match:
                    key, value = match.groups()
                    if key in ('clocked_on', 'next_state') and group == 'ff':
                        cells[cell]['ff'][key] = value.strip()
                    elif key in ('direction', 'function') and group == 'pin' and pin:
                        cells[cell]['pins'][pin][key] = value.strip()
    return cells


def verilog_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b(\d)\b', r"1'b\1", expression)


def cell_model(name, cell):
    pins = cell['pins']
    inputs = [p for p, a in pins.items() if a.get('direction') == 'input']
    outputs = [p for p, a in pins.items() if a.get('direction') == 'output']
    ports = [f'  input  {p}' for p in inputs] + [f'  output {p}' for p in outputs]
    lines = [f'module {name} (', ',\n'.join(ports), ');']
    if cell['gate']:
        enables = [p for p in inputs if p != 'CLK']
        lines += ['  reg enable_latched;',
                  f'  always @(CLK or {" or ".join(enables)}) if (!CLK) enable_latched = {" | ".join(enables)};',
                  '  assign GCLK = CLK & enable_latched;']
    elif cell['ff']:
        state = cell['ff']['state']
        lines += [f'  reg {state[0]};',
                  f'  always @(posedge {cell["ff"]["clocked_on"]}) {state[0]} <= {verilog_expression(cell["ff"]["next_state"])};']
        if len(state) > 1:
            lines.append(f'  wire {state[1]} = ~{state[0]};')
        for pin in outputs:
            lines.append(f'  assign {pin} = {verilog_expression(pins[pin]["function"])};')
    elif cell.get('latch'):
        raise SystemExit(f'scan: no model for latch {name}')
    else:
        for pin in outputs:
            function = pins[pin].get('function')
            if function:
                lines.append(f'  assign {pin} = {verilog_expression(function)};')
    lines.append('endmodule\n')
    return '\n'.join(lines)


def write_models(modules, liberty, skip, output):
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules and cell != 'assign' and cell not in skip:
                used.add(cell)
    cells = liberty_cells(liberty, used)
    # tap and filler cells have a layout view only and carry no signal
    physical = sorted(c for c in used - set(cells) if PHYSICAL_ONLY.match(c))
    missing = sorted(used - set(cells) - set(physical))
    if missing:
        raise SystemExit(f'scan: no Liberty view of {", ".join(missing)}')
    text = '`timescale 1ns/1ps\n\n' + '\n'.join(cell_model(name, cells[name]) for name in sorted(cells))
    text += ''.join(f'\nmodule {name};\nendmodule\n' for name in physical)
    Path(output).write_text(text)
    return len(cells)


def count_scan_flops(modules, name):
    total = 0
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            total += count_scan_flops(modules, cell)
        elif SCAN_FLOP.match(cell):
            total += 1
    return total


def prepare(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(parse(path))
    design = Design(modules, arguments.top)
    count = arguments.chains
    chains = trace_chains(design, count)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = write_models(modules, arguments.liberty, set(arguments.skip_model), build / 'cells.v')
    traced = [c['length'] for c in chains if 'length' in c]
    total = count_scan_flops(modules, arguments.top)
    longest = max(traced) if traced else 1
    cycles = 2 * longest + arguments.margin
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(count) for _ in range(cycles)]
    digits = (count + 3) // 4
    (build / 'pattern.hex').write_text(''.join(f'{word:0{digits}x}\n' for word in pattern))
    (build / 'chains.json').write_text(json.dumps({'chains': chains, 'cycles': cycles, 'count': count, 'flops': total,
                                                   'pattern': [f'{word:x}' for word in pattern]}, indent=1))
    print(f'scan: {len(modules)} modules, {models} cell models, {cycles} shift cycles')
    for chain in chains:
        if 'error' in chain:
            print(f'scan: chain {chain["chain"]} trace failed: {chain["error"]}')
    return 0


# the bench prints one line a cycle, "SHIFT t bits" with scan_out[count-1]
# first; a sample taken after clock edge t shows the bit shifted in at edge
# t - length + 1, inverted when the chain's inversion count is odd
def check(arguments):
    data = json.loads(Path(arguments.build, 'chains.json').read_text())
    count = data['count']
    pattern = [int(word, 16) for word in data['pattern']]
    samples = {}
    for line in Path(arguments.log).read_text(errors='replace').splitlines():
        match = re.match(r'^SHIFT\s+(\d+)\s+([01xXzZ]+)\s*$', line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    failed = 0
    if len(samples) < data['cycles']:
        print(f'scan: {len(samples)} of {data["cycles"]} cycles in the log')
        failed += 1
    for chain in data['chains']:
        k = chain['chain']
        if 'error' in chain:
            print(f'chain {k:2d}  trace error: {chain["error"]}  FAIL')
            failed += 1
            continue
        length = chain['length']
        parity = chain['inversions'] % 2
        observed = [samples.get(t, 'x' * count)[k] if k < len(samples.get(t, '')) else 'x' for t in range(data['cycles'])]
        unknown = sum(1 for t in range(length - 1, data['cycles']) if observed[t] not in '01')
        wrong = sum(1 for t in range(length - 1, data['cycles'])
                    if observed[t] in '01' and int(observed[t]) != ((pattern[t - length + 1] >> k) & 1) ^ parity)
        measured = measure(observed, [(word >> k) & 1 for word in pattern])
        verdict = 'PASS' if unknown == 0 and wrong == 0 and measured == (length, parity) else 'FAIL'
        failed += verdict == 'FAIL'
        found = f'{measured[0]} flops, parity {measured[1]}' if measured else 'no match'
        print(f'chain {k:2d}  length {length:5d}  inversions {chain["inversions"]:5d}  parity {parity}  '
              f'checked {data["cycles"] - length + 1}  unknown {unknown}  wrong {wrong}  simulated {found}  {verdict}')
    stitched = sum(chain.get('length', 0) for chain in data['chains'])
    print(f'scan: {stitched} of {data["flops"]} scan flops on the chains')
    if stitched != data['flops']:
        failed += 1
    print('SCAN FAIL' if failed else 'SCAN PASS')
    return 1 if failed else 0


# the delay and polarity at which scan_out follows scan_in, found from the
# simulation alone, so that a trace error cannot hide behind itself
def measure(observed, bits):
    cycles = len(observed)
    for delay in range(cycles - 16):
        for parity in (0, 1):
            window = range(delay, cycles)
            if all(observed[t] in '01' and int(observed[t]) == bits[t - delay] ^ parity for t in window):
                return (delay + 1, parity)
    return None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    setup = commands.add_parser('prepare')
    setup.add_argument('--netlist', action='append', required=True)
    setup.add_argument('--top', required=True)
    setup.add_argument('--chains', type=int, required=True)
    setup.add_argument('--liberty', action='append', required=True)
    setup.add_argument('--skip-model', action='append', default=[])
    setup.add_argument('--build', required=True)
    setup.add_argument('--margin', type=int, default=64)
    setup.add_argument('--seed', type=int, default=1)
    verify = commands.add_parser('check')
    verify.add_argument('--build', required=True)
    verify.add_argument('--log', required=True)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == 'prepare' else check(arguments)


if __name__ == '__main__':
    sys.exit(main())
