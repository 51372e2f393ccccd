#!/usr/bin/env python3
# ============================================================================
# port_slack.py : worst sign-off slack of each port group
# ============================================================================
import argparse
import os
import re
import sys

SCAN_GROUPS = ('scan_in', 'scan_out', 'scan_en')
CORNERS = ('SS', 'FF')
CHECKS = (('setup', ('setup', 'output setup', 'recovery')), ('hold', ('hold', 'output hold')))


def group_of(name):
    return re.sub(r'\[\d+\]$', '', name)


def read_run(folder):
    """Worst slack (ps) by group, check and corner; the mode follows the group."""
    worst = {}
    for mode in ('func', 'shift'):
        for corner in CORNERS:
            path = os.path.join(folder, 'timing', mode, corner, 'sta.tsv')
            if not os.path.isfile(path):
                sys.exit(f'port_slack: {path} is missing')
            rows = 0
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip('\n').split('\t')
                    if fields[0] != 'slack':
                        continue
                    if len(fields) < 7:
                        sys.exit(f'port_slack: {path}: unparsed line {line.strip()}')
                    rows += 1
                    kind = fields[2]
                    if kind == 'output':
                        kind = 'output setup' if fields[1] == 'max' else 'output hold'
                    check = next((name for name, kinds in CHECKS if kind in kinds), None)
                    if check is None:
                        sys.exit(f'port_slack: {path}: unknown check {fields[1]} {fields[2]}')
                    slack = float(fields[4]) * 1000.0
                    for pin in fields[5:7]:
                        if '/' in pin:
                            continue
                        group = group_of(pin)
                        if (mode == 'shift') != group.startswith(SCAN_GROUPS):
                            continue
                        key = (group, check, corner)
                        worst[key] = min(worst.get(key, slack), slack)
            if rows == 0:
                sys.exit(f'port_slack: {path} holds no slack rows')
    return worst


def main():
    parser = argparse.ArgumentParser(description='worst port slack of each group in two sign-off runs')
    parser.add_argument('before', help='output folder of the first sign-off run')
    parser.add_argument('after', help='output folder of the second sign-off run')
    options = parser.parse_args()

    before = read_run(options.before)
    after = read_run(options.after)
    groups = sorted({key[0] for key in list(before) + list(after)},
                    key=lambda name: (name.startswith(SCAN_GROUPS), name))
    columns = [(check, corner) for check, _ in CHECKS for corner in CORNERS]
    header = ''.join(f'  {check} {corner:<2} before  after' for check, corner in columns)
    print(f'{"group":<14}{header}')
    for group in groups:
        line = f'{group:<14}'
        for check, corner in columns:
            for run in (before, after):
                value = run.get((group, check, corner))
                line += f' {value:8.1f}' if value is not None else f' {"-":>8}'
        print(line)


if __name__ == '__main__':
    main()
