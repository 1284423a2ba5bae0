#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ('flops', 'enable muxes', 'clock tree', 'macros', 'other logic', 'fill and taps')
TABLE_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
FLOP = re.compile(r'^(DFF|SDF)')
MACRO = re.compile(r'^(fakeram|fakeregfile)')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
BUFFER = re.compile(r'^BUF')
INVERTER = re.compile(r'^INV')
CLOCK_GATE = re.compile(r'^ICG')
GATE_NAME = re.compile(r'^clock_gate_\d+$')
GENERATED = re.compile(r'^[^.]+$')
REGISTER_SUFFIX = re.compile(r'\$.*$')
INDEX = re.compile(r'\[[^\]]*\]')
REPORT_TOLERANCE_MW = 0.01
MUX_DEPTH = 4
ENABLE_TYPE = re.compile(r'\$_S?DFFC?E_')

COMMENT = re.compile(r'/\*.*?\*/|\(\*.*?\*\)|//[^\n]*', re.DOTALL)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f'{path}: no such file')
    return path


# cell library

class Library:
    def __init__(self):
        self.directions = {}
        self.clock_pins = defaultdict(set)
        self.blocks = set()

    def read(self, path):
        macro = pin = None
        for number, line in enumerate(existing(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) == 2:
                macro, pin = words[1], None
                self.directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == 'PIN' and len(words) == 2:
                pin = words[1].split('[')[0]
            elif words[0] == 'CLASS' and pin is None and words[1] == 'BLOCK':
                self.blocks.add(macro)
            elif words[0] == 'DIRECTION' and pin is not None:
                self.directions[macro][pin] = words[1].lower()
            elif words[0] == 'USE' and pin is not None and words[1] == 'CLOCK':
                self.clock_pins[macro].add(pin)
            elif words[0] == 'END' and len(words) == 2:
                if words[1] == macro:
                    macro = pin = None
                elif pin is not None and words[1].split('[')[0] == pin:
                    pin = None

    def direction(self, cell, pin):
        if cell not in self.directions:
            raise InputError(f'cell {cell} is in none of the LEF files')
        if pin not in self.directions[cell]:
            raise InputError(f'cell {cell} has no pin {pin} in its LEF')
        return self.directions[cell][pin]

    def is_clock_pin(self, cell, pin):
        # macro clocks carry no USE CLOCK in the fakeram LEFs
        if cell in self.blocks:
            return pin.lower().endswith('clk')
        return pin in self.clock_pins[cell]


# flat gate-level netlist

class Netlist:
    def __init__(self, path, library):
        self.path = Path(path)
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.aliases = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse()
        self.connect()

    # reading

    def parse(self):
        text = COMMENT.sub(lambda match: '\n' * match.group().count('\n'), existing(self.path).read_text())
        self.text = text
        kinds = {1: 'name', 2: 'name', 3: 'const', 4: 'number', 5: 'mark'}
        self.tokens = [(kinds[match.lastindex], match.group(match.lastindex), match.start())
                       for match in TOKEN.finditer(text)]
        self.index = 0
        modules = 0
        while self.index < len(self.tokens):
            if self.peek() != 'module':
                self.fail('expected module')
            modules += 1
            if modules > 1:
                self.fail('a second module; the netlist must be flat')
            self.module()

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count('\n', 0, position) + 1
        raise InputError(f'{self.path}:{line}: cannot parse: {message}')

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail('unexpected end of file')
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f'expected {expected!r}, found {value!r}')
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != 'name':
            self.fail(f'expected a name, found {value!r}')
        return value

    def number(self):
        kind, value = self.take()
        if kind != 'number':
            self.fail(f'expected a number, found {value!r}')
        return int(value)

    def module(self):
        self.take('module')
        self.name()
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                if self.peek() in ('input', 'output', 'inout'):
                    self.declaration(header=True)
                else:
                    self.name()
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            word = self.peek()
            if word == 'endmodule':
                self.take()
                return
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration()
            elif word == 'assign':
                self.assign()
            elif word is not None and self.tokens[self.index][0] == 'name':
                self.instance()
            else:
                self.fail(f'unexpected {word!r}')

    def declaration(self, header=False):
        _, direction = self.take()
        if self.peek() == 'wire':
            self.take()
        width = None
        if self.peek() == '[':
            self.take('[')
            high = self.number()
            self.take(':')
            low = self.number()
            self.take(']')
            width = (high, low)
        while True:
            net = self.name()
            if width is not None:
                self.vectors[net] = width
            if direction in ('input', 'output', 'inout'):
                bits = self.bits(net)
                (self.inputs if direction == 'input' else self.outputs).update(bits)
            if self.peek() != ',' or self.peek(1) in ('input', 'output', 'inout'):
                break
            self.take(',')
        if not header:
            self.take(';')

    def bits(self, net):
        if net not in self.vectors:
            return [net]
        high, low = self.vectors[net]
        step = -1 if high >= low else 1
        return [f'{net}[{index}]' for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == '{':
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == '}':
                    self.take('}')
                    return bits
                self.take(',')
        if kind == 'const':
            width = value.split("'")[0]
            return [None] * (int(width) if width else 32)
        if kind != 'name':
            self.fail(f'expected a net, found {value!r}')
        if self.peek() != '[':
            return self.bits(value)
        self.take('[')
        high = self.number()
        if self.peek() == ':':
            self.take(':')
            low = self.number()
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{value}[{index}]' for index in range(high, low + step, step)]
        self.take(']')
        return [f'{value}[{high}]']

    def assign(self):
        self.take('assign')
        left = self.expression()
        self.take('=')
        right = self.expression()
        self.take(';')
        if len(left) != len(right):
            self.fail(f'assign of {len(right)} bits to {len(left)}')
        for target, source in zip(left, right):
            if target is None:
                self.fail('assign to a constant')
            self.aliases[target] = source

    def instance(self):
        cell = self.name()
        if self.peek() == '#':
            self.fail('parameters on a cell instance')
        instance = self.name()
        if instance in self.cells:
            self.fail(f'instance {instance} twice')
        self.take('(')
        connections = []
        while self.peek() != ')':
            self.take('.')
            pin = self.name()
            self.take('(')
            bits = [] if self.peek() == ')' else self.expression()
            self.take(')')
            connections.append((pin, self.library.direction(cell, pin), bits))
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        self.cells[instance] = cell
        self.pins[instance] = connections

    # connectivity

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise InputError(f'{self.path}: assign loop through {net}')
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        del self.tokens, self.text
        for net in self.inputs:
            self.driver[net] = None
        for instance, connections in self.pins.items():
            resolved = []
            for pin, direction, bits in connections:
                bits = [self.resolve(bit) if bit is not None else None for bit in bits]
                resolved.append((pin, direction, bits))
                for bit in bits:
                    if bit is None:
                        continue
                    if direction == 'output':
                        if bit in self.driver:
                            raise InputError(f'{self.path}: net {bit} has a second driver, {instance}/{pin}')
                        self.driver[bit] = instance
                    elif direction == 'input':
                        self.loads[bit].append((instance, pin))
                    else:
                        raise InputError(f'{self.path}: {instance}/{pin} is {direction}, '
                                         f'and only inputs and outputs are read')
            self.pins[instance] = resolved

    def nets(self, instance, direction, pin=None):
        return [bit for name, way, bits in self.pins[instance] if way == direction and pin in (None, name)
                for bit in bits if bit is not None]

    def is_flop(self, instance):
        return bool(FLOP.match(self.cells[instance]))

    def is_macro(self, instance):
        return bool(MACRO.match(self.cells[instance]))

    def is_sequential(self, instance):
        cell = self.cells[instance]
        return self.is_flop(instance) or self.is_macro(instance) or bool(self.library.clock_pins[cell])

    def is_clock_gate(self, instance):
        return bool(CLOCK_GATE.match(self.cells[instance]))


# clock tree
# a clock net is reached from a clock port and reaches a clock pin, so the
# select and enable logic of the muxes and gates stays out

def forward_clock(netlist, ports):
    reached = set(ports)
    queue = list(ports)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, ()):
            if netlist.is_clock_gate(instance):
                if pin != 'CLK':
                    continue
            elif netlist.is_sequential(instance):
                continue
            for output in netlist.nets(instance, 'output'):
                if output not in reached:
                    reached.add(output)
                    queue.append(output)
    return reached


