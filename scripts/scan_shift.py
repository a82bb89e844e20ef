#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist"""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Cells that carry no logic
PHYSICAL_CELLS = re.compile(r'^(FILLER|FILLERxp5|TAPCELL|DECAP)')

# Kit model files; dff.v repeats cells of the sequential file and is left out
KIT_MODEL_FILES = ['asap7sc7p5t_INVBUF_RVT_TT_201020.v', 'asap7sc7p5t_SIMPLE_RVT_TT_201020.v',
                   'asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_OA_RVT_TT_201020.v',
                   'asap7sc7p5t_SEQ_RVT_TT_220101.v', 'empty.v']

# Scan chain ports and clock roots of each level
LEVELS = {
    'bpd_partition': {'chains': 7, 'clocks': ['core_clk']},
    'bpd_cluster': {'chains': 8, 'clocks': ['core_clk', 'ring_clk']},
}


class TraceError(Exception):
    pass


def say(message):
    print(message, flush=True)


# Cell library

class Library:
    """Port directions and kinds of the cells that the models define"""

    def __init__(self):
        self.ports = {}    # cell -> {pin: (direction, msb, lsb)}
        self.order = {}    # cell -> pins in declaration order
        self.kind = {}     # cell -> buffer, inverter or None
        self.source = {}   # cell -> model file

    def read(self, path, skip_known=False):
        text = strip_comments(Path(path).read_text())
        taken = []
        for match in re.finditer(r'\bmodule\s+(\w+)\s*(.*?)\bendmodule\b', text, re.S):
            name, body = match.group(1), match.group(2)
            if name in self.ports:
                if skip_known:
                    continue
                raise SystemExit(f'error: cell {name} is defined in {self.source[name]} and {path}')
            ports, order = parse_port_declarations(body)
            self.ports[name] = ports
            self.order[name] = order
            self.kind[name] = classify_cell(body, ports)
            self.source[name] = str(path)
            taken.append(name)
        return taken

    def has(self, cell):
        return cell in self.ports

    def direction(self, cell, pin):
        return self.ports[cell][pin][0]


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def parse_port_declarations(body):
    ports = {}
    order = []
    declaration = re.compile(r'\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*'
                             r'([\w\s,]+?)(?=[;)]|\binput\b|\boutput\b|\binout\b)')
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in re.split(r'[\s,]+', names.strip()):
            if not name or name in ('wire', 'reg', 'logic'):
                continue
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            order.append(name)
    return ports, order


def classify_cell(body, ports):
    """A single buf or not from the one input to the one output"""
    function = body.split('specify')[0]
    primitives = re.findall(r'\b(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(([^;]*)\)\s*;', function)
    inputs = [pin for pin, spec in ports.items() if spec[0] == 'input']
    outputs = [pin for pin, spec in ports.items() if spec[0] == 'output']
    if len(primitives) != 1 or len(inputs) != 1 or len(outputs) != 1:
        return None
    gate, terminals = primitives[0]
    terminals = [item.strip() for item in terminals.split(',')]
    if terminals != [outputs[0], inputs[0]]:
        return None
    return {'buf': 'buffer', 'not': 'inverter'}.get(gate)


