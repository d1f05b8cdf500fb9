#!/usr/bin/env python3
"""Clock activity and clock power of the macro pins and register banks over a workload dump"""

import argparse
import gzip
import json
import re
import sys
from array import array


class Failure(Exception):
    pass


# Liberty

def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f'{path} ends inside a group')
        position += 1
        return tokens[position - 1]

    def body(kind, arguments):
        group = {'kind': kind, 'args': arguments, 'attrs': {}, 'groups': []}
        while True:
            name = take()
            if name == '}':
                return group
            if name == ';':
                continue
            mark = take()
            if mark == ':':
                value = take()
                while position < len(tokens) and tokens[position] not in (';', '}'):
                    value += ' ' + take()
                if position < len(tokens) and tokens[position] == ';':
                    take()
                group['attrs'][name] = value.strip('"')
            elif mark == '(':
                values = []
                while True:
                    token = take()
                    if token == ')':
                        break
                    if token != ',':
                        values.append(token.strip('"'))
                if position < len(tokens) and tokens[position] == '{':
                    take()
                    group['groups'].append(body(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        take()
                    group['attrs'].setdefault(name, values)
            else:
                raise Failure(f'{path}: cannot read the statement at "{name} {mark}"')

    if len(tokens) < 4 or tokens[0] != 'library' or tokens[1] != '(' or tokens[3] != ')':
        raise Failure(f'{path} is no Liberty library')
    position = 5
    return body('library', [tokens[2]])


UNITS = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}


def unit(text, symbol):
    match = re.fullmatch(r'(\d+(?:\.\d*)?)\s*([fpnum]?)' + symbol, text.strip(), re.I)
    if not match:
        raise Failure(f'unit "{text}" is not understood')
    return float(match.group(1)) * UNITS[match.group(2).lower()]


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            library = read_liberty(path)
            attrs = library['attrs']
            load = attrs.get('capacitive_load_unit')
            if not load or len(load) != 2:
                raise Failure(f'{path} has no capacitive_load_unit')
            capacitance = float(load[0]) * UNITS[load[1][0].lower()]
            voltage = unit(attrs.get('voltage_unit', '1V'), 'V')
            time = unit(attrs.get('time_unit', '1ns'), 's')
            leakage = unit(attrs['leakage_power_unit'], 'W') if 'leakage_power_unit' in attrs else None
            supply = float(attrs['nom_voltage']) * voltage if 'nom_voltage' in attrs else None
            templates = {group['args'][0]: group for group in library['groups']
                         if group['kind'] in ('power_lut_template', 'lu_table_template')}
            for cell in library['groups']:
                if cell['kind'] != 'cell':
                    continue
                pins = {}
                for pin in cell['groups']:
                    if pin['kind'] in ('pin', 'bus'):
                        pins[pin['args'][0]] = pin
                self.cells[cell['args'][0]] = {
                    'group': cell, 'pins': pins, 'templates': templates, 'path': path,
                    'capacitance': capacitance, 'energy': capacitance * voltage * voltage, 'time': time,
                    'leakage': leakage, 'supply': supply}

    def cell(self, name):
        if name not in self.cells:
            raise Failure(f'cell {name} is in no Liberty file given')
        return self.cells[name]

    def is_clock_gate(self, name):
        return 'clock_gating_integrated_cell' in self.cell(name)['group']['attrs']

    def is_memory(self, name):
        return any(group['kind'] == 'memory' for group in self.cell(name)['group']['groups'])

    def clock_pins(self, name):
        return sorted(pin for pin, group in self.cell(name)['pins'].items()
                      if group['attrs'].get('clock') == 'true')

    def gate_pin(self, name, role):
        for pin, group in self.cell(name)['pins'].items():
            if group['attrs'].get(f'clock_gate_{role}_pin') == 'true':
                return pin
        raise Failure(f'clock gate {name} has no {role} pin')

    # Data pins of a macro: inputs that carry internal power, and every output
    def data_pins(self, name):
        inputs, outputs = [], []
        for pin, group in sorted(self.cell(name)['pins'].items()):
            if group['attrs'].get('clock') == 'true':
                continue
            direction = group['attrs'].get('direction')
            if direction == 'input' and any(inner['kind'] == 'internal_power' for inner in group['groups']):
                inputs.append(pin)
            elif direction == 'output':
                outputs.append(pin)
        return inputs, outputs

    def is_bus(self, name, pin):
        return self.cell(name)['pins'][pin]['kind'] == 'bus'

    def supply(self, name):
        cell = self.cell(name)
        if cell['supply'] is None:
            raise Failure(f'{cell["path"]} gives no nom_voltage')
        return cell['supply']

    # Leakage in watts: the leakage_power groups weighted by their conditions,
    # or else the cell's one figure
    def leakage(self, name, state):
        cell = self.cell(name)
        groups = [group for group in cell['group']['groups'] if group['kind'] == 'leakage_power']
        attrs = cell['group']['attrs']
        if not groups and 'cell_leakage_power' not in attrs:
            raise Failure(f'cell {name} has no leakage in {cell["path"]}')
        if cell['leakage'] is None:
            raise Failure(f'{cell["path"]} has no leakage_power_unit')
        if groups:
            total = sum(probability(group['attrs'].get('when'), state) * float(group['attrs'].get('value', 0))
                        for group in groups)
        else:
            total = float(attrs['cell_leakage_power'])
        return total * cell['leakage']

    def pin_capacitance(self, name, pin):
        cell = self.cell(name)
        return float(cell['pins'][pin]['attrs'].get('capacitance', 0)) * cell['capacitance']

    # Energy of one rise and one fall at the pin, in joules, weighted by the
    # probability of each group's condition in the given state.
    def pin_energy(self, name, pin, state, slew, load=0.0, related=None):
        cell = self.cell(name)
        if pin not in cell['pins']:
            raise Failure(f'cell {name} has no pin {pin}')
        total = 0.0
        groups = [group for group in cell['pins'][pin]['groups'] if group['kind'] == 'internal_power']
        for group in groups:
            if related and group['attrs'].get('related_pin', related) != related:
                continue
            weight = probability(group['attrs'].get('when'), state)
            for table in group['groups']:
                if table['kind'] in ('rise_power', 'fall_power'):
                    total += weight * lookup(table, cell, slew / cell['time'], load / cell['capacitance'])
        return total * cell['energy']


def axis(table, template, number):
    text = table['attrs'].get(f'index_{number}') or template['attrs'].get(f'index_{number}')
    return [float(value) for value in ' '.join(text).replace(',', ' ').split()] if text else None


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def lookup(table, cell, slew, load):
    values = [float(value) for value in ' '.join(table['attrs'].get('values', [])).replace(',', ' ').split()]
    if not values:
        raise Failure(f'a power table of {cell["path"]} has no values')
    if len(values) == 1:
        return values[0]
    template = cell['templates'].get(table['args'][0] if table['args'] else '', {'attrs': {}})
    variables = [template['attrs'].get(f'variable_{number}', '') for number in (1, 2)]
    first, second = axis(table, template, 1), axis(table, template, 2)
    given = [load if 'capacitance' in variable else slew for variable in variables]
    if second is None:
        return interpolate(first, values, given[0])
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, given[1]) for row in rows], given[0])


