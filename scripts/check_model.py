#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

from write_views import driven, read_drives

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
TIME_UNITS = {'1ps': 1.0, '1ns': 1000.0}
LOAD_UNITS = {'ff': 1.0, 'pf': 1000.0}
CHECKS = {'setup_rising': ('setup', 'rising'), 'setup_falling': ('setup', 'falling'),
          'hold_rising': ('hold', 'rising'), 'hold_falling': ('hold', 'falling')}
EDGES = {'rising_edge': 'rising', 'falling_edge': 'falling'}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    root = Group('file', path.name)
    stack = [root]
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or (line.startswith('/*') and line.endswith('*/')):
            continue
        if line == '}':
            if len(stack) == 1:
                raise ValueError(f'{path}:{number}: unmatched closing brace')
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match[1], match[2])
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].attributes[match[1]] = match[2]
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match[1]] = match[2]
            continue
        raise ValueError(f'{path}:{number}: unparsed line: {line}')
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups left open')
    return root


def numbers(text):
    return [float(value) for value in text.strip().strip('"').replace('"', '').split(',')]


class Table:
    def __init__(self, group, time_scale, load_scale):
        self.values = [value * time_scale for value in numbers(group.attributes['values'])]
        self.loads = []
        if 'index_1' in group.attributes:
            self.loads = [value * load_scale for value in numbers(group.attributes['index_1'])]
        if len(self.values) != max(1, len(self.loads)):
            raise ValueError(f'{group.kind} table of {len(self.values)} values on {len(self.loads)} loads')

    def at(self, load):
        if not self.loads:
            return self.values[0]
        upper = min(max(bisect.bisect_left(self.loads, load), 1), len(self.loads) - 1)
        low, high = self.loads[upper - 1], self.loads[upper]
        fraction = (load - low) / (high - low)
        return self.values[upper - 1] + fraction * (self.values[upper] - self.values[upper - 1])


def model_figures(path, load):
    library = read_liberty(path)
    if len(library.groups) != 1 or library.groups[0].kind != 'library':
        raise ValueError(f'{path}: no library group')
    library = library.groups[0]
    time_scale = TIME_UNITS[library.attributes['time_unit']]
    load_unit = library.attributes['capacitive_load_unit'].replace(' ', '').split(',')
    load_scale = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]
    for template in (group for group in library.groups if group.kind == 'lu_table_template'):
        if set(template.attributes) - {'index_1'} != {'variable_1'} or \
                template.attributes['variable_1'] != 'total_output_net_capacitance':
            raise ValueError(f'{path}: template {template.name} is not a table on the output load')
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, expected one')

    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(member for member in group.groups if member.kind == 'pin')
    if not pins:
        raise ValueError(f'{path}: no pins')

    figures = {}
    for pin in pins:
        # A timer adds an output pin's own capacitance, the block's net behind
        # it, to the load on the port, so the tables are read at their sum.
        pin_load = float(pin.attributes.get('capacitance', '0')) * load_scale
        for timing in (group for group in pin.groups if group.kind == 'timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            related = timing.attributes.get('related_pin', '')
            tables = {group.kind: Table(group, time_scale, load_scale) for group in timing.groups}
            if kind in CHECKS:
                check, edge = CHECKS[kind]
                for data_edge in ('rise', 'fall'):
                    if f'{data_edge}_constraint' in tables:
                        figures[(check, pin.name, related, edge, data_edge)] = tables[f'{data_edge}_constraint'].at(0)
            elif kind in EDGES:
                for output_edge in ('rise', 'fall'):
                    if f'cell_{output_edge}' in tables:
                        figures[('output', pin.name, related, EDGES[kind], output_edge)] = \
                            tables[f'cell_{output_edge}'].at(load + pin_load)
            elif kind == 'combinational':
                for output_edge in ('rise', 'fall'):
                    if f'cell_{output_edge}' in tables:
                        figures[('combinational', related, pin.name, output_edge)] = \
                            tables[f'cell_{output_edge}'].at(load + pin_load)
            elif kind not in ('min_clock_tree_path', 'max_clock_tree_path'):
                raise ValueError(f'{path}: pin {pin.name}: timing type {kind} is not compared')
    return figures


def flat_figures(path, corner, drives):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f'mode func corner {corner}':
        raise ValueError(f'{path}: not the functional figures of {corner}')
    if lines[-1] != 'end':
        raise ValueError(f'{path}: truncated')
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if fields[0] in ('setup', 'hold') and len(fields) == 7:
            figure = driven(fields[0], fields[1], fields[4], float(fields[5]), drives)
            figures[tuple(fields[:5])] = figure
            figures[('early ' + fields[0], *fields[1:5])] = figure
        elif fields[0] == 'output' and len(fields) == 7:
            figures[tuple(fields[:5])] = float(fields[5])
            figures[('early output', *fields[1:5])] = float(fields[6])
        elif fields[0] == 'combinational' and len(fields) == 5:
            figures[tuple(fields[:4])] = float(fields[4])
        else:
            raise ValueError(f'{path}:{number}: unparsed line: {line}')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', type=Path, required=True)
    parser.add_argument('--flat', type=Path, required=True)
    parser.add_argument('--corners', default='SS TT FF')
    parser.add_argument('--load', type=float, default=5.0, help='output load of the budgets, fF')
    parser.add_argument('--percent', type=float, default=1.0)
    parser.add_argument('--floor', type=float, default=2.0, help='ps')
    arguments = parser.parse_args()

    failed = False
    for corner in arguments.corners.split():
        model_path = arguments.views / f'pickaxe_mdm_{corner}.lib'
        early_path = arguments.views / f'pickaxe_mdm_{corner}_early.lib'
        flat_path = arguments.flat / f'func_{corner}.ports'
        drive_path = arguments.views / 'figures' / f'pickaxe_mdm_{corner}.drive'
        try:
            model = model_figures(model_path, arguments.load)
            for key, value in model_figures(early_path, arguments.load).items():
                model[('early ' + key[0], *key[1:])] = value
            flat = flat_figures(flat_path, corner, read_drives(drive_path, 'func', corner))
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f'MODEL {corner} FAIL: {type(error).__name__}: {error}')
            failed = True
            continue
        if not flat:
            print(f'MODEL {corner} FAIL: no port figures in {flat_path}')
            failed = True
            continue

        outliers = []
        worst = (0.0, None)
        for key in sorted(set(model) | set(flat)):
            label = ' '.join(key)
            if key not in model:
                outliers.append(f'{label}: layout {flat[key]:.2f} ps, no arc in the model')
                continue
            if key not in flat:
                outliers.append(f'{label}: model {model[key]:.2f} ps, no path in the layout')
                continue
            difference = model[key] - flat[key]
            limit = max(arguments.floor, arguments.percent / 100 * abs(flat[key]))
            if abs(difference) > abs(worst[0]):
                worst = (difference, label)
            if abs(difference) > limit:
                outliers.append(f'{label}: model {model[key]:.2f} ps, layout {flat[key]:.2f} ps, '
                                f'{difference:+.2f} ps against {limit:.2f} ps')

        verdict = 'FAIL' if outliers else 'PASS'
        failed |= bool(outliers)
        ports = len({key[1] for key in flat} | {key[1] for key in model})
        print(f'MODEL {corner} {verdict}: {len(set(model) | set(flat))} figures on {ports} ports, '
              f'{len(outliers)} outside {arguments.percent:g}% or {arguments.floor:g} ps, '
              f'largest difference {worst[0]:+.2f} ps ({worst[1]})')
        for outlier in outliers:
            print(f'MODEL {corner} outlier {outlier}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
