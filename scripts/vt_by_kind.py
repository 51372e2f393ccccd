#!/usr/bin/env python3
# ============================================================================
# vt_by_kind.py : threshold mix of a layout's cells by kind
# ============================================================================
import argparse
import collections
import re
import sys

KINDS = ('registers', 'clock gates', 'clock tree', 'hold buffers', 'port buffers', 'logic and repair')


def kind_of(name, master):
    if master.startswith(('SDF', 'DFF')):
        return 'registers'
    if master.startswith('ICG'):
        return 'clock gates'
    if name.startswith(('clkbuf', 'clkload')):
        return 'clock tree'
    if name.startswith('hold'):
        return 'hold buffers'
    if name.startswith(('input', 'output')):
        return 'port buffers'
    return 'logic and repair'


def read_def(path, spare_prefix):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if not match:
                continue
            name, master = match.groups()
            if master.startswith(('fakeram', 'TAPCELL', 'FILLER')) or name.startswith(spare_prefix):
                continue
            flavour = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
            if not flavour:
                sys.exit(f'vt_by_kind: {master} of {name} has no known threshold')
            counts[(kind_of(name, master), flavour.group(1))] += 1
    if not counts:
        sys.exit(f'vt_by_kind: no cell read from {path}')
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spare-prefix', required=True)
    options = parser.parse_args()

    counts = read_def(options.def_file, options.spare_prefix)
    print(f'{"kind":<18} {"cells":>7} {"SLVT":>7} {"share":>7} {"LVT":>7} {"RVT":>7}')
    for kind in (*KINDS, 'all'):
        row = {flavour: sum(value for (each, vt), value in counts.items()
                            if vt == flavour and kind in (each, 'all')) for flavour in ('SL', 'L', 'R')}
        cells = sum(row.values())
        share = 100.0 * row['SL'] / cells if cells else 0.0
        print(f'{kind:<18} {cells:7d} {row["SL"]:7d} {share:6.1f}% {row["L"]:7d} {row["R"]:7d}')


if __name__ == '__main__':
    main()