# Probability that a Liberty condition holds when each named input is 1 with
# the probability the state gives (0.5 where it gives none).
def probability(when, state):
    if not when:
        return 1.0
    tokens = re.findall(r'[A-Za-z_][A-Za-z_0-9]*|[!*&+|^()]', when)
    if ''.join(tokens) != re.sub(r'\s+', '', when):
        raise Failure(f'condition "{when}" is not understood')
    names = sorted({token for token in tokens if token[0].isalpha() or token[0] == '_'})
    words = {'!': ' not ', '*': ' and ', '&': ' and ', '+': ' or ', '|': ' or ', '^': ' != ', '(': '(', ')': ')'}
    expression = ''.join(words.get(token, f' v["{token}"] ') for token in tokens)
    total = 0.0
    for code in range(1 << len(names)):
        values = {name: bool(code >> index & 1) for index, name in enumerate(names)}
        weight = 1.0
        for name in names:
            chance = state.get(name, 0.5)
            weight *= chance if values[name] else 1.0 - chance
        if weight and eval(expression, {'__builtins__': {}}, {'v': values}):
            total += weight
    return total


# Design

FLOP_TYPES = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe', '$dffsr', '$dffsre'}


def parameter(cell, name, default=0):
    value = cell['parameters'].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


class Design:
    def __init__(self, path, top, library):
        with open(path) as handle:
            modules = json.load(handle)['modules']
        if top not in modules:
            raise Failure(f'{path} has no module {top}')
        module = modules[top]
        self.library = library
        self.cells = module['cells']
        self.netnames = {name: net['bits'] for name, net in module['netnames'].items() if not net['hide_name']}
        self.names = {}
        for name, bits in self.netnames.items():
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))
        self.ports = {}
        for name, port in module['ports'].items():
            if port['direction'] == 'input':
                for bit in port['bits']:
                    self.ports[bit] = name
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                if directions.get(pin) == 'output':
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, pin, index)
        self.find_gates()
        self.find_macro_pins()
        self.find_banks()

    def label(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit in self.names:
            name, index = min(self.names[bit], key=lambda item: (item[0].count('.'), item[0]))
            return name if len(self.netnames[name]) == 1 else f'{name}[{index}]'
        return f'net {bit}'

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]['connections'].get(pin)
        if not bits or len(bits) != 1:
            raise Failure(f'{cell} has no single-bit pin {pin}')
        return bits[0]

    # A clock net leads back through clock gates to an input port.
    def clock_root(self, bit, what):
        seen = 0
        while bit not in self.ports:
            driver = self.drivers.get(bit)
            if not driver or driver[0] not in self.gates or driver[1] != self.gates[driver[0]]['out']:
                raise Failure(f'the clock of {what} ({self.label(bit)}) comes from neither an input port nor a clock gate')
            bit = self.gates[driver[0]]['clock_bit']
            seen += 1
            if seen > 16:
                raise Failure(f'the clock of {what} loops through clock gates')
        return self.ports[bit]

    def find_gates(self):
        self.gates = {}
        for name, cell in self.cells.items():
            if cell['type'].startswith('$') or not self.library.is_clock_gate(cell['type']):
                continue
            pins = {role: self.library.gate_pin(cell['type'], role) for role in ('clock', 'enable', 'out')}
            self.gates[name] = {
                'type': cell['type'], 'out': pins['out'],
                'clock_bit': self.pin_bit(name, pins['clock']),
                'enable_bit': self.pin_bit(name, pins['enable']),
                'out_bit': self.pin_bit(name, pins['out']),
                'instance': name.rsplit('.', 1)[0]}

    def find_macro_pins(self):
        self.macro_pins = []
        self.macros = []
        gate_outputs = {gate['out_bit']: name for name, gate in self.gates.items()}
        for name, cell in sorted(self.cells.items()):
            if cell['type'].startswith('$') or not self.library.is_memory(cell['type']):
                continue
            self.macros.append((name, cell['type']))
            for pin in self.library.clock_pins(cell['type']):
                bit = self.pin_bit(name, pin)
                gate = gate_outputs.get(bit)
                if gate is None:
                    raise Failure(f'clock pin {pin} of {name} sits behind no clock gate')
                self.gates[gate]['kind'] = 'memory'
                self.macro_pins.append({'macro': name, 'pin': pin, 'type': cell['type'], 'gate': gate})

    # A register is named by the cell that synthesis named after the wire it
    # drives: the longest prefix of the cell name that is a net.
    def register(self, cell_name):
        name = cell_name.split('$')[0]
        name = name[:-2] if name.endswith('.q') else name
        while name not in self.netnames:
            if not name.endswith(']') or '[' not in name:
                return cell_name
            name = name[:name.rindex('[')]
        return name

    # Bitwise logic that repeats one condition per bit (memory write enables,
    # for example) is reduced to that condition, so that the bits of one
    # word fall into one bank.
    def canonical(self, bit, depth=0):
        if not isinstance(bit, int):
            return bit
        driver = self.drivers.get(bit)
        if driver is None or depth > 8:
            return bit
        cell = self.cells[driver[0]]
        kind = cell['type']
        index = driver[2]
        if kind not in ('$and', '$or', '$not', '$mux', '$xor') or driver[1] != 'Y':
            return bit

        def input_bit(pin):
            bits = cell['connections'][pin]
            if index < len(bits):
                return bits[index]
            return bits[-1] if parameter(cell, f'{pin}_SIGNED') else '0'

        if kind == '$not':
            inner = self.canonical(input_bit('A'), depth + 1)
            return {'0': '1', '1': '0'}.get(inner, ('$not', inner))
        if kind == '$mux':
            low, high = self.canonical(input_bit('A'), depth + 1), self.canonical(input_bit('B'), depth + 1)
            select = self.canonical(cell['connections']['S'][0], depth + 1)
            if low == high:
                return low
            if (low, high) == ('0', '1'):
                return select
            return ('$mux', low, high, select)
        left, right = sorted((self.canonical(input_bit('A'), depth + 1), self.canonical(input_bit('B'), depth + 1)), key=repr)
        if kind == '$and' and '0' in (left, right) or kind == '$or' and '1' in (left, right):
            return '0' if kind == '$and' else '1'
        if kind in ('$and', '$or') and left in ('0', '1'):
            return right
        return (kind, left, right)

    def find_banks(self):
        flops = {}
        for name, cell in self.cells.items():
            if cell['type'] in FLOP_TYPES:
                flops[name] = cell
            elif cell['type'].startswith('$') and 'CLK' in cell['connections'] and not cell['type'].startswith('$mem'):
                raise Failure(f'{name} is a clocked cell of type {cell["type"]}, which is not understood')
            elif cell['type'].startswith('$mem'):
                raise Failure(f'memory {name} was not mapped to flops')

        # unit gates clock whole units from the top, the others are memory and bank gates
        clocked = {}
        for name, cell in flops.items():
            clocked.setdefault(cell['connections']['CLK'][0], []).append(name)
        gate_clocks = {}
        for name, gate in self.gates.items():
            gate_clocks.setdefault(gate['clock_bit'], []).append(name)
        for name, gate in self.gates.items():
            if gate.get('kind'):
                continue
            scopes = {self.register(flop).rsplit('.', 1)[0] if '.' in self.register(flop) else ''
                      for flop in clocked.get(gate['out_bit'], [])}
            drives_gates = bool(gate_clocks.get(gate['out_bit']))
            top_level = '.' not in gate['instance']
            gate['kind'] = 'unit' if top_level and (drives_gates or scopes - {''}) else 'bank'

        classes = {}
        for name, cell in flops.items():
            kind = cell['type']
            connections = cell['connections']
            clock = connections['CLK'][0]
            if parameter(cell, 'CLK_POLARITY', 1) != 1:
                raise Failure(f'{name} is clocked on the falling edge')
            driver = self.drivers.get(clock)
            gate = driver[0] if driver and driver[0] in self.gates and self.gates[driver[0]]['kind'] == 'bank' else None
            enable = reset = None
            if 'EN' in connections:
                enable = (connections['EN'][0], parameter(cell, 'EN_POLARITY', 1))
            if kind == '$sdffe':
                reset = (connections['SRST'][0], parameter(cell, 'SRST_POLARITY', 1))
            if gate is None and enable is None:
                continue
            register = self.register(name)
            if gate is not None:
                key = ('gate', gate)
            else:
                key = ('enable', register, clock, self.canonical(enable[0]), enable[1],
                       reset and (self.canonical(reset[0]), reset[1]))
            group = classes.setdefault(key, {
                'gate': gate, 'clock_bit': clock, 'enable': enable, 'reset': reset,
                'registers': {}, 'flops': 0, 'q': []})
            register_bits = self.netnames.get(register, [])
            group['registers'].setdefault(register, []).extend(
                register_bits.index(bit) for bit in connections['Q'] if bit in register_bits)
            group['q'].extend(connections['Q'])
            group['flops'] += len(connections['Q'])
        self.classes = list(classes.values())
        for group in self.classes:
            group['root'] = self.clock_root(group['clock_bit'], ', '.join(group['registers']))
        for pin in self.macro_pins:
            self.clock_root(self.gates[pin['gate']]['clock_bit'], pin['macro'])