def build_library(kit_models, models_dir, netlist_cells, work):
    """Read the kit's models and the bench models, and wrap the cells of the
    other threshold flavours around the RVT models"""
    library = Library()
    files = []
    for name in KIT_MODEL_FILES:
        path = Path(kit_models) / name
        if not path.is_file():
            raise SystemExit(f'error: kit model {path} not found')
        library.read(path)
        files.append(str(path))
    for path in sorted(Path(models_dir).glob('*.v')):
        taken = library.read(path, skip_known=True)
        if taken:
            files.append(str(path))
        else:
            say(f'models: {path.name} skipped, the kit models its cells')

    # Wrap the LVT and SLVT cells around the RVT models
    wrappers = []
    for cell in sorted(netlist_cells):
        if library.has(cell):
            continue
        base = re.sub(r'_ASAP7_75t_(L|SL)$', '_ASAP7_75t_R', cell)
        if base == cell or not library.has(base):
            continue
        pins = library.order[base]
        lines = [f'module {cell} ({", ".join(pins)});']
        for pin in pins:
            lines.append(f'  {library.ports[base][pin][0]} {pin};')
        connections = ', '.join(f'.{pin}({pin})' for pin in pins)
        lines.append(f'  {base} rvt ({connections});')
        lines.append('endmodule')
        wrappers.append('\n'.join(lines))
        library.ports[cell] = library.ports[base]
        library.order[cell] = pins
        library.kind[cell] = library.kind[base]
        library.source[cell] = 'wrapper'
    wrapper_file = Path(work) / 'cell_flavours.v'
    wrapper_file.write_text('// Generated by scripts/scan_shift.py: LVT and SLVT cells on the RVT models\n'
                            '`timescale 1ns/10ps\n\n' + '\n\n'.join(wrappers) + '\n')
    files.append(str(wrapper_file))
    say(f'models: {len(library.ports)} cells, {len(wrappers)} flavour wrappers')
    return library, files


# Netlist

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S')


class Instance:
    __slots__ = ('cell', 'name', 'pins', 'start', 'end')

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}     # pin -> nets, most significant first
        self.start = start
        self.end = start


