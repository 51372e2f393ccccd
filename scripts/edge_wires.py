#!/usr/bin/env python3
# ============================================================================
# edge_wires.py : routed wires across the overflowed gcell edges
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

EDGE = re.compile(r'^edge (\d+)\s+(Horizontal|Vertical)\s+.*?(x|y) ([\d.]+), (?:x|y) ([\d.]+) to ([\d.]+)')
NETS = re.compile(r'^\s+nets (M\d+): ?(.*)$')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def read_edges(path):
    edges = []
    with open(path) as handle:
        for line in handle:
            match = EDGE.match(line)
            if match:
                number, direction, _, cut, low, high = match.groups()
                edges.append({'number': int(number), 'direction': direction, 'cut': float(cut),
                              'low': float(low), 'high': float(high), 'global': {}})
                continue
            match = NETS.match(line)
            if match and edges:
                edges[-1]['global'][match.group(1)] = set(match.group(2).split())
    if not edges:
        sys.exit(f'FAIL: no edge in {path}')
    return edges


def segments(def_path):
    """Yield net, layer and the two ends in um of every routed wire."""
    scale = None
    net = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    scale = float(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                return
            stripped = line.strip()
            if stripped.startswith('- '):
                net = stripped.split()[1]
                continue
            match = re.match(r'(?:\+ ROUTED|NEW) (\S+) (.*)', stripped)
            if not match or 'RECT' in match.group(2):
                continue
            layer = match.group(1)
            points = []
            for x, y in POINT.findall(match.group(2)):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == '*' else float(x) / scale,
                               previous[1] if y == '*' else float(y) / scale))
            for start, end in zip(points, points[1:]):
                yield net, layer, start, end
    sys.exit(f'FAIL: {def_path} has no NETS section or no END NETS')


def supply_vias(def_path, edges):
    """Count the supply grid's vias in the two gcells of each edge."""
    found = defaultdict(lambda: defaultdict(int))
    scale = None
    inside = False
    shape = re.compile(r'(?:\+ (?:ROUTED|FIXED)|NEW) \S+ \d+ (?:\+ SHAPE \S+ )?\( (\S+) (\S+) \)(?: \( \S+ \S+ \))? (\S+)\s*;?$')
    with open(def_path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    scale = float(match.group(1))
                continue
            if not inside:
                inside = line.startswith('SPECIALNETS ')
                continue
            if line.startswith('END SPECIALNETS'):
                break
            match = shape.match(line.strip())
            if not match:
                continue
            x, y = float(match.group(1)) / scale, float(match.group(2)) / scale
            for edge in edges:
                step = edge['high'] - edge['low']
                along, across = (y, x) if edge['direction'] == 'Horizontal' else (x, y)
                if edge['low'] <= along < edge['high'] and abs(across - edge['cut']) < step:
                    found[edge['number']][match.group(3).split('_')[0]] += 1
    if not inside:
        sys.exit(f'FAIL: {def_path} has no SPECIALNETS section')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('edges', help='table of scripts/route_edges.tcl')
    parser.add_argument('def_file', help='routed layout')
    arguments = parser.parse_args()

    edges = read_edges(arguments.edges)
    crossing = defaultdict(lambda: defaultdict(set))
    count = 0
    for net, layer, start, end in segments(arguments.def_file):
        count += 1
        for edge in edges:
            if edge['direction'] == 'Horizontal':
                along, across = (start[1], end[1]), sorted((start[0], end[0]))
            else:
                along, across = (start[0], end[0]), sorted((start[1], end[1]))
            if along[0] != along[1] or not edge['low'] <= along[0] < edge['high']:
                continue
            if across[0] < edge['cut'] < across[1]:
                crossing[edge['number']][layer].add(net)
    if count == 0:
        sys.exit(f'FAIL: no routed wire in {arguments.def_file}')

    vias = supply_vias(arguments.def_file, edges)

    print(f'# Made by scripts/edge_wires.py from {arguments.def_file}')
    print(f'{"edge":>4} {"layer":>5} {"global":>6} {"routed":>6} {"kept":>5}  moved in, moved out')
    for edge in edges:
        layers = sorted(set(edge['global']) | set(crossing[edge['number']]))
        for layer in layers:
            planned = edge['global'].get(layer, set())
            routed = crossing[edge['number']].get(layer, set())
            moved_in = ' '.join(sorted(routed - planned)) or '-'
            moved_out = ' '.join(sorted(planned - routed)) or '-'
            print(f'{edge["number"]:>4} {layer:>5} {len(planned):>6} {len(routed):>6} {len(planned & routed):>5}  '
                  f'{moved_in}, {moved_out}')

    # Supply vias
    print()
    for edge in edges:
        counts = vias.get(edge['number'], {})
        text = ', '.join(f'{name} {counts[name]}' for name in sorted(counts)) or 'none'
        print(f'edge {edge["number"]} supply vias in its two gcells: {text}')


if __name__ == '__main__':
    main()
