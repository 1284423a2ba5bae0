#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
LIBRARY = re.compile(r'^library\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;$')
TABLE = re.compile(r'^(\w+)\s*\(\s*\w*\s*\)\s*\{$')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')
CHECKS = {'setup_rising': ('setup', 'rising'), 'setup_falling': ('setup', 'falling'),
          'hold_rising': ('hold', 'rising'), 'hold_falling': ('hold', 'falling')}
EDGES = {'rising_edge': 'rising', 'falling_edge': 'falling'}
CLOCK_TREE = ('min_clock_tree_path', 'max_clock_tree_path')


def read_figures(path, mode, corner):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f'mode {mode} corner {corner}':
        raise ValueError(f'{path}: not the figures of {mode} at {corner}')
    if lines[-1] != 'end':
        raise ValueError(f'{path}: truncated')
    checks = {}
    outputs = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if fields[0] in ('setup', 'hold') and len(fields) == 7:
            checks[tuple(fields[:5])] = (float(fields[5]), float(fields[6]))
        elif fields[0] == 'output' and len(fields) == 7:
            outputs[tuple(fields[1:5])] = (float(fields[5]), float(fields[6]))
        else:
            raise ValueError(f'{path}:{number}: unparsed line: {line}')
    return checks, outputs


def read_drives(path, mode, corner):
    """The budgets' driver delay into each input pin of the model, from flow/scripts/port_drive.tcl."""
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f'mode {mode} corner {corner}':
        raise ValueError(f'{path}: not the driver delays of {mode} at {corner}')
    if lines[-1] != 'end':
        raise ValueError(f'{path}: truncated')
    drives = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) == 5 and fields[0] == 'drive' and fields[2] in ('rise', 'fall') and fields[3] in ('max', 'min'):
            drives[tuple(fields[1:4])] = float(fields[4])
        else:
            raise ValueError(f'{path}:{number}: unparsed line: {line}')
    return drives


def driven(check, pin, data_edge, figure, drives):
    """A derated figure counts from the budgets' driver on the block's net; the top
    adds that driver again into the pin's lumped capacitance, so its delay
    comes off: setup less the latest, hold plus the earliest."""
    side = 'max' if check == 'setup' else 'min'
    key = (pin, data_edge, side)
    if key not in drives:
        raise ValueError(f'no driver delay for {" ".join(key)}')
    return figure - drives[key] if check == 'setup' else figure + drives[key]


def shifted(line, shift):
    match = VALUES.match(line)
    if not match:
        raise ValueError(f'not a values line: {line.strip()}')
    values = [float(value) + shift for value in match[2].split(',')]
    return match[1] + ','.join(f'{value:.5f}' for value in values) + match[3]


def rewrite_timing(pin, block, checks, outputs, drives):
    attributes = {}
    for line in block:
        match = ATTRIBUTE.match(line.strip())
        if match:
            attributes[match[1]] = match[2]
    kind = attributes.get('timing_type', 'combinational')
    related = attributes.get('related_pin', '')
    if kind in CLOCK_TREE:
        return block, block
    if kind not in CHECKS and kind not in EDGES:
        raise ValueError(f'pin {pin}: timing type {kind} is not written')

    late = []
    early = []
    table = None
    for line in block:
        match = TABLE.match(line.strip())
        if match:
            table = match[1]
        if not VALUES.match(line) or table is None:
            late.append(line)
            early.append(line)
            continue
        if kind in CHECKS:
            check, edge = CHECKS[kind]
            data_edge = table.split('_')[0]
            key = (check, pin, related, edge, data_edge)
            if key not in checks:
                raise ValueError(f'no figures for {" ".join(key)}')
            derated, nominal = checks[key]
            line = shifted(line, driven(check, pin, data_edge, derated, drives) - nominal)
            late.append(line)
            early.append(line)
        elif table in ('cell_rise', 'cell_fall'):
            key = (pin, related, EDGES[kind], table.split('_')[1])
            if key not in outputs:
                raise ValueError(f'no figures for output {" ".join(key)}')
            latest, earliest = outputs[key]
            late.append(line)
            early.append(shifted(line, earliest - latest))
        else:
            late.append(line)
            early.append(line)
    return late, early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--raw', type=Path, required=True)
    parser.add_argument('--figures', type=Path, required=True)
    parser.add_argument('--drive', type=Path, required=True)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--late', type=Path, required=True)
    parser.add_argument('--early', type=Path, required=True)
    arguments = parser.parse_args()

    try:
        checks, outputs = read_figures(arguments.figures, arguments.mode, arguments.corner)
        drives = read_drives(arguments.drive, arguments.mode, arguments.corner)
        lines = arguments.raw.read_text().splitlines()
        if not checks or not outputs:
            raise ValueError(f'{arguments.figures}: no port figures')
        source = (f'write_timing_model of the final database with its {arguments.corner} parasitics and the '
                  f'{arguments.mode} constraints, the port figures of flow/scripts/port_figures.tcl and the '
                  f'driver delays of flow/scripts/port_drive.tcl')
        late = [f'/* Generated by scripts/write_views.py (make hand-off) from {source}. Setup and hold carry '
                f'the constraints\' derates and count from the pin behind the budgets\' driver, the clock-to-output '
                f'arcs are the latest paths without derates. */']
        early = [f'/* Generated by scripts/write_views.py (make hand-off) from {source}. Early view: setup and '
                 f'hold as in the late view, the clock-to-output arcs are the earliest paths without derates. */']
        pin = None
        used = 0
        index = 0
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            match = PIN.match(stripped)
            if match:
                pin = match[1]
            match = LIBRARY.match(stripped)
            if match:
                late.append(line)
                early.append(line.replace(match[1], match[1] + '_early', 1))
                index += 1
                continue
            if re.match(r'^timing\s*\(\s*\)\s*\{$', stripped):
                depth = 0
                block = []
                while True:
                    if index >= len(lines):
                        raise ValueError(f'{arguments.raw}: timing group of pin {pin} left open')
                    text = lines[index].strip()
                    depth += text.endswith('{') - (text == '}')
                    block.append(lines[index])
                    index += 1
                    if depth == 0:
                        break
                late_block, early_block = rewrite_timing(pin, block, checks, outputs, drives)
                late.extend(late_block)
                early.extend(early_block)
                used += 1
                continue
            late.append(line)
            early.append(line)
            index += 1
        if not used:
            raise ValueError(f'{arguments.raw}: no timing groups')
    except (OSError, ValueError) as error:
        print(f'VIEWS {arguments.mode} {arguments.corner} FAIL: {type(error).__name__}: {error}')
        return 1

    arguments.late.write_text('\n'.join(late) + '\n')
    arguments.early.write_text('\n'.join(early) + '\n')
    print(f'VIEWS {arguments.mode} {arguments.corner}: {used} timing groups written to {arguments.late} '
          f'and {arguments.early}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