MIN_FLOPS = 16
MACRO_TERMS = ('clock', 'inputs', 'buses', 'outputs', 'nets', 'leakage')


# Dump

class Dump:
    def __init__(self, path):
        self.path = path
        self.vars = {}
        self.widths = {}
        self.elements = {}
        self.declared = set()
        self.timescale = None
        try:
            self.handle = open(path, 'rb')
        except OSError as error:
            raise Failure(f'cannot read the dump {path}: {error.strerror}')
        self.line = 0
        scope = []
        tokens = self.header_tokens()
        for token in tokens:
            if token == b'$scope':
                next(tokens, None)
                scope.append(next(tokens, b'').decode())
                self.expect(tokens)
            elif token == b'$upscope':
                if not scope:
                    raise Failure(f'{path}: $upscope without a scope near line {self.line}')
                scope.pop()
                self.expect(tokens)
            elif token == b'$var':
                words = []
                for word in tokens:
                    if word == b'$end':
                        break
                    words.append(word.decode())
                if len(words) < 4 or not words[1].isdigit():
                    raise Failure(f'{path}: line {self.line} is not understood')
                kind, width, code, reference = words[0], int(words[1]), words[2], words[3]
                self.declared.add(code)
                if len(words) > 5 or len(words) == 5 and not words[4].startswith('['):
                    raise Failure(f'{path}: line {self.line} is not understood')
                if kind in ('real', 'realtime', 'parameter', 'event', 'string'):
                    continue
                name = '.'.join(scope + [reference])
                self.vars[name] = code
                self.widths[code] = width
                match = re.fullmatch(r'(.*?)((?:\[\d+\])+)', name)
                if match:
                    indices = tuple(int(index) for index in re.findall(r'\d+', match.group(2)))
                    base = match.group(1)
                    for depth in range(len(indices)):
                        self.elements.setdefault(base + ''.join(f'[{index}]' for index in indices[:depth]), []).append(
                            (indices[depth:], code))
            elif token == b'$timescale':
                words = []
                for word in tokens:
                    if word == b'$end':
                        break
                    words.append(word.decode())
                self.timescale = unit(''.join(words), 's')
            elif token == b'$enddefinitions':
                self.expect(tokens)
                break
            elif token in (b'$date', b'$version', b'$comment'):
                for word in tokens:
                    if word == b'$end':
                        break
            else:
                raise Failure(f'{path}: line {self.line} is not understood ("{token.decode(errors="replace")}")')
        else:
            if self.line == 0:
                raise Failure(f'the dump {path} is empty')
            raise Failure(f'{path} ends before its header does')
        if self.timescale is None:
            raise Failure(f'{path} has no timescale')

    def header_tokens(self):
        for line in self.handle:
            self.line += 1
            yield from line.split()

    def expect(self, tokens):
        if next(tokens, None) != b'$end':
            raise Failure(f'{self.path}: line {self.line} is not understood')

    # The bits of a design net as (code, character) pairs of the dump, the
    # character counted from the left of the value. An unpacked array is
    # dumped element by element, its first element at the net's top bits,
    # and an array of one element as a plain variable.
    def locate(self, prefix, name, width):
        full = f'{prefix}.{name}' if prefix else name
        if full in self.vars and self.widths[self.vars[full]] == width:
            code = self.vars[full]
            return [(code, width - 1 - index) for index in range(width)]
        single = full[:-3] if full.endswith('[0]') else None
        if single in self.vars and self.widths[self.vars[single]] == width and single not in self.elements:
            code = self.vars[single]
            return [(code, width - 1 - index) for index in range(width)]
        elements = sorted(self.elements.get(full, []))
        if not elements or len({len(indices) for indices, _ in elements}) != 1:
            return None
        if sum(self.widths[code] for _, code in elements) != width:
            return None
        located = []
        for _, code in reversed(elements):
            located.extend((code, self.widths[code] - 1 - index) for index in range(self.widths[code]))
        return located


# Enable cones, walked back from a flop's enable to nets that the dump holds

COMBINATIONAL = {'$not', '$pos', '$neg', '$and', '$or', '$xor', '$xnor', '$reduce_and', '$reduce_or',
                 '$reduce_xor', '$reduce_xnor', '$reduce_bool', '$logic_not', '$logic_and', '$logic_or',
                 '$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge', '$add', '$sub', '$mux', '$pmux',
                 '$bmux', '$bwmux', '$demux', '$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx'}


SHIFTERS = {'$bmux': 'S', '$demux': 'S', '$shl': 'B', '$shr': 'B', '$sshl': 'B', '$sshr': 'B', '$shift': 'B', '$shiftx': 'B'}


# A shifter or binary mux is formed by trying each index value, so a wide
# index is left to the value-change count.
def too_wide(cell):
    pin = SHIFTERS.get(cell['type'])
    return pin is not None and len(cell['connections'][pin]) > 8


class Cones:
    def __init__(self, design, dump, prefix):
        self.design = design
        self.dump = dump
        self.prefix = prefix
        self.located = {}
        self.ready = {}
        self.terminals = {}

    def locate_name(self, name):
        if name not in self.located:
            self.located[name] = self.dump.locate(self.prefix, name, len(self.design.netnames[name]))
        return self.located[name]

    # the dump's (code, character) of a design bit, or None
    def source(self, bit):
        for name, index in sorted(self.design.names.get(bit, []), key=lambda item: (item[0].count('.'), item[0])):
            located = self.locate_name(name)
            if located:
                return located[index]
        return None

    # Whether a bit can be formed from the dump; the nets it is formed from
    # are collected as terminals.
    def walk(self, bit):
        stack = [bit]
        while stack:
            bit = stack[-1]
            if not isinstance(bit, int) or bit in self.ready:
                stack.pop()
                continue
            source = self.source(bit)
            if source:
                self.terminals[bit] = source
                self.ready[bit] = True
                stack.pop()
                continue
            driver = self.design.drivers.get(bit)
            cell = self.design.cells[driver[0]] if driver else None
            if cell is None or cell['type'] not in COMBINATIONAL or too_wide(cell):
                self.ready[bit] = False
                stack.pop()
                continue
            pending = [input_bit for pin, bits in cell['connections'].items()
                       if cell['port_directions'][pin] == 'input' for input_bit in bits
                       if isinstance(input_bit, int) and input_bit not in self.ready]
            if pending:
                stack.extend(pending)
                continue
            self.ready[bit] = all(self.ready[input_bit] for pin, bits in cell['connections'].items()
                                  if cell['port_directions'][pin] == 'input' for input_bit in bits
                                  if isinstance(input_bit, int))
            stack.pop()
        return self.ready.get(bit, True)


