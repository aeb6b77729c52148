#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlate_rc.py : two extractions of one layout, net by net
# ----------------------------------------------------------------------------
"""Compares two SPEF files of one routed layout on the nets of given paths.

Each endpoints file has one line an endpoint: its name, its setup slack in
ps and the nets of its worst path joined by commas, as flow/correlate.tcl
writes it. The first file picks the endpoints and the nets. The DEF gives
each net's wire length on each layer and its vias on each cut layer, and a
least-squares fit over every routed net turns the two extractions' totals
into ohms and fF a micron of each layer and ohms a via.
"""

import argparse
import re
import statistics
import sys

import numpy


# ============================================================================
# SPEF
# ============================================================================

def read_spef(path):
    """net name -> resistance (ohm), ground and coupling capacitance (fF)"""
    names = {}
    nets = {}
    net = None
    part = None
    cap_scale = None
    res_scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
                continue
            if line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
                continue
            if line.startswith('*D_NET'):
                key = line.split()[1]
                name = names.get(key, key).replace('\\', '')
                net = {'res': 0.0, 'ground': 0.0, 'coupling': 0.0}
                nets[name] = net
                part = None
                continue
            if line.startswith('*END'):
                net = None
                continue
            if net is None:
                match = re.match(r'^(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith('*'):
                part = fields[0]
                continue
            if part == '*CAP' and len(fields) == 3:
                net['ground'] += float(fields[2]) * cap_scale
            elif part == '*CAP' and len(fields) == 4:
                net['coupling'] += float(fields[3]) * cap_scale
            elif part == '*RES' and len(fields) == 4:
                net['res'] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit(f'{path}: no *C_UNIT or *R_UNIT line')
    return nets


# ============================================================================
# DEF
# ============================================================================

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CUTS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']


def read_def(path):
    """net name -> wire length (um) on each layer and vias on each cut"""
    nets = {}
    scale = None
    with open(path) as layout:
        text = layout.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not match:
        sys.exit(f'{path}: no UNITS line')
    scale = float(match.group(1))
    block = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for entry in block.split('\n    - ')[1:]:
        name = entry.split()[0].replace('\\', '')
        counts = dict.fromkeys(LAYERS + CUTS, 0.0)
        for route in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
            tokens = route.replace('(', ' ( ').replace(')', ' ) ').split()
            if not tokens or tokens[0] not in LAYERS:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == '(':
                    x, y = tokens[index + 1], tokens[index + 2]
                    if points:
                        x = points[-1][0] if x == '*' else float(x)
                        y = points[-1][1] if y == '*' else float(y)
                    else:
                        x, y = float(x), float(y)
                    points.append((x, y))
                    index += 4
                    continue
                via = re.match(r'VIA(\d)(\d)', token)
                if via:
                    counts['V' + min(via.group(1), via.group(2))] += 1
                if token == 'RECT':
                    break
                index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                counts[layer] += (abs(x2 - x1) + abs(y2 - y1)) / scale
        nets[name] = counts
    return nets


def read_ends(path):
    """endpoint -> slack in ps and the nets of its worst path"""
    ends = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) not in (2, 3):
                sys.exit(f'{path}: unparsed line: {line.strip()}')
            ends[fields[0]] = (float(fields[1]), fields[2].split(',') if len(fields) == 3 else [])
    if not ends:
        sys.exit(f'{path}: no endpoints')
    return ends


# ============================================================================
# Fit
# ============================================================================

def fit(rows, values, columns):
    """least-squares values per column, with a constant per net"""
    matrix = numpy.array([[row[column] for column in columns] + [1.0] for row in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    return dict(zip(columns + ['net'], solution))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--ends', nargs=2, required=True, metavar=('FIRST', 'SECOND'))
    parser.add_argument('--spef', nargs=2, required=True, metavar=('FIRST', 'SECOND'))
    parser.add_argument('--names', nargs=2, default=['first', 'second'])
    args = parser.parse_args()

    spefs = [read_spef(path) for path in args.spef]
    wires = read_def(args.layout)

    ends = []
    path_nets = set()
    slacks = [read_ends(path) for path in args.ends]
    for end, (slack, nets) in slacks[0].items():
        if end not in slacks[1]:
            sys.exit(f'{args.ends[1]}: no slack for {end}')
        ends.append((end, slack, slacks[1][end][0]))
        path_nets.update(nets)
    missing = [net for net in path_nets if net not in wires or net not in spefs[0] or net not in spefs[1]]
    if missing:
        sys.exit(f'{len(missing)} path nets are missing from the DEF or a SPEF, such as {missing[0]}')

    first, second = args.names
    print(f'Endpoints {len(ends)}, nets on their worst paths {len(path_nets)}')
    print()
    print('Slack of the endpoints, ps')
    print(f'{"":24s} {first:>10s} {second:>10s}')
    for label, pick in (('worst', min), ('best', max)):
        print(f'{label:24s} {pick(end[1] for end in ends):10.2f} {pick(end[2] for end in ends):10.2f}')
    shifts = [end[2] - end[1] for end in ends]
    print(f'{"second - first, mean":24s} {statistics.mean(shifts):10.2f}')
    print(f'{"second - first, range":24s} {min(shifts):10.2f} {max(shifts):10.2f}')
    print()

    print('Totals over the path nets')
    print(f'{"":24s} {first:>12s} {second:>12s} {"ratio":>7s}')
    for key, unit in (('res', 'ohm'), ('ground', 'fF'), ('coupling', 'fF')):
        one = sum(spefs[0][net][key] for net in path_nets)
        two = sum(spefs[1][net][key] for net in path_nets)
        print(f'{key + ", " + unit:24s} {one:12.2f} {two:12.2f} {two / one if one else float("nan"):7.3f}')
    one = sum(spefs[0][net]['ground'] + spefs[0][net]['coupling'] for net in path_nets)
    two = sum(spefs[1][net]['ground'] + spefs[1][net]['coupling'] for net in path_nets)
    print(f'{"capacitance, fF":24s} {one:12.2f} {two:12.2f} {two / one:7.3f}')
    print()

    routed = [net for net in wires if net in spefs[0] and net in spefs[1] and sum(wires[net][layer] for layer in LAYERS) > 0]
    rows = [wires[net] for net in routed]
    print(f'Fit over {len(routed)} routed nets: per micron of each layer, per via of each cut')
    print(f'{"":8s} {"um":>10s} {"ohm " + first:>12s} {"ohm " + second:>12s} {"fF " + first:>12s} {"fF " + second:>12s} {"ratio":>7s}')
    fits = []
    for spef in spefs:
        res = fit(rows, [spef[net]['res'] for net in routed], LAYERS + CUTS)
        cap = fit(rows, [spef[net]['ground'] + spef[net]['coupling'] for net in routed], LAYERS + CUTS)
        fits.append((res, cap))
    for column in LAYERS + CUTS + ['net']:
        length = sum(row.get(column, 0.0) for row in rows) if column != 'net' else len(rows)
        cap_ratio = fits[1][1][column] / fits[0][1][column] if abs(fits[0][1][column]) > 1e-9 else float('nan')
        print(f'{column:8s} {length:10.1f} {fits[0][0][column]:12.3f} {fits[1][0][column]:12.3f} '
              f'{fits[0][1][column]:12.4f} {fits[1][1][column]:12.4f} {cap_ratio:7.3f}')


if __name__ == '__main__':
    main()