class Netlist:
    """One flat module of a structural netlist"""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.name = None
        self.ports = {}      # port -> (direction, msb, lsb)
        self.port_order = []
        self.buses = {}      # wire or port -> (msb, lsb)
        self.instances = []
        self.by_name = {}
        self.assigns = []    # (net, net or constant), one bit each
        self.parse()

    def parse(self):
        if '/*' in self.text or '//' in self.text:
            self.text = strip_comments(self.text)
        tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(self.text)]
        position = 0
        count = len(tokens)
        modules = 0

        def take(expected=None):
            nonlocal position
            if position >= count:
                raise SystemExit(f'error: {self.path}: unexpected end of file')
            token, offset = tokens[position]
            if expected is not None and token != expected:
                raise SystemExit(f'error: {self.path}: expected "{expected}" at offset {offset}, found "{token}"')
            position += 1
            return token

        def peek():
            return tokens[position][0] if position < count else None

        def identifier(token):
            return token[1:] if token.startswith('\\') else token

        def read_range():
            take('[')
            msb = int(take())
            take(':')
            lsb = int(take())
            take(']')
            return msb, lsb

        def read_expression():
            """Bits of an expression, most significant first"""
            token = take()
            if token == '{':
                bits = []
                while True:
                    bits.extend(read_expression())
                    token = take()
                    if token == '}':
                        return bits
                    if token != ',':
                        raise SystemExit(f'error: {self.path}: bad concatenation near "{token}"')
            if re.match(r"\d+'", token):
                return constant_bits(token)
            if token == ')':
                position_back()
                return []
            name = identifier(token)
            if peek() == '[':
                take('[')
                high = int(take())
                if peek() == ':':
                    take(':')
                    low = int(take())
                    take(']')
                    step = -1 if high >= low else 1
                    return [f'{name}[{index}]' for index in range(high, low + step, step)]
                take(']')
                return [f'{name}[{high}]']
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            return [name]

        def position_back():
            nonlocal position
            position -= 1

        while position < count:
            token, offset = tokens[position]
            if token == 'module':
                modules += 1
                if modules > 1:
                    raise SystemExit(f'error: {self.path}: more than one module; a flat netlist is expected')
                take()
                self.name = identifier(take())
                take('(')
                while peek() != ')':
                    name = take()
                    if name != ',':
                        self.port_order.append(identifier(name))
                take(')')
                take(';')
            elif token in ('input', 'output', 'inout', 'wire'):
                take()
                msb = lsb = None
                if peek() == '[':
                    msb, lsb = read_range()
                while True:
                    name = identifier(take())
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    if token != 'wire':
                        self.ports[name] = (token, msb, lsb)
                    separator = take()
                    if separator == ';':
                        break
            elif token == 'assign':
                take()
                target = read_expression()
                take('=')
                value = read_expression()
                take(';')
                if len(target) != len(value):
                    raise SystemExit(f'error: {self.path}: assign of unequal widths at offset {offset}')
                self.assigns.extend(zip(target, value))
            elif token == 'endmodule':
                take()
            else:
                cell = identifier(take())
                if peek() == '#':
                    raise SystemExit(f'error: {self.path}: parameters on instance of {cell} are not handled')
                instance = Instance(cell, identifier(take()), offset)
                take('(')
                while peek() != ')':
                    if peek() == ',':
                        take()
                        continue
                    take('.')
                    pin = identifier(take())
                    take('(')
                    bits = read_expression() if peek() != ')' else []
                    take(')')
                    instance.pins[pin] = bits
                take(')')
                take(';')
                instance.end = tokens[position - 1][1] + 1
                self.instances.append(instance)
                self.by_name[instance.name] = instance

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{index}]' for index in range(msb, lsb + step, step)]

    def cells(self):
        return {instance.cell for instance in self.instances}

    def connect(self, library, modules):
        """Driver and loads of every net"""
        self.driver = {}
        self.loads = {}
        for port, (direction, msb, lsb) in self.ports.items():
            for bit in self.port_bits(port):
                if direction == 'input':
                    self.driver[bit] = ('port', port, bit)
                else:
                    self.loads.setdefault(bit, []).append(('port', port, bit))
        for target, value in self.assigns:
            if target in self.driver:
                raise SystemExit(f'error: net {target} has two drivers')
            self.driver[target] = ('assign', value)
            if not value.startswith('const:'):
                self.loads.setdefault(value, []).append(('assign', target, None))
        for instance in self.instances:
            ports = modules.get(instance.cell) or library.ports.get(instance.cell)
            if ports is None:
                if PHYSICAL_CELLS.match(instance.cell):
                    continue
                raise SystemExit(f'error: no model for cell {instance.cell} ({instance.name})')
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise SystemExit(f'error: {instance.cell} has no pin {pin} ({instance.name})')
                if not bits:
                    continue
                direction, msb, lsb = ports[pin]
                names = pin_bit_names(pin, msb, lsb)
                if len(names) != len(bits):
                    raise SystemExit(f'error: {instance.name}.{pin} connects {len(bits)} bits to {len(names)}')
                for name, net in zip(names, bits):
                    if net.startswith('const:'):
                        continue
                    if direction == 'output':
                        if net in self.driver:
                            raise SystemExit(f'error: net {net} has two drivers')
                        self.driver[net] = ('pin', instance, name)
                    else:
                        self.loads.setdefault(net, []).append(('pin', instance, name))

    def net_of(self, instance, pin_bit):
        """Net on one bit of a pin, or None"""
        pin, index = split_bit(pin_bit)
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if index is None:
            return bits[0]
        ports = self.modules.get(instance.cell) or self.library.ports[instance.cell]
        names = pin_bit_names(pin, ports[pin][1], ports[pin][2])
        return bits[names.index(pin_bit)]


def constant_bits(token):
    width, value = token.split("'", 1)
    value = value.lstrip('sS')
    base, digits = value[0].lower(), value[1:].replace('_', '')
    width = int(width)
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(char if char in 'xXzZ' else format(int(char, 16), '04b') for char in digits)
    else:
        bits = format(int(digits, {'d': 10, 'o': 8}[base]), 'b')
    bits = bits.rjust(width, '0')[-width:]
    return [f'const:{bit.lower()}' for bit in bits]


def pin_bit_names(pin, msb, lsb):
    if msb is None:
        return [pin]
    step = -1 if msb >= lsb else 1
    return [f'{pin}[{index}]' for index in range(msb, lsb + step, step)]