# Values over the samples of one clock, one integer per bit: bit k of value
# is the net's level before the k-th rising edge, bit k of unknown is set
# where that level was x or z.

class Evaluator:
    def __init__(self, design, cones, levels, count):
        self.design = design
        self.cones = cones
        self.levels = levels
        self.ones = (1 << count) - 1
        self.values = {}

    def bit(self, bit):
        if bit == '1':
            return self.ones, 0
        if not isinstance(bit, int):
            return 0, 0 if bit == '0' else self.ones
        if bit not in self.values:
            if bit in self.cones.terminals:
                self.values[bit] = self.levels(self.cones.terminals[bit])
            else:
                self.cell(*self.design.drivers[bit])
        return self.values[bit]

    def word(self, cell, pin, width=None, signed=False):
        bits = [self.bit(bit) for bit in cell['connections'][pin]]
        if width is not None:
            bits = bits[:width] + [bits[-1] if signed and bits else (0, 0)] * (width - len(bits))
        return bits

    def cell(self, name, pin, index):
        cell = self.design.cells[name]
        kind = cell['type']
        ones = self.ones
        width = parameter(cell, 'Y_WIDTH', parameter(cell, 'WIDTH', 1))
        signed = parameter(cell, 'A_SIGNED') and parameter(cell, 'B_SIGNED')
        if kind in ('$and', '$or', '$xor', '$xnor', '$not', '$pos', '$neg', '$add', '$sub'):
            a = self.word(cell, 'A', width, parameter(cell, 'A_SIGNED'))
            b = self.word(cell, 'B', width, parameter(cell, 'B_SIGNED')) if 'B' in cell['connections'] else None
        unknown = 0
        if kind in ('$add', '$sub', '$neg', '$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge',
                    '$pmux', '$bmux', '$demux', '$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx',
                    '$reduce_xor', '$reduce_xnor'):
            for pin_name, bits in cell['connections'].items():
                if cell['port_directions'][pin_name] == 'input':
                    for input_bit in bits:
                        unknown |= self.bit(input_bit)[1]
        if kind == '$not':
            result = [(~value & ~u & ones, u) for value, u in a]
        elif kind == '$pos':
            result = a
        elif kind == '$and':
            result = [and_bits(x, y, ones) for x, y in zip(a, b)]
        elif kind == '$or':
            result = [or_bits(x, y) for x, y in zip(a, b)]
        elif kind in ('$xor', '$xnor'):
            result = [(((x[0] ^ y[0]) ^ (ones if kind == '$xnor' else 0)) & ~(x[1] | y[1]) & ones, x[1] | y[1])
                      for x, y in zip(a, b)]
        elif kind in ('$reduce_and', '$reduce_or', '$reduce_bool', '$logic_not'):
            reduced = reduce_bits(self.word(cell, 'A'), kind == '$reduce_and', ones)
            if kind == '$logic_not':
                reduced = (~reduced[0] & ~reduced[1] & ones, reduced[1])
            result = [reduced] + [(0, 0)] * (width - 1)
        elif kind in ('$reduce_xor', '$reduce_xnor'):
            value = 0
            for bit_value, _ in self.word(cell, 'A'):
                value ^= bit_value
            if kind == '$reduce_xnor':
                value ^= ones
            result = [(value & ~unknown & ones, unknown)] + [(0, 0)] * (width - 1)
        elif kind in ('$logic_and', '$logic_or'):
            left = reduce_bits(self.word(cell, 'A'), False, ones)
            right = reduce_bits(self.word(cell, 'B'), False, ones)
            result = [and_bits(left, right, ones) if kind == '$logic_and' else or_bits(left, right)] + [(0, 0)] * (width - 1)
        elif kind in ('$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge'):
            size = max(parameter(cell, 'A_WIDTH'), parameter(cell, 'B_WIDTH'))
            a = [value for value, _ in self.word(cell, 'A', size, signed)]
            b = [value for value, _ in self.word(cell, 'B', size, signed)]
            if kind in ('$eq', '$ne', '$eqx', '$nex'):
                differ = 0
                for x, y in zip(a, b):
                    differ |= x ^ y
                value = differ if kind in ('$ne', '$nex') else ones ^ differ
            else:
                if kind in ('$gt', '$le'):
                    a, b = b, a
                if signed:
                    a[-1], b[-1] = ones ^ a[-1], ones ^ b[-1]
                borrow = 0
                for x, y in zip(a, b):
                    borrow = (~x & y | ~(x ^ y) & borrow) & ones
                value = borrow if kind in ('$lt', '$gt') else ones ^ borrow
            result = [(value & ~unknown & ones, unknown)] + [(0, 0)] * (width - 1)
        elif kind in ('$add', '$sub', '$neg'):
            if kind == '$neg':
                a, b = [(0, 0)] * width, a
            carry = ones if kind in ('$sub', '$neg') else 0
            result = []
            for x, y in zip(a, b):
                y_value = y[0] ^ ones if kind in ('$sub', '$neg') else y[0]
                total = x[0] ^ y_value
                result.append(((total ^ carry) & ~unknown & ones, unknown))
                carry = (x[0] & y_value | carry & total) & ones
        elif kind in ('$mux', '$bwmux'):
            a, b = self.word(cell, 'A'), self.word(cell, 'B')
            selects = self.word(cell, 'S')
            result = [mux_bits(x, y, selects[position if kind == '$bwmux' else 0], ones)
                      for position, (x, y) in enumerate(zip(a, b))]
        elif kind == '$pmux':
            a, b, selects = self.word(cell, 'A'), self.word(cell, 'B'), self.word(cell, 'S')
            none = ones
            for select, _ in selects:
                none &= ~select
            result = []
            for position in range(width):
                value = a[position][0] & none
                for number, (select, _) in enumerate(selects):
                    value |= b[number * width + position][0] & select
                result.append((value & ~unknown & ones, unknown))
        elif kind in ('$bmux', '$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx', '$demux'):
            result = self.shifter(cell, kind, width, unknown)
        else:
            raise Failure(f'cell type {kind} of {name} is not understood')
        outputs = cell['connections']['Y']
        for position, output in enumerate(outputs):
            if isinstance(output, int):
                self.values[output] = result[position] if position < len(result) else (0, 0)

    # Selects by a binary index, one value bit of the index at a time.
    def shifter(self, cell, kind, width, unknown):
        ones = self.ones
        a = [value for value, _ in self.word(cell, 'A')]
        select = [value for value, _ in self.word(cell, 'S' if kind in ('$bmux', '$demux') else 'B')]
        signed_amount = kind in ('$shift', '$shiftx') and parameter(cell, 'B_SIGNED')
        result = []
        for position in range(len(cell['connections']['Y'])):
            value = 0
            for amount in range(1 << len(select)):
                match = ones
                for number, bit_value in enumerate(select):
                    match &= bit_value if amount >> number & 1 else ~bit_value
                match &= ones
                if not match:
                    continue
                shift = amount - (1 << len(select)) if signed_amount and amount >> (len(select) - 1) & 1 else amount
                if kind == '$bmux':
                    source = amount * width + position
                elif kind == '$demux':
                    source = position - amount * len(a) if amount * len(a) <= position < (amount + 1) * len(a) else -1
                elif kind in ('$shl', '$sshl'):
                    source = position - shift
                else:
                    source = position + shift
                if 0 <= source < len(a):
                    value |= a[source] & match
                elif kind == '$sshr' and parameter(cell, 'A_SIGNED') and source >= len(a):
                    value |= a[-1] & match
            result.append((value & ~unknown & ones, unknown))
        return result