def clock_cells(netlist, ports):
    forward = forward_clock(netlist, ports)
    backward = set()
    queue = []
    for instance, connections in netlist.pins.items():
        cell = netlist.cells[instance]
        for pin, direction, bits in connections:
            if direction == 'input' and netlist.library.is_clock_pin(cell, pin):
                queue.extend(bit for bit in bits if bit is not None)
    while queue:
        net = queue.pop()
        if net in backward:
            continue
        backward.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if netlist.is_clock_gate(driver):
            queue.extend(netlist.nets(driver, 'input', 'CLK'))
        elif not netlist.is_sequential(driver):
            queue.extend(netlist.nets(driver, 'input'))
    clock = forward & backward
    cells = set()
    for instance in netlist.pins:
        if netlist.is_flop(instance) or netlist.is_macro(instance):
            continue
        outputs = netlist.nets(instance, 'output')
        if any(net in clock for net in outputs):
            cells.add(instance)

        # dummy loads that the tree builder hangs on clock nets drive nothing
        elif not any(netlist.loads.get(net) for net in outputs) and \
                any(net in clock for net in netlist.nets(instance, 'input')):
            cells.add(instance)
    return cells, forward


# enable multiplexers
# synthesis splits a hold mux over several cells, so every cell counts that
# lies on a path from a flop's own output to its D pin within MUX_DEPTH cells
# each way, buffers not counted, and drives nothing off those paths