def split_bit(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def simulation_copy(netlist, path, edits=()):
    """The netlist without fill and tap cells, with edits as (start, end, text)"""
    text = netlist.text
    cuts = [(instance.start, instance.end, '') for instance in netlist.instances if PHYSICAL_CELLS.match(instance.cell)]
    cuts.extend(edits)
    cuts.sort()
    parts = []
    last = 0
    for start, end, replacement in cuts:
        if start < last:
            raise SystemExit('error: overlapping netlist edits')
        parts.append(text[last:start])
        parts.append(replacement)
        last = end
    parts.append(text[last:])
    Path(path).write_text(''.join(parts))


def pin_span(text, pin):
    """Span of one pin's connection in an instance's text"""
    match = re.search(r'(?<=[\s,(])\.' + re.escape(pin) + r'\s*\(', text)
    if not match:
        return None
    depth = 0
    index = match.end() - 1
    while True:
        char = text[index]
        if char == '(':
            depth += 1
        elif char == ')':
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
        index += 1


def replace_pin(netlist, instance, pin, expression):
    """Edit that reconnects one pin of an instance"""
    span = pin_span(netlist.text[instance.start:instance.end], pin)
    if span is None:
        raise SystemExit(f'error: pin {pin} of {instance.name} not found in the netlist text')
    return (instance.start + span[0], instance.start + span[1], f'.{pin}({expression})')


def reconnect(text, changes):
    """An instance's text with some pins reconnected"""
    for pin, expression in changes.items():
        span = pin_span(text, pin)
        if span is None:
            raise SystemExit(f'error: pin {pin} not found in "{text[:60]}"')
        text = text[:span[0]] + f'.{pin}({expression})' + text[span[1]:]
    return text


# Chain tracing

def kind_of(netlist, instance):
    cell = instance.cell
    if cell in netlist.modules:
        return 'module'
    if re.match(r'^SDFH', cell):
        return 'rise_flop'
    if re.match(r'^SDFL', cell):
        return 'fall_flop'
    if re.match(r'^DLL', cell):
        return 'low_latch'
    if re.match(r'^DHL', cell):
        return 'high_latch'
    if re.match(r'^ICG', cell):
        return 'clock_gate'
    return netlist.library.kind.get(cell)


def clock_source(netlist, start, cache):
    """Clock root port of a net and the number of inversions on the way"""
    path = []
    inverted = 0
    net = start
    while True:
        if net in cache:
            root, parity = cache[net]
            parity ^= inverted
            break
        path.append((net, inverted))
        if len(path) > 256:
            raise TraceError(f'clock trace from {start} does not end')
        source = netlist.driver.get(net)
        if source is None:
            raise TraceError(f'clock net {net} has no driver')
        if source[0] == 'port':
            root, parity = source[1], inverted
            break
        if source[0] == 'assign':
            net = source[1]
            if net.startswith('const:'):
                raise TraceError(f'clock trace from {start} ends on a constant')
            continue
        instance = source[1]
        kind = kind_of(netlist, instance)
        if kind == 'buffer':
            net = netlist.net_of(instance, 'A')
        elif kind == 'inverter':
            net = netlist.net_of(instance, 'A')
            inverted ^= 1
        elif kind == 'clock_gate':
            net = netlist.net_of(instance, 'CLK')
        else:
            raise TraceError(f'clock net {net} is driven by {instance.cell} {instance.name}')
        if net is None or net.startswith('const:'):
            raise TraceError(f'clock trace from {start} ends on a constant or open pin')

    # Note every net on the way
    for item, here in path:
        cache[item] = (root, parity ^ here)
    return root, parity


def trace_chain(netlist, chain, clocks, segments, cache):
    """Elements of one chain from scan_in to scan_out, as dicts"""
    out_net = f'scan_out[{chain}]'
    if out_net not in netlist.loads and out_net not in netlist.driver:
        raise TraceError(f'port scan_out[{chain}] is missing')
    elements = []
    net = out_net
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f'chain {chain} loops at net {net}')
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            raise TraceError(f'net {net} has no driver')
        if source[0] == 'port':
            if source[2] == f'scan_in[{chain}]':
                break
            raise TraceError(f'reaches input {source[2]} instead of scan_in[{chain}]')
        if source[0] == 'assign':
            if source[1].startswith('const:'):
                raise TraceError(f'net {net} is assigned a constant; the chain is not stitched')
            net = source[1]
            continue
        instance, pin = source[1], source[2]
        kind = kind_of(netlist, instance)
        if kind in ('buffer', 'inverter'):
            elements.append({'kind': kind, 'name': instance.name})
            net = netlist.net_of(instance, 'A')
        elif kind in ('rise_flop', 'fall_flop') and pin == 'QN':
            root, inverted = clock_source(netlist, netlist.net_of(instance, 'CLK'), cache)
            check_root(root, clocks, instance)
            elements.append({'kind': kind, 'name': instance.name, 'clock': root, 'clock_inverted': inverted})
            net = netlist.net_of(instance, 'SI')
        elif kind in ('low_latch', 'high_latch') and pin == 'Q':
            root, inverted = clock_source(netlist, netlist.net_of(instance, 'CLK'), cache)
            check_root(root, clocks, instance)
            elements.append({'kind': kind, 'name': instance.name, 'clock': root, 'clock_inverted': inverted})
            net = netlist.net_of(instance, 'D')
        elif kind == 'module' and pin.startswith('scan_out['):
            index = split_bit(pin)[1]
            if instance.cell not in segments:
                raise TraceError(f'no traced chains for {instance.cell}')
            root, inverted = clock_source(netlist, netlist.net_of(instance, 'core_clk'), cache)
            check_root(root, clocks, instance)
            inner = segments[instance.cell][index]
            elements.append({'kind': 'segment', 'name': f'{instance.name}/scan_in[{index}]..scan_out[{index}]',
                             'instance': instance.name, 'index': index, 'clock': root,
                             'clock_inverted': inverted, 'inner': inner})
            net = netlist.net_of(instance, f'scan_in[{index}]')
        elif instance.cell.startswith('TIE'):
            raise TraceError(f'net {net} is tied by {instance.cell} {instance.name}; the chain is not stitched')
        else:
            raise TraceError(f'net {net} is driven by {instance.cell} {instance.name} pin {pin}, '
                             f'which is not a chain element')
        if net is None or net.startswith('const:'):
            raise TraceError(f'the chain input of {elements[-1]["name"]} is '
                             f'{"tied to a constant" if net else "open"}')
    elements.reverse()
    return elements


