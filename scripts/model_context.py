#!/usr/bin/env python3
# ============================================================================
# model_context.py : parent slack of the models against sign-off
# ============================================================================
import argparse
import csv
import fnmatch
import re
import sys

import liberty

# Clock slew at which the model's insertion delay is read (ps)
CLOCK_SLEW = 20.0


def bus_group(port):
    return port.split('[')[0]


def bit_order(port):
    match = re.search(r'\[(\d+)\]$', port)
    return (bus_group(port), int(match.group(1)) if match else -1)


def parent_slacks(path):
    """Port, direction, slack, slew and arrival (ps) of the parent session."""
    rows = {}
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        for row in reader:
            rows[row['port']] = (row['direction'], float(row['slack']), float(row['slew']), float(row['arrival']))
    return rows


def signoff_slacks(path):
    """Worst setup or recovery slack (ps) of each port, from a sign-off sta.tsv."""
    worst = {}
    with open(path, newline='') as handle:
        for row in csv.reader(handle, delimiter='\t'):
            if len(row) < 7 or row[0] != 'slack' or row[1] != 'max':
                continue
            end, start = row[5], row[6]
            for name in (end, start):
                if '/' not in name:
                    slack = float(row[4]) * 1000.0
                    worst[name] = min(worst.get(name, slack), slack)
    return worst


def flat_slacks(path):
    """Worst setup slack (ps) of each port on the flat layout."""
    rows = {}
    with open(path, newline='') as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows[row['port']] = float(row['slack'])
    return rows


def latest_insertion(path):
    """Latest rising insertion delay (ps) over the model's clock pins."""
    library = liberty.read(path)
    templates = {}
    for library_group in library.find('library'):
        for template in library_group.find('lu_table_template'):
            index = template.get('index_1')
            if index:
                templates[template.args[0]] = [float(value) for value in index[0][0].split(',')]
    latest = None
    for name, pin in liberty.pins(liberty.cell(library, 'ntd')).items():
        for timing in pin.find('timing'):
            if timing.get('timing_type') != 'max_clock_tree_path':
                continue
            rise = timing.find('cell_rise')[0]
            slews = templates[rise.args[0]]
            values = liberty.table(timing, 'cell_rise')[0]
            for (x0, y0), (x1, y1) in zip(zip(slews, values), zip(slews[1:], values[1:])):
                if x0 <= CLOCK_SLEW <= x1:
                    delay = y0 + (y1 - y0) * (CLOCK_SLEW - x0) / (x1 - x0)
                    latest = delay if latest is None else max(latest, delay)
    if latest is None:
        sys.exit(f'model context: {path} has no max_clock_tree_path arc')
    return latest


def main():
    parser = argparse.ArgumentParser(description='parent slack of a timing model against sign-off')
    parser.add_argument('--parent', required=True, help='port slacks of the parent session')
    parser.add_argument('--signoff', required=True, help='sign-off sta.tsv of the same corner in func mode')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--grade', default='', help='speed grade, named in the report lines')
    parser.add_argument('--bound', type=float, default=5.0, help='optimism allowed at a port (ps)')
    parser.add_argument('--all', action='store_true', help='print every port, not only the worst of each group')
    parser.add_argument('--lib', help='timing model of the corner, for its insertion delay')
    parser.add_argument('--latency-ignored', nargs='*', default=[], metavar='PATTERN',
                        help='ports bounded by set_max_delay -ignore_clock_latency')
    parser.add_argument('--flat', help='port slacks of the flat layout, for ports that sign-off lists no path from')
    options = parser.parse_args()
    label = f'{options.grade} {options.corner}'.strip()

    # A bound that ignores clock latency counts to the register's pin in the
    # flat layout, but the model's check counts to its clock pin, ahead of the
    # tree. At such a port the model reads up to the block's insertion delay
    # as extra slack, which the integration notes give to the parent.
    insertion = 0.0
    if options.latency_ignored:
        if not options.lib:
            sys.exit('model context: --latency-ignored needs --lib')
        insertion = latest_insertion(options.lib)
        print(f'{label}: latest insertion delay {insertion:.1f} ps, allowed at '
              + ' '.join(options.latency_ignored))

    parent = parent_slacks(options.parent)
    signoff = signoff_slacks(options.signoff)
    if not parent:
        sys.exit(f'model context: {options.parent} holds no port')

    # Every port that sign-off times must have a slack in the parent, and the
    # reverse, or the comparison is incomplete. Sign-off keeps the worst path
    # into each register, so a port none of whose paths is the worst at its
    # registers gets its reference from the flat layout instead.
    flat = flat_slacks(options.flat) if options.flat else {}
    missing = sorted(set(signoff) - set(parent), key=bit_order)
    extra = sorted(set(parent) - set(signoff), key=bit_order)
    for port in missing:
        print(f'FAIL {port}: timed at sign-off, no path in the parent')
    failed = len(missing)
    for port in extra:
        if port in flat:
            signoff[port] = flat[port]
            print(f'     {port}: no path of its own at sign-off, flat layout {flat[port]:.1f} ps')
        else:
            failed += 1
            print(f'FAIL {port}: timed in the parent, no slack at sign-off or on the flat layout')

    worst_of_group = {}
    compared = 0
    for port in sorted(set(parent) & set(signoff), key=bit_order):
        direction, slack, slew, arrival = parent[port]
        difference = slack - signoff[port]
        compared += 1
        row = (port, direction, slack, signoff[port], difference, slew, arrival)
        group = bus_group(port)
        if group not in worst_of_group or difference > worst_of_group[group][4]:
            worst_of_group[group] = row
        allowed = options.bound
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in options.latency_ignored):
            allowed += insertion
        if difference > allowed:
            failed += 1
            print(f'FAIL {port}: parent slack {slack:.1f} ps, sign-off {signoff[port]:.1f} ps, '
                  f'optimistic by {difference:.1f} ps, allowed {allowed:.1f} ps')
        if options.all:
            print(f'     {port:<16} {direction:<6} {slack:8.1f} {signoff[port]:8.1f} {difference:6.1f}')

    print(f'{label}: worst port of each group, slacks in ps (positive difference: the model is optimistic)')
    print(f'{"port":<16} {"dir":<6} {"parent":>8} {"signoff":>8} {"diff":>6} {"slew":>6} {"arrival":>8}')
    for group in sorted(worst_of_group):
        port, direction, slack, reference, difference, slew, arrival = worst_of_group[group]
        print(f'{port:<16} {direction:<6} {slack:8.1f} {reference:8.1f} {difference:6.1f} {slew:6.1f} {arrival:8.1f}')
    print(f'model context {label}: {compared} ports compared, {failed} failed, bound {options.bound:.1f} ps')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