def single_input(netlist, instance):
    return len(netlist.nets(instance, 'input')) == 1


def one_cell_muxes(netlist, clock):
    found = set()
    for flop in netlist.pins:
        if not netlist.is_flop(flop):
            continue
        data = netlist.nets(flop, 'input', 'D')
        driver = netlist.driver.get(data[0]) if len(data) == 1 else None
        if driver is None or netlist.is_sequential(driver) or driver in clock or single_input(netlist, driver):
            continue
        own = set(netlist.nets(flop, 'output'))
        for net in list(own):
            own.update(output for load, _ in netlist.loads.get(net, ()) if INVERTER.match(netlist.cells[load])
                       for output in netlist.nets(load, 'output'))
        if own & set(netlist.nets(driver, 'input')):
            found.add(driver)
    return found


def cone(netlist, nets, clock, forward):
    depths = {}
    queue = [(net, 0) for net in nets]
    while queue:
        net, depth = queue.pop()
        if forward:
            cells = [load for load, _ in netlist.loads.get(net, ())]
        else:
            cells = [netlist.driver[net]] if netlist.driver.get(net) is not None else []
        for cell in cells:
            if netlist.is_sequential(cell) or cell in clock:
                continue
            level = depth if BUFFER.match(netlist.cells[cell]) else depth + 1
            if level > MUX_DEPTH or depths.get(cell, MUX_DEPTH + 1) <= level:
                continue
            depths[cell] = level
            queue.extend((next_net, level) for next_net in netlist.nets(cell, 'output' if forward else 'input'))
    return set(depths)


def enable_muxes(netlist, clock):
    found = {}
    for flop in netlist.pins:
        if not netlist.is_flop(flop):
            continue
        data = netlist.nets(flop, 'input', 'D')
        cells = cone(netlist, data, clock, False) & cone(netlist, netlist.nets(flop, 'output'), clock, True)
        changed = True
        while changed:
            changed = False
            for cell in list(cells):
                shared = any(load not in cells and (load, pin) != (flop, 'D')
                             for net in netlist.nets(cell, 'output') for load, pin in netlist.loads.get(net, ()))
                if shared:
                    cells.discard(cell)
                    changed = True
        for cell in cells:
            found[cell] = flop
    return found


# units
# generated names take the majority unit of the first flops and macros that
# the cell's output reaches

def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else 'top'