def check_root(root, clocks, instance):
    if root not in clocks:
        raise TraceError(f'{instance.name} is clocked from {root}, not from {" or ".join(clocks)}')


def flatten(elements, inverted=0):
    """Chain elements with partition segments expanded, clock polarity folded in"""
    flat = []
    for element in elements:
        if element['kind'] == 'segment':
            flat.extend(flatten(element['inner'], inverted ^ element['clock_inverted']))
        else:
            item = dict(element)
            if 'clock_inverted' in item:
                item['clock_inverted'] ^= inverted
            flat.append(item)
    return flat


def chain_timing(flat):
    """Cycles from scan_in to scan_out, and inversion

    Time runs in half periods: rising edges at even times, falling at odd.
    The bench drives scan_in at each falling edge and samples scan_out just
    before each rising edge, so cycle k drives in slot 2k-1 and samples the
    end of the same slot. Each element maps the slot it is read in to the
    slot its input was read in."""
    def source_slot(sample):
        slot = sample
        for element in reversed(flat):
            kind = element['kind']
            if kind in ('rise_flop', 'fall_flop', 'low_latch', 'high_latch'):
                falling = (kind in ('fall_flop', 'low_latch')) ^ bool(element['clock_inverted'])
                edge_parity = 1 if falling else 0
                if kind.endswith('flop'):
                    edge = slot if slot % 2 == edge_parity else slot - 1
                    slot = edge - 1
                else:
                    # A latch is open in the slots of its edge's parity
                    if slot % 2 != edge_parity:
                        slot -= 1
        return (slot + 1) // 2

    reference = 10 ** 6
    delays = {cycle - source_slot(2 * cycle - 1) for cycle in (reference, reference + 1)}
    if len(delays) != 1:
        raise TraceError('chain timing differs between cycles')
    inversions = sum(1 for element in flat if element['kind'] in ('inverter', 'rise_flop', 'fall_flop'))
    return delays.pop(), inversions % 2