def and_bits(x, y, ones):
    zero = (~x[0] & ~x[1]) | (~y[0] & ~y[1])
    unknown = (x[1] | y[1]) & ~zero & ones
    return x[0] & y[0] & ~unknown, unknown


def or_bits(x, y):
    one = x[0] | y[0]
    return one, (x[1] | y[1]) & ~one


def mux_bits(low, high, select, ones):
    value, unknown = select
    known = ~unknown & ones
    result = (low[0] & ~value & known) | (high[0] & value) | (low[0] & high[0] & unknown)
    undecided = (known & ~value & low[1]) | (value & high[1]) | (unknown & (low[1] | high[1] | (low[0] ^ high[0])))
    return result & ~undecided, undecided & ones


def reduce_bits(bits, conjunction, ones):
    value, unknown = (ones, 0) if conjunction else (0, 0)
    for bit in bits:
        value, unknown = and_bits((value, unknown), bit, ones) if conjunction else or_bits((value, unknown), bit)
    return value, unknown


# One pass over the dump's value changes. Levels are sampled just before each
# rising edge of a root clock, so a sample holds what the flops load on that
# edge.

SCALARS = {ord(character): character.lower() for character in '01xzXZ'}
KNOWN = str.maketrans('01xz', '1100')
HIGH = str.maketrans('xz', '00')


# Transitions between known levels of one dump variable, summed over its
# bits, and the time its lowest bit was high. An x or z between two levels
# is passed over, so that 0 x 1 counts once and 0 x 0 not at all.
class Toggles:
    __slots__ = ('level', 'known', 'count', 'high', 'since')

    def __init__(self):
        self.level = self.known = self.count = self.high = 0
        self.since = 0

    def change(self, value, time):
        if 'x' in value or 'z' in value:
            known, level = int(value.translate(KNOWN), 2), int(value.translate(HIGH), 2)
        else:
            known, level = (1 << len(value)) - 1, int(value, 2)
        self.count += ((self.level ^ level) & self.known & known).bit_count()
        if self.level & self.known & 1:
            self.high += time - self.since
        self.since = time
        self.level = self.level & ~known | level
        self.known |= known

    def duty(self, end):
        high = self.high + (end - self.since if self.level & self.known & 1 else 0)
        return high / end if end else 0.0


class Trace:
    def __init__(self, dump, roots):
        self.dump = dump
        self.roots = roots
        self.clocks = {}
        self.watch = {}
        self.changes = {}
        self.ran_cache = {}
        self.toggled = {}

    def toggle(self, code):
        self.toggled.setdefault(code, Toggles())

    def clock(self, source, root):
        code, character = source
        self.clocks.setdefault(code, {})[character] = (root, array('I'))

    def level(self, source, root):
        code, character = source
        entries = self.watch.setdefault(code, {})
        if (root, character) not in entries:
            entries[(root, character)] = (array('I'), array('I'))

    def change(self, key, sources, root):
        by_code = {}
        for code, character in sources:
            by_code.setdefault(code, []).append(character)
        for code, characters in by_code.items():
            self.changes.setdefault(code, []).append((key, characters, root))

    def run(self):
        dump = self.dump
        widths = dump.widths
        roots = {code.encode(): root for root, code in self.roots.items()}
        codes = set(self.watch) | set(self.changes) | set(self.clocks) | set(self.toggled) | set(self.roots.values())
        table = {code.encode(): None for code in dump.declared}
        for code in codes:
            table[code.encode()] = code
        self.current = {code: 'x' * widths[code] for code in codes}
        self.sampled = {}
        self.count = {root: 0 for root in self.roots}
        self.first = {}
        self.last = {}
        self.changed = {}
        self.levels_by_root = {root: {} for root in self.roots}
        for code, entries in self.watch.items():
            for (root, character), (values, unknowns) in entries.items():
                self.levels_by_root[root].setdefault(code, []).append((character, values, unknowns))
        self.changes_by_root = {root: {} for root in self.roots}
        for code, entries in self.changes.items():
            for key, characters, root in entries:
                self.changes_by_root[root].setdefault(code, []).append((key, characters))
        self.dirty = {root: set(self.levels_by_root[root]) | set(self.changes_by_root[root]) for root in self.roots}
        self.effects = {}
        for code in codes:
            readers = tuple(root for root in self.roots
                            if code in self.levels_by_root[root] or code in self.changes_by_root[root])
            clocks = tuple((character, root, samples) for character, (root, samples) in self.clocks.get(code, {}).items())
            self.effects[code] = (tuple(self.dirty[root] for root in readers), clocks)
        current = self.current
        pending = []
        rising = []
        time = 0
        for number, line in self.lines_of(dump):
            first = line[0] if line else 10
            if first == 98:
                value, _, key = line.partition(b' ')
                code = table.get(key, False)
                if code:
                    value = value[1:].decode().lower()
                    if len(value) < widths[code]:
                        value = value.rjust(widths[code], value[0] if value[0] in 'xz' else '0')
                    if key in roots and value == '1' and current[code] == '0':
                        rising.append(roots[key])
                    pending.append((code, value))
                elif code is False:
                    raise Failure(self.undeclared(number, line))
            elif first == 35:
                if pending:
                    self.step(pending, rising, time)
                    pending = []
                    rising = []
                try:
                    time = int(line[1:])
                except ValueError:
                    raise Failure(f'{dump.path}: line {number} is not understood')
            elif first in SCALARS:
                key = line[1:]
                code = table.get(key, False)
                if code:
                    value = SCALARS[first]
                    if key in roots and value == '1' and current[code] == '0':
                        rising.append(roots[key])
                    pending.append((code, value))
                elif code is False:
                    raise Failure(self.undeclared(number, line))
            elif first in b'BrR':
                words = line.split()
                code = table.get(words[1], False) if len(words) == 2 else False
                if code and first != 66:
                    raise Failure(f'{dump.path}: line {number} gives a real value to {code}')
                if code:
                    value = words[0][1:].decode().lower()
                    pending.append((code, value.rjust(widths[code], value[0] if value[0] in 'xz' else '0')))
                elif code is False:
                    raise Failure(self.undeclared(number, line))
            elif first == 36:
                if line.split()[0] not in (b'$dumpvars', b'$dumpall', b'$dumpon', b'$dumpoff', b'$end', b'$comment'):
                    raise Failure(f'{dump.path}: line {number} is not understood')
            elif line.strip():
                raise Failure(f'{dump.path}: line {number} is not understood')
        if pending:
            self.step(pending, rising, time)
        self.end = time

    # Lines without their ends, read in large blocks
    @staticmethod
    def lines_of(dump):
        number = dump.line
        rest = b''
        while True:
            block = dump.handle.read(1 << 24)
            if not block:
                break
            block = rest + block
            cut = block.rfind(b'\n') + 1
            rest = block[cut:]
            lines = block[:cut].replace(b'\r', b'').split(b'\n')
            lines.pop()
            yield from enumerate(lines, number + 1)
            number += len(lines)
        if rest:
            yield number + 1, rest.replace(b'\r', b'')

    def undeclared(self, number, line):
        words = line.split()
        if len(words) > 2 or not words:
            return f'{self.dump.path}: line {number} is not understood'
        code = words[-1][1:] if len(words) == 1 else words[1]
        return f'{self.dump.path}: line {number} changes {code.decode(errors="replace")}, which the header does not declare'

    def step(self, pending, rising, time):
        for root in rising:
            self.sample(root)
            self.count[root] += 1
            self.first.setdefault(root, time)
            self.last[root] = time
        current = self.current
        effects = self.effects
        count = self.count
        toggled = self.toggled
        for code, value in pending:
            old = current[code]
            if old == value:
                continue
            current[code] = value
            if code in toggled:
                toggled[code].change(value, time)
            dirty, clocks = effects[code]
            for entries in dirty:
                entries.add(code)
            for character, root, samples in clocks:
                if old[character] == '0' and value[character] == '1' and count[root]:
                    samples.append(count[root] - 1)

    def sample(self, root):
        index = self.count[root]
        levels = self.levels_by_root[root]
        changes = self.changes_by_root[root]
        sampled = self.sampled
        for code in self.dirty[root]:
            new = self.current[code]
            old = sampled.get((root, code))
            if new == old:
                continue
            sampled[(root, code)] = new
            if old is None:
                old = '0' * len(new)
            for character, values, unknowns in levels.get(code, ()):
                new_character, old_character = new[character], old[character]
                if new_character != old_character:
                    if (new_character == '1') != (old_character == '1'):
                        values.append(index)
                    if (new_character in 'xz') != (old_character in 'xz'):
                        unknowns.append(index)
            if not index:
                continue
            for key, characters in changes.get(code, ()):
                last, total = self.changed.get(key, (None, 0))
                if last != index and any(new[character] != old[character] for character in characters):
                    self.changed[key] = (index, total + 1)
        self.dirty[root].clear()

    def levels(self, source, root):
        code, character = source
        values, unknowns = self.watch[code][(root, character)]
        count = self.count[root]
        unknown = bitset(unknowns, count)
        return bitset(values, count) & ~unknown, unknown

    def edges(self, source):
        code, character = source
        root, samples = self.clocks[code][character]
        return len(samples)

    def ran(self, source):
        if source in self.ran_cache:
            return self.ran_cache[source]
        code, character = source
        root, samples = self.clocks[code][character]
        levels = bytearray(b'0' * self.count[root])
        for index in samples:
            levels[index] = ord('1')
        self.ran_cache[source] = int(bytes(levels[::-1]), 2) if levels else 0
        return self.ran_cache[source]