def cone_units(netlist, generated):
    endpoints = [instance for instance in netlist.pins if netlist.is_flop(instance) or netlist.is_macro(instance)]
    endpoints.sort(key=lambda instance: (unit_of(instance), instance))
    bit = {instance: index for index, instance in enumerate(endpoints)}
    ranges = {}
    for index, instance in enumerate(endpoints):
        unit = unit_of(instance)
        low, _ = ranges.get(unit, (index, index))
        ranges[unit] = (low, index + 1)

    reach = {}
    state = {}
    for start in generated:
        stack = [start]
        while stack:
            instance = stack[-1]
            if state.get(instance) == 2:
                stack.pop()
                continue
            successors = [load for net in netlist.nets(instance, 'output') for load, _ in netlist.loads.get(net, ())
                          if load not in bit]
            if state.get(instance) is None:
                state[instance] = 1
                pending = [load for load in successors if state.get(load) != 2]
                for load in pending:
                    if state.get(load) == 1:
                        raise InputError(f'{netlist.path}: combinational loop through {load}')
                    stack.append(load)
                if pending:
                    continue
            value = 0
            for net in netlist.nets(instance, 'output'):
                for load, _ in netlist.loads.get(net, ()):
                    value |= (1 << bit[load]) if load in bit else reach[load]
            reach[instance] = value
            state[instance] = 2
            stack.pop()

    units = {}
    for instance in generated:
        value = reach[instance]
        counts = Counter()
        for unit, (low, high) in ranges.items():
            count = ((value >> low) & ((1 << (high - low)) - 1)).bit_count()
            if count:
                counts[unit] = count
        units[instance] = min(counts, key=lambda unit: (-counts[unit], unit)) if counts else None
    return units


# power table

def read_table(path):
    rows = {}
    with existing(path).open() as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != TABLE_HEADER:
            raise InputError(f'{path}:1: cannot parse header {header}; expected {TABLE_HEADER}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-18):
                    raise ValueError
            except ValueError:
                raise InputError(f'{path}:{number}: cannot parse line: {line.rstrip()!r}') from None
            if fields[0] in rows:
                raise InputError(f'{path}:{number}: instance {fields[0]} twice')
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f'{path}: no instances')
    return rows


def report_power(path):
    try:
        return float(json.loads(existing(path).read_text())['figures']['power_mw'])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f'{path}: no power_mw figure ({error})') from None