def trace_level(netlist, count, clocks, segments, label):
    chains = []
    failures = []
    cache = {}
    for chain in range(count):
        try:
            elements = trace_chain(netlist, chain, clocks, segments, cache)
            chains.append(elements)
        except TraceError as error:
            failures.append(f'{label} chain {chain}: cannot trace: {error}')
            chains.append(None)
    return chains, failures


def describe(elements):
    flat = flatten(elements)
    counts = {}
    for element in flat:
        counts[element['kind']] = counts.get(element['kind'], 0) + 1
    flops = counts.get('rise_flop', 0) + counts.get('fall_flop', 0)
    latches = counts.get('low_latch', 0) + counts.get('high_latch', 0)
    segments = sum(1 for element in elements if element['kind'] == 'segment')
    delay, inverted = chain_timing(flat)
    return {'flops': flops, 'latches': latches, 'inverters': counts.get('inverter', 0),
            'buffers': counts.get('buffer', 0), 'segments': segments, 'delay': delay, 'inverted': inverted}


# Cross-check with the flow's chain file

def read_chain_file(path):
    chains = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith('#'):
            header = line.lstrip('#').split()
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f'error: {path}:{number}: unparsed line: {line}')
        entry = {'position': int(fields[1]), 'name': fields[2].replace('\\', '')}
        if header and 'inverted' in header and len(fields) >= 4:
            entry['inverted'] = int(fields[3])
        chains.setdefault(int(fields[0]), []).append(entry)
    return chains


def cross_check(chains, path):
    listed = read_chain_file(path)
    problems = []
    if sorted(listed) != list(range(len(chains))):
        problems.append(f'{path} lists chains {sorted(listed)}, the netlist has {len(chains)}')
    for chain, elements in enumerate(chains):
        if elements is None or chain not in listed:
            continue
        traced = []
        inversions = 0
        for element in elements:
            if element['kind'] in ('buffer',):
                continue
            if element['kind'] == 'inverter':
                inversions += 1
                continue
            traced.append((element['name'], inversions % 2))
            if element['kind'].endswith('flop'):
                inversions += 1
            elif element['kind'] == 'segment':
                inversions += describe(element['inner'])['inverted']
        entries = sorted(listed[chain], key=lambda entry: entry['position'])
        names = [entry['name'] for entry in entries]
        if names != [name for name, _ in traced]:
            first = next((index for index, pair in enumerate(zip(names, traced)) if pair[0] != pair[1][0]),
                         min(len(names), len(traced)))
            listed_name = names[first] if first < len(names) else 'nothing'
            traced_name = traced[first][0] if first < len(traced) else 'nothing'
            problems.append(f'chain {chain}: {len(names)} elements listed, {len(traced)} traced; element {first} '
                            f'is {listed_name} in the file and {traced_name} in the netlist')
            continue
        for entry, (name, inverted) in zip(entries, traced):
            if 'inverted' in entry and entry['inverted'] != inverted:
                problems.append(f'chain {chain}: {name} is listed with inversion {entry["inverted"]}, '
                                f'traced {inverted}')
                break
    return problems


# Simulation

def run_simulator(top, files, work, log_path, timeout, echo):
    """Run the command that the make macro gives in SIM_COMMAND, and pass on
    the bench's progress lines"""
    command = os.environ.get('SIM_COMMAND')
    if not command:
        raise SystemExit('error: SIM_COMMAND is not set; run through make, which takes it from the tool layer')
    argument_file = Path(work).resolve() / 'sources.f'
    argument_file.write_text('\n'.join(item if item.startswith('+') else str(Path(item).resolve())
                                       for item in files) + '\n')
    environment = dict(os.environ, SIM_TOP=top, SIM_FILES=str(argument_file))
    started = time.time()
    process = subprocess.Popen(['sh', '-c', command], cwd=work, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors='replace', start_new_session=True)
    expired = []

    def stop():
        expired.append(True)
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    with open(log_path, 'w') as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(echo):
                say(f'bench: {line[len(echo):].strip()}')
    code = process.wait()
    timer.cancel()
    return ('timeout' if expired else code), time.time() - started