def bitset(toggles, count):
    levels = bytearray(b'0' * count)
    for start, end in zip(toggles[0::2], list(toggles[1::2]) + [count]):
        levels[start:end] = b'1' * (end - start)
    return int(bytes(levels[::-1]), 2) if count else 0


# Table

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


# the bits of a register that a bank holds, where it holds only some
def bit_range(bits, width):
    bits = sorted(bits)
    if not bits or len(bits) == width:
        return ''
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f'[{bits[-1]}:{bits[0]}]'
    return f' ({len(bits)} bits)'


def find_prefix(design, dump):
    for gate in sorted(design.gates.values(), key=lambda gate: gate['instance']):
        for name, _ in design.names.get(gate['out_bit'], []):
            prefixes = {path[:-len(name) - 1] for path in dump.vars if path.endswith('.' + name)}
            if len(prefixes) == 1:
                return prefixes.pop()
    raise Failure(f'{dump.path} holds no clock gate output of the design')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help='flattened RTL as JSON')
    parser.add_argument('--top', required=True)
    parser.add_argument('--vcd', required=True, help='dump of the workload run')
    parser.add_argument('--liberty', nargs='+', required=True, help='typical Liberty of the cells and macros')
    parser.add_argument('--flop', required=True, help='flop cell whose clock pin each register bit takes')
    parser.add_argument('--slew', type=float, required=True, help='clock slew in ps')
    parser.add_argument('--macro-load', type=float, required=True, help='load of each macro output bit in fF')
    parser.add_argument('--table', required=True, help='table to write')
    args = parser.parse_args()
    slew = args.slew * 1e-12

    library = Library(args.liberty)
    design = Design(args.design, args.top, library)
    dump = Dump(args.vcd)
    prefix = find_prefix(design, dump)
    roots = sorted({group['root'] for group in design.classes}
                   | {design.clock_root(design.gates[pin['gate']]['clock_bit'], pin['macro']) for pin in design.macro_pins})
    cones = {root: Cones(design, dump, prefix) for root in roots}
    missing = []

    def source(bit, what):
        located = cones[roots[0]].source(bit)
        if located is None:
            missing.append(f'{what} ({design.label(bit)})')
        return located

    # clocks: the ports, and both sides of every clock gate
    root_codes = {}
    for root in roots:
        located = source(next(bit for bit, name in design.ports.items() if name == root), f'clock port {root}')
        if located:
            root_codes[root] = located[0]
    trace = Trace(dump, root_codes)
    clock_sources = {}
    for name, gate in sorted(design.gates.items()):
        root = design.clock_root(gate['clock_bit'], name)
        for bit, role in ((gate['clock_bit'], 'clock input'), (gate['out_bit'], 'gated clock')):
            if bit not in design.ports and bit not in clock_sources:
                located = source(bit, f'{role} of {gate["instance"]}')
                if located:
                    clock_sources[bit] = located
                    trace.clock(located, root)

    # enables of the memory gates, checked against the edges they pass
    for pin in design.macro_pins:
        gate = design.gates[pin['gate']]
        if not cones[design.clock_root(gate['clock_bit'], pin['macro'])].walk(gate['enable_bit']):
            missing.append(f'enable of {gate["instance"]} ({design.label(gate["enable_bit"])})')

    # macro data pins, found by the model's port names under the macro's scope
    macro_codes = {}
    for macro, kind in design.macros:
        inputs, outputs = library.data_pins(kind)
        for pin in inputs + outputs:
            width = len(design.cells[macro]['connections'].get(pin, []))
            path = f'{prefix}.{macro}.{pin}'
            code = dump.vars.get(path)
            if code is None or dump.widths[code] != width:
                missing.append(f'pin {pin} of {macro} ({path}, {width} bits)')
                continue
            macro_codes[(macro, pin)] = code
            trace.toggle(code)

    # Register banks: the load of each enable class is formed from its
    # enable where the dump holds what the enable is made of, else counted
    # from changes of its value. Registers too small to make a bank are left out.
    register_flops = {}
    for group in design.classes:
        key = (next(iter(group['registers'])), group['clock_bit'])
        register_flops[key] = register_flops.get(key, 0) + group['flops']
    classes = [group for group in design.classes if group['gate']
               or register_flops[(next(iter(group['registers'])), group['clock_bit'])] >= MIN_FLOPS]
    for group in classes:
        if group['gate']:
            continue
        conditions = [group['enable'][0]] + ([group['reset'][0]] if group['reset'] else [])
        if all(cones[group['root']].walk(bit) for bit in conditions):
            group['basis'] = 'enable'
            continue
        group['basis'] = 'changes'
        located = [cones[group['root']].source(bit) for bit in group['q']]
        if None in located:
            missing.append(f'register {", ".join(group["registers"])}, whose enable and value are not both in the dump')
        else:
            trace.change((tuple(group['registers']), group['clock_bit']), located, group['root'])
    if missing:
        raise Failure(f'{dump.path} misses signals the table needs:\n  ' + '\n  '.join(missing))
    for root in roots:
        for located in cones[root].terminals.values():
            trace.level(located, root)

    trace.run()
    for root in roots:
        if trace.count[root] < 2:
            raise Failure(f'{dump.path} has fewer than two rising edges of {root}')
    period = {root: (trace.last[root] - trace.first[root]) / (trace.count[root] - 1) * dump.timescale for root in roots}
    duration = {root: trace.count[root] * period[root] for root in roots}
    evaluators = {root: Evaluator(design, cones[root], lambda located, root=root: trace.levels(located, root),
                                  trace.count[root]) for root in roots}

    def edges(bit):
        return trace.count[design.ports[bit]] if bit in design.ports else trace.edges(clock_sources[bit])

    def ran(bit, root):
        return evaluators[root].ones if bit in design.ports else trace.ran(clock_sources[bit])

    # energies
    gate_types = {gate['type'] for gate in design.gates.values()}
    if len(gate_types) != 1:
        raise Failure('the clock gates are not all of one cell type')
    gate_type = gate_types.pop()
    gate_clock, gate_out = library.gate_pin(gate_type, 'clock'), library.gate_pin(gate_type, 'out')
    gate_on = library.pin_energy(gate_type, gate_clock, {'ENA': 1, 'SE': 0, 'GCLK': 0.5}, slew)
    gate_off = library.pin_energy(gate_type, gate_clock, {'ENA': 0, 'SE': 0, 'GCLK': 0}, slew)
    flop_energy = library.pin_energy(args.flop, 'CLK', {'SE': 0}, slew)
    flop_load = library.pin_capacitance(args.flop, 'CLK')

    def gate_energy(passed, total, load):
        output = library.pin_energy(gate_type, gate_out, {'ENA': 1, 'SE': 0}, slew, load, gate_clock)
        return passed * (gate_on + output) + (total - passed) * gate_off

    # macro clock pins
    pins = []
    for pin in design.macro_pins:
        gate = design.gates[pin['gate']]
        root = design.clock_root(gate['clock_bit'], pin['macro'])
        cycles = trace.count[root]
        before, after = edges(gate['clock_bit']), edges(gate['out_bit'])
        enable = evaluators[root].bit(gate['enable_bit'])
        accesses = (enable[0] & ran(gate['clock_bit'], root)).bit_count()
        energy = library.pin_energy(pin['type'], pin['pin'], {}, slew)
        load = library.pin_capacitance(pin['type'], pin['pin'])
        pins.append({
            'name': f'{pin["macro"]}/{pin["pin"]}', 'clock': before / cycles, 'access': accesses / cycles,
            'passed': after / cycles, 'before': before * energy / duration[root],
            'after': (after * energy + gate_energy(after, before, load)) / duration[root],
            'macro': pin['macro'], 'root': root, 'own': after * energy / duration[root]})

    # Each macro's power as the views charge it. The clock term leaves out
    # the memory gate, which is a cell of its own in the layout's power.
    macro_load = args.macro_load * 1e-15
    macros = []
    for macro, kind in design.macros:
        inputs, outputs = library.data_pins(kind)
        root = next(pin['root'] for pin in pins if pin['macro'] == macro)
        toggles = {pin: trace.toggled[macro_codes[(macro, pin)]].count for pin in inputs + outputs}
        state = {pin: trace.toggled[macro_codes[(macro, pin)]].duty(trace.end)
                 for pin in inputs if dump.widths[macro_codes[(macro, pin)]] == 1}
        entry = {'name': macro, 'type': kind, 'clock': sum(pin['own'] for pin in pins if pin['macro'] == macro),
                 'inputs': 0.0, 'buses': 0.0, 'outputs': 0.0, 'nets': 0.0,
                 'in_toggles': sum(toggles[pin] for pin in inputs) / trace.count[root],
                 'out_toggles': sum(toggles[pin] for pin in outputs) / trace.count[root],
                 'leakage': library.leakage(kind, state), 'supply': library.supply(kind)}
        for pin in inputs:
            energy = library.pin_energy(kind, pin, state, slew) / 2
            entry['buses' if library.is_bus(kind, pin) else 'inputs'] += toggles[pin] * energy / duration[root]
        for pin in outputs:
            energy = library.pin_energy(kind, pin, state, slew, macro_load) / 2
            entry['outputs'] += toggles[pin] * energy / duration[root]
            entry['nets'] += toggles[pin] * 0.5 * macro_load * entry['supply'] ** 2 / duration[root]
        entry['total'] = sum(entry[term] for term in MACRO_TERMS)
        macros.append(entry)

    # Classes of one register that loaded in exactly the same cycles make
    # one bank, and so do all flops behind one bank gate.
    merged = {}
    for group in classes:
        root = group['root']
        if group['gate']:
            gate = design.gates[group['gate']]
            entry = merged.setdefault(('gate', group['gate']), {
                'name': gate['instance'], 'registers': group['registers'], 'flops': 0, 'root': root, 'basis': 'gate',
                'clock': edges(gate['clock_bit']), 'loads': edges(gate['out_bit']), 'unknown': 0})
            entry['flops'] += group['flops']
            continue
        register = next(iter(group['registers']))
        clock_mask = ran(group['clock_bit'], root)
        if group['basis'] == 'enable':
            evaluator = evaluators[root]
            value, unknown = evaluator.bit(group['enable'][0])
            if not group['enable'][1]:
                value = ~value & ~unknown & evaluator.ones
            if group['reset']:
                reset = evaluator.bit(group['reset'][0])
                if not group['reset'][1]:
                    reset = (~reset[0] & ~reset[1] & evaluator.ones, reset[1])
                value, unknown = or_bits((value, unknown), reset)
            key = ('enable', register, group['clock_bit'], value & clock_mask)
            loads, unknown = (value & clock_mask).bit_count(), (unknown & clock_mask).bit_count()
        else:
            key = ('changes', register, group['clock_bit'])
            loads = trace.changed.get((tuple(group['registers']), group['clock_bit']), (None, 0))[1]
            unknown = 0
        entry = merged.setdefault(key, {
            'name': register, 'registers': {register: []}, 'flops': 0, 'root': root, 'basis': group['basis'],
            'clock': clock_mask.bit_count(), 'loads': loads, 'unknown': unknown})
        entry['flops'] += group['flops']
        entry['registers'][register].extend(group['registers'][register])

    main_clock = 'clk' if 'clk' in roots else roots[0]
    slices = {}
    for entry in merged.values():
        slices[entry['name']] = slices.get(entry['name'], 0) + 1
    banks = []
    for entry in merged.values():
        if entry['basis'] != 'gate' and entry['flops'] < MIN_FLOPS:
            continue
        root = entry['root']
        cycles = trace.count[root]
        name = entry['name']
        if entry['basis'] == 'gate':
            registers = []
            for register, bits in sorted(entry['registers'].items(), key=lambda item: natural(item[0])):
                common = 0
                for index, (left, right) in enumerate(zip(name.split('.'), register.split('.')[:-1])):
                    if left != right:
                        break
                    common = index + 1
                short = '.'.join(register.split('.')[common:])
                registers.append(short + bit_range(bits, len(design.netnames.get(register, bits))))
            name += ' (' + ', '.join(registers[:3]) + (f' and {len(registers) - 3} more' if len(registers) > 3 else '') + ')'
        elif slices[name] > 1:
            name += bit_range(entry['registers'][name], 0)
        if root != main_clock:
            name += f' on {root}'
        before = entry['clock'] * entry['flops'] * flop_energy
        after = entry['loads'] * entry['flops'] * flop_energy + gate_energy(entry['loads'], entry['clock'], entry['flops'] * flop_load)
        banks.append({
            'name': name, 'flops': entry['flops'], 'basis': entry['basis'], 'unknown': entry['unknown'] / cycles,
            'clock': entry['clock'] / cycles, 'loads': entry['loads'] / cycles,
            'before': before / duration[root], 'after': after / duration[root]})

    write_table(args, trace, main_clock, period, pins, macros, banks, flop_energy)