def macro_allowance(path):
    try:
        return tomllib.loads(existing(path).read_text()).get('power', {}).get('macro_mw', {})
    except tomllib.TOMLDecodeError as error:
        raise InputError(f'{path}: {error}') from None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def power_split(args, library, clocks, table):
    netlist = Netlist(args.netlist, library)

    # every instance on both sides
    physical = 0
    for instance, (cell, *_) in table.items():
        if instance not in netlist.cells:
            if PHYSICAL.match(cell):
                physical += 1
                continue
            raise InputError(f'{args.table}: instance {instance} ({cell}) is not in {args.netlist}')
        if netlist.cells[instance] != cell:
            raise InputError(f'{args.table}: instance {instance} is {cell}, '
                             f'but {netlist.cells[instance]} in {args.netlist}')
    missing = [instance for instance in netlist.cells if instance not in table]
    if missing:
        raise InputError(f'{args.table}: {len(missing)} instances of the netlist are not in the table, '
                         f'first {missing[0]}')

    ports = [port for port in clocks if port in netlist.inputs]
    if len(ports) != len(clocks):
        raise InputError(f'{args.netlist}: clock ports {sorted(set(clocks) - set(ports))} are not inputs')
    clock, _ = clock_cells(netlist, ports)
    muxes = enable_muxes(netlist, clock)

    kinds = {}
    for instance in netlist.cells:
        if netlist.is_flop(instance):
            kinds[instance] = 'flops'
        elif netlist.is_macro(instance):
            kinds[instance] = 'macros'
        elif instance in clock:
            kinds[instance] = 'clock tree'
        elif instance in muxes:
            kinds[instance] = 'enable muxes'
        else:
            kinds[instance] = 'other logic'

    generated = [instance for instance in netlist.cells if GENERATED.match(instance)
                 and not netlist.is_flop(instance) and not netlist.is_macro(instance)]
    placed = cone_units(netlist, generated)
    units = {instance: unit_of(instance) for instance in netlist.cells}
    for instance, unit in placed.items():
        units[instance] = unit or 'top'

    # sums in watts
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    kind_totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leak, _) in table.items():
        unit = units.get(instance, 'top')
        kind = kinds.get(instance, 'fill and taps')
        dynamic[unit, kind] += internal + switching
        leakage[unit] += leak
        totals = kind_totals[kind]
        totals[0] += 1
        totals[1] += internal
        totals[2] += switching
        totals[3] += leak

    allowance_mw = macro_allowance(args.limits)
    added = 0.0
    for instance, cell in netlist.cells.items():
        if netlist.is_macro(instance) and cell in allowance_mw:
            dynamic[units[instance], 'macros'] += allowance_mw[cell] / 1e3
            added += allowance_mw[cell] / 1e3

    table_total = sum(row[4] for row in table.values())
    total = table_total + added
    figure = report_power(args.report)
    difference = total * 1e3 - figure

    lines = []
    lines.append(f'table {args.table}: {len(table)} instances, {physical} of them fill, decap or tap cells '
                 f'that the netlist leaves out')
    lines.append(f'netlist {args.netlist}: {len(netlist.cells)} instances, clock ports {" ".join(ports)}')
    flops = set(muxes.values())
    plain = sum(1 for flop in flops if not ENABLE_TYPE.search(flop))
    lines.append(f'enable muxes: {len(muxes)} cells in the hold paths of {len(flops)} flops, {plain} of these flops '
                 f'without an enable in their synthesis name; {len(one_cell_muxes(netlist, clock))} cells that drive '
                 f'a D pin and read the same flop directly or through one inverter')
    assigned = sum(1 for unit in placed.values() if unit)
    lines.append(f'units by cone: {len(generated)} cells with generated names, {assigned} placed in the unit of '
                 f'their first flops, {len(generated) - assigned} in top')
    lines.append('')

    header = ['kind', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share']
    rows = []
    for kind in KINDS:
        count, internal, switching, leak = kind_totals[kind]
        rows.append([kind, count, milliwatts(internal), milliwatts(switching), milliwatts(leak),
                     milliwatts(internal + switching + leak), f'{(internal + switching + leak) / total * 100:.1f}%'])
    rows.append(['macro allowance', '-', '-', '-', '-', milliwatts(added), f'{added / total * 100:.1f}%'])
    rows.append(['total', len(table), milliwatts(sum(totals[1] for totals in kind_totals.values())),
                 milliwatts(sum(totals[2] for totals in kind_totals.values())),
                 milliwatts(sum(totals[3] for totals in kind_totals.values())), milliwatts(total), '100.0%'])
    lines.append(rst_table(header, rows))
    lines.append('')

    # fill and tap cells get a column only when they draw power
    units_seen = {unit for unit, _ in dynamic}
    columns = [kind for kind in KINDS if kind != 'fill and taps' or any(dynamic[unit, kind] for unit in units_seen)]
    header = ['unit', *columns, 'leakage', 'total']
    unit_names = sorted({unit for unit, _ in dynamic} | set(leakage),
                        key=lambda unit: -(sum(dynamic[unit, kind] for kind in KINDS) + leakage[unit]))
    rows = []
    for unit in unit_names:
        values = [dynamic[unit, kind] for kind in columns] + [leakage[unit]]
        rows.append([unit, *(milliwatts(value) for value in values), milliwatts(sum(values))])
    sums = [sum(dynamic[unit, kind] for unit in unit_names) for kind in columns] + [sum(leakage.values())]
    rows.append(['total', *(milliwatts(value) for value in sums), milliwatts(sum(sums))])
    lines.append(rst_table(header, rows))
    lines.append('')

    lines.append(f'table {table_total * 1e3:.3f} mW, macro allowance of the limits {added * 1e3:.3f} mW '
                 f'(in the macros column above), sum {total * 1e3:.3f} mW')
    lines.append(f'report power_mw {figure:.3f} mW, difference {difference:+.6f} mW')
    if abs(difference) > REPORT_TOLERANCE_MW:
        raise InputError(f'the split sums to {total * 1e3:.3f} mW and {args.report} gives {figure:.3f} mW: '
                         f'the table, the limits and the report are not of one run')
    return '\n'.join(lines) + '\n'


# load rates of the clock gates' register groups

def read_activity(path):
    activity = {}
    with existing(path).open() as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip('\n')
            if line.startswith('foreach '):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f'{path}:{number}: cannot parse line: {line!r}')
            try:
                activity[match[1].replace('\\', '')] = (float(match[2]), float(match[3]))
            except ValueError:
                raise InputError(f'{path}:{number}: cannot parse line: {line!r}') from None
    if not activity:
        raise InputError(f'{path}: no activity')
    return activity


