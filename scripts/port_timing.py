#!/usr/bin/env python3
# ============================================================================
# port_timing.py : timing models against port budgets and sign-off
# ============================================================================
import argparse
import bisect
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Port groups with their clock, period, setup uncertainty and external delay
# (ps), as the func constraints give them. CORE stands for the core period
# of the speed grade, which --core-period gives.
CORE = None
GROUPS = [
    ('req_data', 'input', 'clk_core', CORE, 20, 270),
    ('req_valid', 'input', 'clk_core', CORE, 20, 270),
    ('ret_ready', 'input', 'clk_core', CORE, 20, 270),
    ('req_ready', 'output', 'clk_core', CORE, 20, 270),
    ('ret_valid', 'output', 'clk_core', CORE, 20, 270),
    ('ret_data', 'output', 'clk_core', CORE, 20, 270),
    ('fill_tdata', 'input', 'clk_fill', 1250, 38, 625),
    ('fill_tvalid', 'input', 'clk_fill', 1250, 38, 625),
    ('fill_tlast', 'input', 'clk_fill', 1250, 38, 625),
    ('fill_tready', 'output', 'clk_fill', 1250, 38, 625),
]


def template_indices(library_group):
    found = {}
    for group in library_group.groups:
        if group.kind.endswith('_template'):
            found[group.args[0]] = [
                [float(value) for value in group.get(key)[0][0].split(',')]
                for key in ('index_1', 'index_2') if group.get(key)]
    return found


def interpolate(axis, value):
    """Lower index and weight of value on an axis, held to its ends."""
    if len(axis) == 1:
        return 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    weight = (value - axis[lower]) / (axis[upper] - axis[lower])
    return lower, min(max(weight, 0.0), 1.0)


def lookup(group, kind, templates, first, second):
    tables = group.find(kind)
    if not tables:
        return None
    table = tables[0]
    axes = templates.get(table.args[0], [])
    for position, key in enumerate(('index_1', 'index_2')):
        if table.get(key):
            values = [float(value) for value in table.get(key)[0][0].split(',')]
            axes = axes[:position] + [values] + axes[position + 1:]
    rows = liberty.table(group, kind)
    if len(axes) == 1:
        row = rows[0]
        index, weight = interpolate(axes[0], first)
        return row[index] + weight * (row[min(index + 1, len(row) - 1)] - row[index])
    i, wi = interpolate(axes[0], first)
    j, wj = interpolate(axes[1], second)
    i1 = min(i + 1, len(rows) - 1)
    j1 = min(j + 1, len(rows[0]) - 1)
    low = rows[i][j] + wj * (rows[i][j1] - rows[i][j])
    high = rows[i1][j] + wj * (rows[i1][j1] - rows[i1][j])
    return low + wi * (high - low)


def model_figure(pins, templates, group, direction, clock, clock_slew, data_slew, load):
    """Worst setup of an input group, or worst clock-to-output of an output group."""
    worst = None
    for name, pin in pins.items():
        if name != group and not name.startswith(group + '['):
            continue
        for timing in pin.find('timing'):
            if timing.get('related_pin') != clock or timing.get('sdf_cond'):
                continue
            kind = timing.get('timing_type')
            if direction == 'input' and kind == 'setup_rising':
                tables = [('rise_constraint', clock_slew, data_slew), ('fall_constraint', clock_slew, data_slew)]
            elif direction == 'output' and kind == 'rising_edge':
                tables = [('cell_rise', clock_slew, load), ('cell_fall', clock_slew, load)]
            else:
                continue
            for table, first, second in tables:
                value = lookup(timing, table, templates, first, second)
                if value is not None and (worst is None or value > worst):
                    worst = value
    return worst


def signoff_slacks(path):
    """Worst setup slack (ps) of each port group, from a sign-off timing folder."""
    worst = {}
    with open(path, newline='') as handle:
        for row in csv.reader(handle, delimiter='\t'):
            if len(row) < 7 or row[0] != 'slack' or row[1] != 'max':
                continue
            end, start = row[5], row[6]
            port = end if '/' not in end else start if '/' not in start else None
            if port is None:
                continue
            group = port.split('[')[0]
            slack = float(row[4]) * 1000.0
            worst[group] = min(worst.get(group, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True, help='timing model of one corner')
    parser.add_argument('--report', required=True, help="sign-off report.json with the clock arrivals")
    parser.add_argument('--signoff', required=True, help="sign-off sta.tsv of the same corner in func mode")
    parser.add_argument('--corner', required=True, help='sign-off corner name (SS, FF)')
    parser.add_argument('--core-period', required=True, type=float, help='clk_core period of the grade, ps')
    parser.add_argument('--clock-slew', type=float, default=20.0)
    parser.add_argument('--data-slew', type=float, default=10.0)
    parser.add_argument('--load', type=float, default=None, help='fF; default the budget loads (2 and 4)')
    options = parser.parse_args()

    library = liberty.read(options.lib)
    templates = template_indices(library.find('library')[0])
    pins = liberty.pins(liberty.cell(library, 'ntd'))
    with open(options.report) as handle:
        figures = json.load(handle)['figures']
    slacks = signoff_slacks(options.signoff)

    # Sign-off counts an input budget from the late arrival at its reference
    # register and an output budget from the early one, each 5% off the mean.
    print(f'{"port":<12} {"dir":<6} {"budget":>6} {"arrival":>7} {"model":>7} {"slack":>7} '
          f'{"signoff":>7} {"diff":>6} {"ocv":>5} {"rest":>6}')
    for group, direction, clock, period, uncertainty, external in GROUPS:
        arrival = figures[f'clock_arrival_{clock}_func_{options.corner}_ns'] * 1000.0
        load = options.load if options.load is not None else (4.0 if group.startswith('fill') else 2.0)
        figure = model_figure(pins, templates, group, direction, clock,
                              options.clock_slew, options.data_slew, load)
        if figure is None:
            print(f'{group:<12} no arc in the model')
            continue
        if period is CORE:
            period = options.core_period
        budget = period - uncertainty - external
        if direction == 'input':
            slack = budget - arrival - figure
        else:
            slack = budget + arrival - figure
        signoff = slacks.get(group)
        ocv = 0.05 * arrival
        if signoff is None:
            print(f'{group:<12} {direction:<6} {budget:6.0f} {arrival:7.1f} {figure:7.1f} {slack:7.1f} no sign-off slack')
            continue
        print(f'{group:<12} {direction:<6} {budget:6.0f} {arrival:7.1f} {figure:7.1f} {slack:7.1f} '
              f'{signoff:7.1f} {slack - signoff:6.1f} {ocv:5.1f} {slack - signoff - ocv:6.1f}')


if __name__ == '__main__':
    main()