def write_table(args, trace, clock, period, pins, macros, banks, flop_energy):
    lines = [f'Clock activity of {args.top} over {args.vcd}: {trace.count[clock]:,} cycles of {clock} '
             f'({period[clock] * 1e9:.5f} ns); shares are of those cycles, or of the cycles of the clock a row names',
             f'Energies at TT from the Liberty of the macros, {args.flop} and the clock gate, at a clock slew '
             f'of {args.slew:g} ps (flop clock pin {flop_energy * 1e15:.3f} fJ a cycle)', '']
    lines.append('Macro clock pins: the wrapper clock runs, the pin is accessed, and its gate passes an edge')
    lines.append(f'{"pin":44} {"clock":>7} {"access":>7} {"gated":>7} {"before mW":>10} {"after mW":>9}')
    for pin in pins:
        lines.append(f'{pin["name"]:44} {pin["clock"]:7.1%} {pin["access"]:7.2%} {pin["passed"]:7.2%} '
                     f'{pin["before"] * 1e3:10.3f} {pin["after"] * 1e3:9.3f}')
    memory_before = sum(pin['before'] for pin in pins)
    memory_after = sum(pin['after'] for pin in pins)
    lines.append(f'{"total":44} {"":7} {"":7} {"":7} {memory_before * 1e3:10.3f} {memory_after * 1e3:9.3f}')
    lines.append('')
    lines.append('Macro power after gating as the views charge it, in mW: clock pins (without their gates), internal power')
    lines.append('of the scalar inputs and of the input buses, internal power of the outputs, switching of the output nets,')
    lines.append('and leakage. Toggles are bit transitions per cycle, summed over the inputs and over the outputs.')
    header = (f'{"clock":>7} {"inputs":>7} {"buses":>7} {"outputs":>7} {"nets":>7} {"leakage":>7} {"total":>7}')
    lines.append(f'{"macro":26} {"type":19} {"in tgl":>7} {"out tgl":>7} ' + header)
    for macro in macros:
        lines.append(f'{macro["name"]:26} {macro["type"]:19} {macro["in_toggles"]:7.2f} {macro["out_toggles"]:7.2f} '
                     + ' '.join(f'{macro[term] * 1e3:7.3f}' for term in MACRO_TERMS + ('total',)))
    lines.append('')
    lines.append('Macro power by type, in mW')
    lines.append(f'{"type":19} {"macros":>6} ' + header)
    types = sorted({macro['type'] for macro in macros})
    for kind in types + ['total']:
        part = [macro for macro in macros if kind in ('total', macro['type'])]
        lines.append(f'{kind:19} {len(part):6} '
                     + ' '.join(f'{sum(macro[term] for macro in part) * 1e3:7.3f}' for term in MACRO_TERMS + ('total',)))
    lines.append('')
    supplies = ' and '.join(f'{supply:g} V' for supply in sorted({macro['supply'] for macro in macros}))
    lines.append(f'Each macro output bit drives {args.macro_load:g} fF at the views\' {supplies}: one input of the reading cell and')
    lines.append('the wire from the macro pin past its halo to the bank multiplexer or the reading flops. That is several')
    lines.append('times the mean net of the design (release 1.3 routed its read nets at 4 to 18 fF a bit, mean 1.1 fF')
    lines.append('over all nets). Inputs are charged at the clock slew. The buses column is held apart because the')
    lines.append('layout\'s power analysis charges none of it: it carries no internal power from a bus group to the bits.')
    lines.append('')
    lines.append(f'Register banks of {MIN_FLOPS} flops or more that load under an enable, and the flops behind each bank gate.')
    lines.append('Loads are the edges the bank gate passed (gate), the enable formed from the dump (enable), or the')
    lines.append('cycles in which the value changed (changes, marked + as a lower bound). Unknown: cycles whose enable was x.')
    width = max([len(bank['name']) for bank in banks] + [40])
    lines.append(f'{"bank":{width}} {"flops":>5} {"basis":>7} {"clock":>7} {"loads":>7} {"unknown":>7} '
                 f'{"before mW":>10} {"after mW":>9}')
    for bank in sorted(banks, key=lambda bank: (bank['after'] - bank['before'], bank['name'])):
        lines.append(f'{bank["name"]:{width}} {bank["flops"]:5} {bank["basis"]:>7} {bank["clock"]:7.1%} '
                     f'{bank["loads"]:7.2%}{"+" if bank["basis"] == "changes" else " "}{bank["unknown"]:6.2%} '
                     f'{bank["before"] * 1e3:10.3f} {bank["after"] * 1e3:9.3f}')
    register_before = sum(bank['before'] for bank in banks)
    register_after = sum(bank['after'] for bank in banks)
    flops = sum(bank['flops'] for bank in banks)
    lines.append(f'{"total":{width}} {flops:5} {"":7} {"":7} {"":7} {"":7} {register_before * 1e3:10.3f} '
                 f'{register_after * 1e3:9.3f}')
    lines.append('')
    lines.append('Left out: clock tree buffers and wires, the gates\' enable logic, data and output toggling of the flops,')
    lines.append('and their leakage. The memory views charge a clock edge without an access as fully as one with an')
    lines.append('access, so the memory saving is an upper bound of what a real macro would show.')
    with open(args.table, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    lower = sum(1 for bank in banks if bank['basis'] == 'changes')
    print(f'activity over {trace.count[clock]:,} cycles of {clock}, table in {args.table}')
    print(f'memories: {len(pins)} clock pins, {memory_before * 1e3:.2f} mW before gating, {memory_after * 1e3:.2f} mW after')
    print(f'macros as the views charge them: {sum(macro["total"] for macro in macros) * 1e3:.2f} mW, of it '
          f'{sum(macro["leakage"] for macro in macros) * 1e3:.2f} mW leakage and '
          f'{sum(macro["inputs"] + macro["buses"] for macro in macros) * 1e3:.2f} mW on the data inputs')
    print(f'registers: {len(banks)} banks of {flops:,} flops, {register_before * 1e3:.2f} mW before gating, '
          f'{register_after * 1e3:.2f} mW after' + (f' ({lower} of them lower bounds from value changes)' if lower else ''))
    for gated, words in ((True, 'behind bank gates'), (False, 'without a bank gate')):
        part = [bank for bank in banks if (bank['basis'] == 'gate') == gated]
        if part and len(part) < len(banks):
            print(f'  {words}: {len(part)} banks of {sum(bank["flops"] for bank in part):,} flops, '
                  f'{sum(bank["before"] for bank in part) * 1e3:.2f} mW before, {sum(bank["after"] for bank in part) * 1e3:.2f} mW after')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'activity: {failure}', file=sys.stderr)
        sys.exit(1)