def register_of(flop):
    rest = flop.split('.', 1)[1] if '.' in flop else flop
    return INDEX.sub('', REGISTER_SUFFIX.sub('', rest))


def clock_loads(netlist, nets):
    flops = []
    seen = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            if netlist.is_flop(instance) and pin == 'CLK':
                flops.append(instance)
            elif not netlist.is_sequential(instance):
                queue.extend(netlist.nets(instance, 'output'))
    return flops


def load_rates(args, library, clocks, table):
    netlist = Netlist(args.gated_netlist, library)
    activity = read_activity(args.activity)
    gates = sorted((instance for instance in netlist.cells if GATE_NAME.match(instance)),
                   key=lambda name: int(name.rsplit('_', 1)[1]))
    if not gates:
        raise InputError(f'{args.gated_netlist}: no clock_gate_N cell, so there are no register groups')

    ports = [port for port in clocks if port in netlist.inputs]
    domains = {port: forward_clock(netlist, [port]) for port in ports}
    frequency = {}
    for port in ports:
        if port not in activity:
            raise InputError(f'{args.activity}: no activity for clock port {port}')
        frequency[port] = activity[port][0] / 2

    groups = []
    gated = set()
    for gate in gates:
        enable = f'{gate}.ENA'
        if enable not in activity:
            raise InputError(f'{args.activity}: no activity for {enable}')
        clock_net = netlist.nets(gate, 'input', 'CLK')
        clock = next((port for port in ports if clock_net and clock_net[0] in domains[port]), None)
        if clock is None:
            raise InputError(f'{args.gated_netlist}: {gate} is clocked by no clock port')
        # The tree step splits each gate into copies, one for each cluster of
        # its registers, named <gate>_copy_N; they share the gate's enable.
        copies = [instance for instance in netlist.cells
                  if instance.startswith(f'{gate}_copy_') and netlist.is_clock_gate(instance)]
        flops = []
        for copy in [gate, *copies]:
            flops.extend(clock_loads(netlist, netlist.nets(copy, 'output', 'GCLK')))
        if not flops:
            raise InputError(f'{args.gated_netlist}: {gate} clocks no flop')
        gated.update(flops)
        toggles, duty = activity[enable]
        registers = Counter((unit_of(flop), register_of(flop)) for flop in flops)
        power = sum(table[flop][4] for flop in flops if flop in table) if table else 0.0
        changes = toggles / frequency[clock] if frequency[clock] else 0.0
        groups.append((gate, clock, registers, len(flops), duty, changes, power))

    lines = []
    all_flops = [instance for instance in netlist.cells if netlist.is_flop(instance)]
    lines.append(f'netlist {args.gated_netlist}: {len(gates)} clock gates over {len(gated)} of {len(all_flops)} flops')
    lines.append(f'activity {args.activity}')
    lines.append('')

    if table:
        unmatched = sum(1 for flop in all_flops if flop not in table)
        flop_power = sum(table[flop][4] for flop in all_flops if flop in table)
        gated_power = sum(group[6] for group in groups)
        loaded_power = sum(group[6] * group[4] for group in groups)
        lines.append(f'flop power from {args.table}, where {len(all_flops) - unmatched} of the {len(all_flops)} flops '
                     f'are found by name')
        lines.append(f'flops under gates {milliwatts(gated_power)} mW of {milliwatts(flop_power)} mW, '
                     f'{milliwatts(loaded_power)} mW when weighted by their load rates')
        lines.append('')
    power_header = ['flop mW'] if table else []

    header = ['gate', 'clock', 'unit', 'registers', 'width', 'load rate', 'enable edges a cycle', *power_header]
    rows = []
    for gate, clock, registers, width, duty, changes, power in groups:
        units = sorted({unit for unit, _ in registers})
        names = ', '.join(f'{name} ({count})' if len(registers) > 1 else name
                          for (_, name), count in registers.most_common())
        rows.append([gate, clock, ', '.join(units), names, width, f'{duty * 100:.2f}%', f'{changes:.3f}',
                     *([milliwatts(power)] if table else [])])
    lines.append(rst_table(header, rows))
    lines.append('')

    # flops outside the gates are told apart by the flop type that synthesis
    # left in their names
    loads = defaultdict(float)
    widths = Counter()
    enabled = Counter()
    plain = Counter()
    for gate, clock, registers, width, duty, _, _ in groups:
        for key, count in registers.items():
            loads[key] += count * duty
            widths[key] += count
            loads[key[0]] += count * duty
            widths[key[0]] += count
    for flop in all_flops:
        if flop in gated:
            continue
        key = (unit_of(flop), register_of(flop))
        counter = enabled if ENABLE_TYPE.search(flop) else plain
        counter[key] += 1
        counter[key[0]] += 1

    def rate(key):
        return f'{loads[key] / widths[key] * 100:.2f}%' if widths[key] else '-'

    power = defaultdict(float)
    for flop in all_flops:
        if table and flop in table:
            key = (unit_of(flop), register_of(flop))
            power[key] += table[flop][4]
            power[key[0]] += table[flop][4]

    def watts(key):
        return [milliwatts(power[key])] if table else []

    header = ['unit', 'gated flops', 'load rate', 'enable, no gate', 'no enable', *power_header]
    units = sorted({key for key in (*widths, *enabled, *plain) if isinstance(key, str)})
    rows = [[unit, widths[unit], rate(unit), enabled[unit], plain[unit], *watts(unit)] for unit in units]
    lines.append(rst_table(header, rows))
    lines.append('')

    header = ['unit', 'register', 'gated flops', 'load rate', 'enable, no gate', 'no enable', *power_header]
    keys = sorted({key for key in (*widths, *enabled, *plain) if isinstance(key, tuple)},
                  key=lambda key: (key[0], -widths[key], -enabled[key], key[1]))
    rows = [[*key, widths[key], rate(key), enabled[key], plain[key], *watts(key)] for key in keys]
    lines.append(rst_table(header, rows))
    return '\n'.join(lines) + '\n'