def scan_fault(netlist, chains, fault):
    """Edit for one fault on the middle flop of chain 0"""
    flops = [element for element in chains[0] if element['kind'].endswith('flop')]
    if not flops:
        raise SystemExit('error: chain 0 has no flop of this level to put a fault on')
    target = netlist.by_name[flops[len(flops) // 2]['name']]
    if fault == 'cut':
        say(f'fault: scan input of {target.name} tied low')
        return [replace_pin(netlist, target, 'SI', "1'b0")]
    if fault == 'swap':
        say(f'fault: scan and data inputs of {target.name} swapped')
        data = netlist.text[target.start:target.end]
        si_net = re.search(r'\.SI\s*\(([^()]*)\)', data).group(1)
        d_net = re.search(r'\.D\s*\(([^()]*)\)', data).group(1)
        return [replace_pin(netlist, target, 'SI', d_net), replace_pin(netlist, target, 'D', si_net)]
    if fault == 'enable':
        say(f'fault: scan enable of {target.name} tied low')
        return [replace_pin(netlist, target, 'SE', "1'b0")]
    raise SystemExit(f'error: unknown fault {fault}')


def main():
    parser = argparse.ArgumentParser(description='Shift a random pattern through every scan chain of a gate netlist')
    parser.add_argument('--level', required=True, choices=sorted(LEVELS))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--partition-netlist', help='netlist of bpd_partition, for the cluster')
    parser.add_argument('--chain-file', help="the flow's chain order file, for a cross-check")
    parser.add_argument('--kit-models', required=True, help="folder of the kit's cell models")
    parser.add_argument('--models', default=str(ROOT / 'tb/models'))
    parser.add_argument('--bench', default=str(ROOT / 'tb/gate/scan_shift_tb.sv'))
    parser.add_argument('--work', required=True)
    parser.add_argument('--observe', type=int, default=0, help='cycles observed after the longest chain fills')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--fault', choices=['cut', 'swap', 'enable'], help='apply one fault to a copy')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    level = LEVELS[args.level]
    say(f'scan shift: {args.level}, {level["chains"]} chains')

    # Read the netlists and the models
    started = time.time()
    partition = None
    if args.level == 'bpd_cluster':
        if not args.partition_netlist:
            raise SystemExit('error: the cluster needs --partition-netlist')
        partition = Netlist(args.partition_netlist)
    netlist = Netlist(args.netlist)
    cells = netlist.cells() | (partition.cells() if partition else set())
    library, model_files = build_library(args.kit_models, args.models, cells, work)
    say(f'netlists: read in {time.time() - started:.0f} s')

    # Trace the partition's chains, which the cluster's pass through
    failures = []
    segments = {}
    sources = []
    if partition:
        partition.library = library
        partition.modules = {}
        partition.connect(library, {})
        part_chains, part_failures = trace_level(partition, LEVELS['bpd_partition']['chains'], ['core_clk'], {},
                                                 'bpd_partition')
        failures.extend(part_failures)
        segments['bpd_partition'] = part_chains
        for index, elements in enumerate(part_chains):
            if elements:
                info = describe(elements)
                say(f'partition chain {index}: {info["flops"]} flops, {info["inverters"]} inverters, '
                    f'{info["delay"]} cycles')
        copy = work / 'bpd_partition.v'
        simulation_copy(partition, copy)
        sources.append(str(copy))

    def trace(netlist):
        netlist.library = library
        netlist.modules = {'bpd_partition': partition.ports} if partition else {}
        netlist.connect(library, netlist.modules)
        return trace_level(netlist, level['chains'], level['clocks'], segments, args.level)

    chains, chain_failures = trace(netlist)

    # Put the fault into a copy, and check that copy from here on
    if args.fault:
        if chain_failures:
            raise SystemExit('error: a fault needs a netlist whose chains trace')
        faulty = work / f'{args.level}_{args.fault}.v'
        simulation_copy(netlist, faulty, scan_fault(netlist, chains, args.fault))
        netlist = Netlist(faulty)
        chains, chain_failures = trace(netlist)
    failures.extend(chain_failures)

    # Report each chain
    infos = []
    for index, elements in enumerate(chains):
        if elements is None:
            infos.append(None)
            continue
        info = describe(elements)
        infos.append(info)
        say(f'chain {index}: {info["flops"]} flops, {info["latches"]} lockup latches, {info["segments"]} partition '
            f'chains, {info["inverters"]} inverters; {info["delay"]} cycles, '
            f'{"inverting" if info["inverted"] else "not inverting"}')

    # Cross-check with the flow's chain file
    if args.chain_file:
        if Path(args.chain_file).is_file():
            problems = cross_check(chains, args.chain_file)
            for problem in problems:
                failures.append(f'chain file: {problem}')
            if not problems:
                traced = sum(1 for elements in chains if elements)
                say(f'chain file: {args.chain_file} agrees with the {traced} traced chains')
        else:
            say(f'chain file: {args.chain_file} does not exist; no cross-check')

    for failure in failures:
        say(f'FAIL {failure}')
    if failures:
        say(f'scan shift: FAIL, {len(failures)} failures before simulation')
        return 1

    copy = work / f'{args.level}.v'
    simulation_copy(netlist, copy)
    sources.append(str(copy))

    # Simulate
    longest = max(info['delay'] for info in infos)
    observe = args.observe or max(longest, 256)
    cycles = longest + observe
    defines = [f'+define+SCAN_CYCLES={cycles}', f'+define+SCAN_SEED={args.seed}']
    if args.level == 'bpd_cluster':
        defines.append('+define+LEVEL_CLUSTER')
    files = defines + [args.bench] + sources + model_files
    log_path = work / 'simulation.log'
    say(f'simulation: {cycles} cycles, log {log_path}')
    code, seconds = run_simulator('scan_shift_tb', files, str(work), log_path, args.timeout, 'scan:')
    say(f'simulation: ended with {code} after {seconds:.0f} s')

    # Compare each chain's output with its input
    samples = {}
    finished = False
    for line in log_path.read_text(errors='replace').splitlines():
        match = re.match(r'^shift (\d+) ([01xzXZ]+) ([01xzXZ]+)$', line.strip())
        if match:
            samples[int(match.group(1))] = (match.group(2)[::-1].lower(), match.group(3)[::-1].lower())
        elif line.strip() == 'scan: done':
            finished = True
    if code != 0 or not finished or len(samples) != cycles:
        say(f'FAIL simulation: exit {code}, {"finished" if finished else "did not finish"}, '
            f'{len(samples)} of {cycles} cycles sampled')
        say('scan shift: FAIL')
        return 1

    failed = 0
    for chain, info in enumerate(infos):
        delay, inverted = info['delay'], info['inverted']
        wrong = []
        unknown = []
        for cycle in range(delay, cycles):
            seen = samples[cycle][1][chain]
            sent = samples[cycle - delay][0][chain]
            if seen not in '01':
                unknown.append(cycle)
            elif sent not in '01' or int(seen) != int(sent) ^ inverted:
                wrong.append(cycle)
        checked = cycles - delay
        if wrong or unknown:
            failed += 1
            first = min(wrong + unknown)
            say(f'chain {chain}: FAIL, {info["delay"]} cycles: {len(wrong)} wrong and {len(unknown)} unknown bits '
                f'of {checked}, first at cycle {first}')
        else:
            say(f'chain {chain}: pass, {info["delay"]} cycles, {checked} bits out as sent'
                f'{" inverted" if inverted else ""}')
    if failed:
        say(f'scan shift: FAIL, {failed} of {len(infos)} chains')
        return 1
    say(f'scan shift: pass, {len(infos)} chains')
    return 0


if __name__ == '__main__':
    sys.exit(main())
