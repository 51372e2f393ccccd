#!/usr/bin/env python3
# ============================================================================
# model_context.py : parent slack of the models against sign-off
# ============================================================================
import argparse
import csv
import os
import re
import sys

csv.field_size_limit(sys.maxsize)

SCENES = ('func_slow', 'func_fast', 'shift_slow', 'shift_fast')
PVT = {'slow': 'SS', 'fast': 'FF'}
CHECKS = ('setup', 'hold')


def bus_group(port):
    return port.split('[')[0]


def bit_order(port):
    match = re.search(r'\[(\d+)\]$', port)
    return (bus_group(port), int(match.group(1)) if match else -1)


def number(text):
    return None if text in ('-', '') else float(text)


def parent_slacks(path):
    """Direction and setup and hold slack (ps) of each port in one scene."""
    rows = {}
    with open(path, newline='') as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows[row['port']] = (row['direction'], number(row['setup']), number(row['hold']))
    if not rows:
        sys.exit(f'model context: {path} holds no port')
    return rows


def signoff_slacks(path):
    """Worst setup and hold slack (ps) of each port, and the reference registers, from a sign-off sta.tsv."""
    worst = {'setup': {}, 'hold': {}}
    references = {}
    with open(path, newline='') as handle:
        for row in csv.reader(handle, delimiter='\t'):
            if len(row) >= 3 and row[0] == 'reference':
                references[row[1]] = row[2]
            if len(row) < 7 or row[0] != 'slack' or row[1] not in ('max', 'min'):
                continue
            check = 'setup' if row[1] == 'max' else 'hold'
            slack = float(row[4]) * 1000.0
            for name in (row[5], row[6]):
                if '/' not in name:
                    worst[check][name] = min(worst[check].get(name, slack), slack)
    if not references:
        sys.exit(f'model context: {path} names no reference register')
    return worst, references


def flat_slacks(path):
    """Worst setup and hold slack (ps) of each port on the flat layout."""
    worst = {'setup': {}, 'hold': {}}
    with open(path, newline='') as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            for check in CHECKS:
                value = number(row[check])
                if value is not None:
                    worst[check][row['port']] = value
    return worst


def expand(pattern):
    """Port names of a plan entry, with bit ranges such as req_data[75:95]."""
    match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', pattern)
    if not match:
        return [pattern]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f'{match.group(1)}[{bit}]' for bit in range(low, high + 1)]