def main():
    kit = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/lef'
    parser = argparse.ArgumentParser(description='power of a sign-off run by unit and kind, '
                                                 'and load rates of gated register groups')
    parser.add_argument('--table', help='instances.tsv of the sign-off power check')
    parser.add_argument('--netlist', help='netlist of the layout that the table was computed on')
    parser.add_argument('--report', help='report.json of the same sign-off run')
    parser.add_argument('--limits', default='signoff/pickaxe_mdm.limits.toml')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--activity', help='activity.tcl of a netlist with clock_gate_N cells')
    parser.add_argument('--gated-netlist', help='netlist that the activity was computed on (default: --netlist)')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--out', help='folder for power_split.txt and load_rates.txt')
    args = parser.parse_args()

    lefs = args.lef or [kit / name for name in ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                                                 'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeram_256x128.lef',
                                                 'fakeregfile_128x64.lef')]
    try:
        library = Library()
        for lef in lefs:
            library.read(lef)
        clocks = [clock['port'] for clock in json.loads(existing(args.design).read_text())['clocks']]
        outputs = {}
        table = None
        if args.table or args.netlist or args.report:
            if not (args.table and args.netlist and args.report):
                raise InputError('the split needs --table, --netlist and --report')
            table = read_table(args.table)
            outputs['power_split.txt'] = power_split(args, library, clocks, table)
        if args.activity:
            args.gated_netlist = args.gated_netlist or args.netlist
            if not args.gated_netlist:
                raise InputError('the load rates need --gated-netlist or --netlist')
            outputs['load_rates.txt'] = load_rates(args, library, clocks, table)
        if not outputs:
            raise InputError('nothing to do: give --table, --netlist and --report, or --activity')
    except InputError as error:
        print(f'power_split: FAIL {error}', file=sys.stderr)
        return 1

    for name, text in outputs.items():
        print(text)
        if args.out:
            Path(args.out).mkdir(parents=True, exist_ok=True)
            (Path(args.out) / name).write_text(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
