#!/usr/bin/env python3
# ============================================================================
# spef_capacitance.py : total ground and coupling capacitance of SPEF files
# ============================================================================
# Each coupling capacitor is counted once in each of its two nets' sections,
# as the timer loads it onto each net.
import sys

UNITS = {'PF': 1e3, 'FF': 1.0}


def totals(path):
    scale = None
    nets = 0
    ground = 0.0
    coupling = 0.0
    in_cap = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith('*D_NET'):
                nets += 1
            elif line.startswith('*CAP'):
                in_cap = True
            elif line.startswith('*'):
                in_cap = False
            elif in_cap:
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                elif fields:
                    raise ValueError(f'{path}: unread capacitor line: {line.strip()}')
    if scale is None or nets == 0:
        raise ValueError(f'{path}: no capacitance unit or no nets')
    return nets, ground * scale, coupling * scale


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: spef_capacitance.py SPEF ...')
    for path in sys.argv[1:]:
        nets, ground, coupling = totals(path)
        print(f'{path} {nets} {ground:.3f} {coupling:.3f}')


if __name__ == '__main__':
    main()