def plan_exemptions(path, marker):
    """Rows (modes, checks, port patterns, reason) of the plan's table that follows the marker comment."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == marker)
    except StopIteration:
        sys.exit(f'model context: {path} has no line "{marker}"')
    rulers = [index for index in range(start, len(lines)) if re.fullmatch(r'=+( +=+)+', lines[index].strip())]
    if len(rulers) < 3:
        sys.exit(f'model context: the table after "{marker}" in {path} is not a simple table')
    columns = [(match.start(), match.end()) for match in re.finditer(r'=+', lines[rulers[0]])]
    if len(columns) != 4:
        sys.exit(f'model context: the table after "{marker}" needs four columns')
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        cells = [line[begin:(columns[index + 1][0] if index + 1 < len(columns) else len(line))].strip()
                 for index, (begin, _) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            for index in range(1, 4):
                rows[-1][index] = (rows[-1][index] + ' ' + cells[index]).strip()
    exemptions = []
    for mode, check, ports, reason in rows:
        modes = ('func', 'shift') if mode == 'both' else (mode,)
        checks = CHECKS if check == 'both' else (check,)
        if any(item not in ('func', 'shift') for item in modes) or any(item not in CHECKS for item in checks):
            sys.exit(f'model context: plan row "{mode} {check} {ports}" names no mode or check')
        if not reason:
            sys.exit(f'model context: plan row "{mode} {check} {ports}" gives no reason')
        names = [name for pattern in ports.split() for name in expand(pattern)]
        exemptions.append((modes, checks, names, reason))
    return exemptions


def matches(port, name):
    """A plan entry names a port exactly, or every bit of a bus as NAME[*]."""
    if name.endswith('[*]'):
        return port.startswith(name[:-2]) and port.endswith(']')
    return port == name


def exempt(exemptions, mode, check, port):
    for modes, checks, names, reason in exemptions:
        if mode in modes and check in checks and any(matches(port, name) for name in names):
            return reason
    return None


def parent_references(path):
    """Reference register of each clock that a parent constraints file names."""
    references = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'#\s*(clk_\w+) budgets, reference (\S+) at', line)
            if match:
                references[match.group(1)] = match.group(2)
    return references


def main():
    parser = argparse.ArgumentParser(description='parent slack of the timing models against sign-off')
    parser.add_argument('--work', required=True, help='folder with ports_SCENE.tsv, flat_SCENE.tsv and parent.log')
    parser.add_argument('--signoff', required=True, help='sign-off run folder of the grade')
    parser.add_argument('--parent-sdc', required=True, nargs=4, metavar='SCENE=FILE')
    parser.add_argument('--grade', required=True)
    parser.add_argument('--plan', required=True, help='design plan, whose table names the ports left out')
    parser.add_argument('--marker', default='.. ports left out of the model comparison')
    parser.add_argument('--setup-bound', type=float, default=5.0)
    parser.add_argument('--hold-bound', type=float, default=1.0)
    parser.add_argument('--all', action='store_true', help='print every port')
    parser.add_argument('--shifts', help="crosstalk analysis's table of each port's shift at the bound, which the "
                        'block slack is compared at')
    options = parser.parse_args()

    failed = 0

    # A Liberty mapping warning means that a scene lost a timing group.
    log = os.path.join(options.work, 'parent.log')
    with open(log) as handle:
        warnings = [line.rstrip() for line in handle if 'WARNING' in line or 'ERROR' in line]
    for line in warnings[:10]:
        print(f'FAIL parent session: {line}')
    failed += len(warnings)

    exemptions = plan_exemptions(options.plan, options.marker)

    # The block's port slack at the crosstalk bound is sign-off's less the
    # shift, which the parent constraints carry.
    shifts = {}
    if options.shifts:
        with open(options.shifts, newline='') as handle:
            for row in csv.DictReader(handle, delimiter='\t'):
                if row['grade'] == options.grade:
                    shifts[(row['mode'], row['corner'], row['port'])] = {'setup': float(row['setup_ps']),
                                                                         'hold': float(row['hold_ps'])}
        if not shifts:
            sys.exit(f'model context: {options.shifts} holds no shift of {options.grade}')
    parent_sdc = dict(item.split('=', 1) for item in options.parent_sdc)
    bounds = {'setup': options.setup_bound, 'hold': options.hold_bound}

    for scene in SCENES:
        mode, corner = scene.split('_')
        label = f'{options.grade} {mode} {PVT[corner]}'
        parent = parent_slacks(os.path.join(options.work, f'ports_{scene}.tsv'))
        signoff, references = signoff_slacks(os.path.join(options.signoff, 'timing', mode, PVT[corner], 'sta.tsv'))
        flat = flat_slacks(os.path.join(options.work, f'flat_{scene}.tsv'))

        # The parent's budgets must count from sign-off's reference registers.
        named = parent_references(parent_sdc[scene])
        for clock, pin in sorted(references.items()):
            if named.get(clock) != pin:
                failed += 1
                print(f'FAIL {label}: parent constraints count {clock} from {named.get(clock)}, sign-off from {pin}')

        worst = {}
        compared = {check: 0 for check in CHECKS}
        left_out = {check: 0 for check in CHECKS}
        flat_used = {check: 0 for check in CHECKS}
        for port in sorted(parent, key=bit_order):
            direction = parent[port][0]
            for index, check in enumerate(CHECKS):
                slack = parent[port][1 + index]
                reference = signoff[check].get(port)
                source = 'sign-off'
                if reference is None and port in flat[check]:
                    reference = flat[check][port]
                    source = 'flat'
                shift = shifts.get((mode, PVT[corner], port), {}).get(check, 0.0)
                if reference is not None:
                    reference -= shift
                reason = exempt(exemptions, mode, check, port)
                if reason:
                    left_out[check] += 1
                    if slack is not None:
                        failed += 1
                        print(f'FAIL {label} {check} {port}: left out by the plan ({reason}), '
                              f'but timed in the parent at {slack:.1f} ps')
                    continue
                if slack is None or reference is None:
                    failed += 1
                    print(f'FAIL {label} {check} {port}: '
                          + ('no path in the parent' if slack is None else 'no slack at sign-off or on the flat layout'))
                    continue
                compared[check] += 1
                flat_used[check] += source == 'flat'
                difference = slack - reference
                key = (check, bus_group(port), direction)
                if key not in worst or difference > worst[key][3]:
                    worst[key] = (port, slack, reference, difference, source)
                if difference > bounds[check]:
                    failed += 1
                    print(f'FAIL {label} {check} {port}: parent {slack:.1f} ps, {source} {reference:.1f} ps, '
                          f'optimistic by {difference:.1f} ps, allowed {bounds[check]:.1f} ps')
                if options.all:
                    print(f'     {label} {check} {port:<16} {slack:8.1f} {reference:8.1f} {difference:6.1f} {source}')

        print(f'{label}: worst port of each group, slacks in ps (positive difference: the model is optimistic)')
        print(f'{"check":<6} {"port":<16} {"dir":<6} {"parent":>8} {"signoff":>8} {"diff":>6}  source')
        for key in sorted(worst):
            port, slack, reference, difference, source = worst[key]
            print(f'{key[0]:<6} {port:<16} {key[2]:<6} {slack:8.1f} {reference:8.1f} {difference:6.1f}  {source}')
        for check in CHECKS:
            print(f'model context {label} {check}: {compared[check]} ports compared '
                  f'({flat_used[check]} with the flat layout), {left_out[check]} left out by the plan, '
                  f'bound {bounds[check]:.1f} ps')

    print(f'model context {options.grade}: {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
