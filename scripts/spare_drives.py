#!/usr/bin/env python3
import argparse
import bisect
import gzip
import re
import sys


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def block_at(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError('unbalanced braces')


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def table(block, name):
    found = re.search(name + r'\s*\(\s*\w+\s*\)\s*\{', block)
    if not found:
        return None
    body = block_at(block, found.start())
    slews = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
    loads = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
    values = numbers(re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))
    return slews, loads, values


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, index, (value - low) / (high - low)


def lookup(grid, slew, load):
    slews, loads, values = grid
    i0, i1, fs = interpolate(slews, slew)
    j0, j1, fl = interpolate(loads, load)
    width = len(loads)
    corner = lambda i, j: values[i * width + j]
    low = corner(i0, j0) * (1 - fl) + corner(i0, j1) * fl
    high = corner(i1, j0) * (1 - fl) + corner(i1, j1) * fl
    return low * (1 - fs) + high * fs


def cell_figures(text, cell, output, slew, load):
    found = re.search(r'cell\s*\(\s*' + re.escape(cell) + r'\s*\)\s*\{', text)
    if not found:
        return None
    body = block_at(text, found.start())
    pin = re.search(r'pin\s*\(\s*' + output + r'\s*\)\s*\{', body)
    pin_body = block_at(body, pin.start())
    worst = {'delay': 0.0, 'transition': 0.0}
    for arc in re.finditer(r'timing\s*\(\s*\)\s*\{', pin_body):
        arc_body = block_at(pin_body, arc.start())
        for kind, names in (('delay', ('cell_rise', 'cell_fall')), ('transition', ('rise_transition', 'fall_transition'))):
            for name in names:
                grid = table(arc_body, name)
                if grid:
                    worst[kind] = max(worst[kind], lookup(grid, slew, load))
    inputs = [float(value) for value in re.findall(r'direction\s*:\s*input;\s*(?:[^{}]*?)capacitance\s*:\s*([0-9.]+)', body)]
    area = float(re.search(r'area\s*:\s*([0-9.]+)', body).group(1))
    return worst['delay'], worst['transition'], max(inputs) if inputs else 0.0, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', action='append', required=True, help='slow-corner Liberty files')
    parser.add_argument('--wire-ff', type=float, default=8.0, help='wire of the round trip')
    parser.add_argument('--loads', type=int, default=4, help='sink pins at the far end')
    parser.add_argument('--sink', default='INVx2_ASAP7_75t_L', help='cell whose input capacitance each sink takes')
    parser.add_argument('--slew', type=float, default=40.0, help='input transition in ps')
    parser.add_argument('--limit', type=float, required=True, help='output transition bound in ps')
    parser.add_argument('cells', nargs='+', help='KIND=CELL:OUTPUT, candidates of a kind from the smallest drive up')
    args = parser.parse_args()

    text = '\n'.join(read_liberty(path) for path in args.lib)
    sink = cell_figures(text, args.sink, 'Y', args.slew, 1.0)
    if sink is None:
        sys.exit(f'spare_drives: no cell {args.sink}')
    load = args.wire_ff + args.loads * sink[2]
    print(f'load {load:.2f} fF: wire {args.wire_ff:.1f} fF and {args.loads} inputs of {args.sink} '
          f'at {sink[2]:.3f} fF; input transition {args.slew:.0f} ps; bound {args.limit:.0f} ps')
    chosen = {}
    for entry in args.cells:
        kind, spec = entry.split('=', 1)
        cell, output = spec.split(':')
        figures = cell_figures(text, cell, output, args.slew, load)
        if figures is None:
            sys.exit(f'spare_drives: no cell {cell}')
        delay, transition, _, area = figures
        meets = transition <= args.limit
        print(f'{kind:8s} {cell:24s} delay {delay:6.1f} ps  transition {transition:6.1f} ps  area {area:.4f} um2'
              f'  {"meets" if meets else "over"}')
        if meets and kind not in chosen:
            chosen[kind] = cell
    # A kind whose largest drive misses the bound takes that drive, and the line says so.
    largest = {}
    for entry in args.cells:
        kind, spec = entry.split('=', 1)
        largest[kind] = spec.split(':')[0]
    for kind, cell in largest.items():
        if kind in chosen:
            print(f'chosen {kind}: {chosen[kind]}')
        else:
            print(f'chosen {kind}: {cell} (largest drive, over the bound)')


if __name__ == '__main__':
    main()
