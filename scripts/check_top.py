#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def slack(text):
    if text == 'none':
        return None
    return float(text)


def read_slacks(path, mode, corner):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f'mode {mode} corner {corner}':
        raise ValueError(f'{path}: not the slacks of {mode} at {corner}')
    if lines[-1] != 'end':
        raise ValueError(f'{path}: truncated')
    ports = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if fields[0] == 'port' and len(fields) == 4:
            ports[fields[1]] = (slack(fields[2]), slack(fields[3]))
        elif (fields[0], len(fields)) not in (('insertion', 5), ('mean', 3), ('latency', 4)):
            raise ValueError(f'{path}:{number}: unparsed line: {line}')
    if not ports:
        raise ValueError(f'{path}: no ports')
    return ports


def worst(ports, side):
    timed = [(values[side], name) for name, values in ports.items() if values[side] is not None]
    return min(timed) if timed else None


def figure(found):
    return 'none' if found is None else f'{found[0]:+.1f} ps ({found[1]})'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flat', type=Path, required=True)
    parser.add_argument('--top', type=Path, required=True)
    parser.add_argument('--modes', default='func shift capture')
    parser.add_argument('--corners', default='SS FF')
    parser.add_argument('--tolerance', type=float, required=True,
                        help='largest difference of a port slack on the views from the layout, ps')
    parser.add_argument('--listed', type=int, default=20, help='ports listed outside the tolerance')
    arguments = parser.parse_args()

    failed = False
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            name = f'{mode}_{corner}.slacks'
            try:
                flat = read_slacks(arguments.flat / name, mode, corner)
                top = read_slacks(arguments.top / name, mode, corner)
            except (OSError, ValueError) as error:
                print(f'TOP {mode} {corner} FAIL: {type(error).__name__}: {error}')
                failed = True
                continue

            problems = []
            lines = []
            for side, check in enumerate(('setup', 'hold')):
                flat_worst = worst(flat, side)
                top_worst = worst(top, side)
                if top_worst is None:
                    problems.append(f'no {check} path on the views')
                elif top_worst[0] < 0:
                    problems.append(f'negative {check} slack on the views')
                largest = None
                untimed = []
                outside = []
                for port in sorted(set(flat) | set(top)):
                    flat_slack = flat.get(port, (None, None))[side]
                    top_slack = top.get(port, (None, None))[side]
                    if flat_slack is None and top_slack is None:
                        continue
                    if flat_slack is None or top_slack is None:
                        untimed.append(f'{port} ({"views" if flat_slack is None else "layout"} only)')
                        continue
                    difference = top_slack - flat_slack
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, port)
                    if abs(difference) > arguments.tolerance:
                        outside.append((difference, port, flat_slack, top_slack))
                lines.append(f'TOP {mode} {corner} {check}: layout {figure(flat_worst)}, views {figure(top_worst)}, '
                             f'largest difference {figure(largest)}')
                if outside:
                    problems.append(f'{len(outside)} {check} slacks outside {arguments.tolerance:g} ps')
                    outside.sort(key=lambda item: -abs(item[0]))
                    for difference, port, flat_slack, top_slack in outside[:arguments.listed]:
                        lines.append(f'TOP {mode} {corner} {check} outside: {port} layout {flat_slack:+.1f} ps, '
                                     f'views {top_slack:+.1f} ps, {difference:+.1f} ps')
                if untimed:
                    problems.append(f'{len(untimed)} ports with a {check} path on one side only')
                    lines.append(f'TOP {mode} {corner} {check}: timed on one side only: ' + ', '.join(untimed))

            verdict = 'FAIL' if problems else 'PASS'
            failed |= bool(problems)
            print(f'TOP {mode} {corner} {verdict}' + (': ' + ', '.join(problems) if problems else ''))
            for line in lines:
                print(line)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
