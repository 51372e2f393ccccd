#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views, their arcs and their paths
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Folders of this machine that no view may name
MACHINE_PATH = re.compile(rb'(?<![\w.])/(?:work|var|opt|tmp|root|home|usr|mnt|srv|build)/')

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f'{"PASS" if ok else "FAIL":<5} {name:<26} {detail}')
    if not ok:
        failures += 1


def netlist_ports(path):
    """Port bits of the top module by direction, and the input bits that nothing reads."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, name in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;', text, re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(':'))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f'{path}: no ports')
    read = set()
    for expression in re.findall(r'\.\w+\s*\(([^()]*)\)', text) + re.findall(r'^\s*assign\s+[^=]+=([^;]+);', text, re.M):
        for match in re.finditer(r'\\?([A-Za-z_][\w.$]*)\s*(\[\d+\])?', expression):
            read.add(match.group(1) + (match.group(2) or ''))
    unread = sorted((name for name, direction in ports.items()
                     if direction == 'input' and name not in read), key=natural)
    return ports, unread


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def check_liberty(path, ports, unread):
    pins = liberty.pins(liberty.cell(liberty.read(path), 'ntd'))
    related = set()
    timed = set()
    for name, pin in pins.items():
        for timing in pin.find('timing'):
            timed.add(name)
            related.update(timing.get('related_pin', '').split())
    missing = sorted(set(ports) - set(pins), key=natural)
    extra = sorted(set(pins) - set(ports), key=natural)
    bare = sorted((name for name in ports if name in pins and name not in timed
                   and name not in related and name not in unread), key=natural)
    corner = os.path.basename(path)
    verdict(f'{corner} pins', not missing and not extra,
            f'{len(pins)} pins, {len(ports)} ports' +
            (f'; missing {" ".join(missing[:5])}' if missing else '') +
            (f'; extra {" ".join(extra[:5])}' if extra else ''))
    verdict(f'{corner} arcs', not bare,
            f'{len([name for name in ports if name in timed or name in related])} ports with an arc or check, '
            f'{len(unread)} unread inputs without' + (f'; none on {" ".join(bare[:8])}' if bare else ''))


def timing_groups(path):
    """Set of (pin, related pin, timing type) of the model's cell."""
    groups = set()
    for name, pin in liberty.pins(liberty.cell(liberty.read(path), 'ntd')).items():
        for timing in pin.find('timing'):
            groups.add((name, timing.get('related_pin', ''), timing.get('timing_type', 'combinational')))
    return groups


def check_groups(paths):
    """Every model carries the timing groups of the first, so a parent can link any of them."""
    first = timing_groups(paths[0])
    for path in paths[1:]:
        groups = timing_groups(path)
        missing = sorted(first - groups)
        extra = sorted(groups - first)
        verdict(f'{os.path.basename(path)} groups', not missing and not extra,
                f'{len(groups)} timing groups against {len(first)} of {os.path.basename(paths[0])}' +
                (f'; missing {" ".join("/".join(item) for item in missing[:3])}' if missing else '') +
                (f'; extra {" ".join("/".join(item) for item in extra[:3])}' if extra else ''))


def latest_insertion(path, clock, slew=20.0):
    """Latest rising insertion delay (ps) of a clock pin at a given clock slew."""
    library = liberty.read(path)
    templates = {}
    for library_group in library.find('library'):
        for template in library_group.find('lu_table_template'):
            index = template.get('index_1')
            if index:
                templates[template.args[0]] = [float(value) for value in index[0][0].split(',')]
    pin = liberty.pins(liberty.cell(library, 'ntd')).get(clock)
    latest = None
    for timing in pin.find('timing') if pin else []:
        if timing.get('timing_type') != 'max_clock_tree_path':
            continue
        slews = templates[timing.find('cell_rise')[0].args[0]]
        values = liberty.table(timing, 'cell_rise')[0]
        for (x0, y0), (x1, y1) in zip(zip(slews, values), zip(slews[1:], values[1:])):
            if x0 <= slew <= x1:
                delay = y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
                latest = delay if latest is None else max(latest, delay)
    if latest is None:
        raise ValueError(f'{path}: no max_clock_tree_path arc on {clock}')
    return latest


# Drive of the parent's clock port, which the bound's arrival includes but the
# model's insertion delay leaves out (ps)
DRIVER_ALLOWANCE = 30.0


def check_parent_sdc(path, mode, period, model):
    """Parent constraints: plain numbers, the mode's clocks, and each bound at the period or derived."""
    with open(path) as handle:
        text = handle.read()
    name = os.path.basename(path)
    problems = []
    if re.search(r'^\s*source\s|-reference_pin|\b(?:at_mean_arrival|mean_clock_arrival|all_registers)\b', text, re.M):
        problems.append('names the block\'s helper, a register or a reference pin')
    expected = {'clk_core': period, 'clk_fill': 1250.0} if mode == 'func' else {'clk_core': 5000.0, 'clk_fill': 5000.0}
    for clock, value in expected.items():
        found = re.findall(rf'^create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)', text, re.M)
        if len(found) != 1 or abs(float(found[0]) - value) > 0.001:
            problems.append(f'{clock} period {" ".join(found) or "missing"}, not {value:g} ps')
    budgets = len(re.findall(r'^set_(?:input|output)_delay\s+-clock\s+\w+\s+-(?:max|min)\s+-?[\d.]+\s', text, re.M))
    if not budgets:
        problems.append('no port budget in plain numbers')

    # A bound between clocks takes one core period. A bound from a port
    # counts to the model's clock pin, so it must carry its derivation, one
    # core period less the clock's arrival at the port's registers.
    derivations = {}
    crossings = derived = 0
    for number, statement in sdc_statements(text):
        match = re.fullmatch(r'#\s*bound\s+(\S+)\s+(\S+):\s*([\d.]+)\s*-\s*([\d.]+)(?:\s*-\s*([\d.]+))?', statement)
        if match:
            derivations[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)),
                                                             float(match.group(5) or 0.0))
            continue
        if not statement.startswith('set_max_delay'):
            continue
        value = statement.split()[-1]
        if not re.fullmatch(r'[\d.]+', value):
            problems.append(f'line {number}: set_max_delay without a value')
            continue
        port = re.search(r'-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]', statement)
        if not port:
            crossings += 1
            if abs(float(value) - period) > 0.001:
                problems.append(f'line {number}: bound between clocks {float(value):g} ps, not {period:g}')
            continue
        clock = re.search(r'-to\s+\[get_clocks\s+(\w+)\]', statement)
        key = (port.group(1).strip(), clock.group(1) if clock else '')
        if key not in derivations:
            problems.append(f'line {number}: bound from {key[0]} without its derivation')
            continue
        stated_period, arrival, shift = derivations[key]
        latest = latest_insertion(model, key[1]) + DRIVER_ALLOWANCE if key[1] else 0.0
        if abs(stated_period - period) > 0.001:
            problems.append(f'line {number}: {key[0]} derived from {stated_period:g} ps, not {period:g}')
        elif abs(float(value) - (stated_period - arrival - shift)) > 0.051:
            problems.append(f'line {number}: {key[0]} bound {float(value):g} ps, not {stated_period:g} - {arrival:g}'
                            + (f' - {shift:g}' if shift else ''))
        elif not 0.0 < arrival <= latest:
            problems.append(f'line {number}: {key[0]} arrival {arrival:g} ps outside 0 to {latest:.1f} ps '
                            f'(latest insertion of {key[1]} and the port driver)')
        else:
            derived += 1
    verdict(f'{name}', not problems,
            f'{mode} at {period:g} ps: {budgets} budgets, {crossings} bounds between clocks, '
            f'{derived} derived bounds' + (f'; {"; ".join(problems[:4])}' if problems else ''))


def check_paths(paths):
    for path in paths:
        found = None
        with open(path, 'rb') as handle:
            for number, line in enumerate(handle, 1):
                match = MACHINE_PATH.search(line)
                if match:
                    found = (number, line[max(0, match.start() - 20):match.end() + 30].decode(errors='replace'))
                    break
        verdict(f'{os.path.basename(path)} paths', found is None,
                'no path of this machine' if found is None else f'line {found[0]}: {found[1].strip()}')


def sdc_statements(text):
    """First line number and text of each SDC command, continuations joined."""
    statements = []
    start, parts = None, []
    for number, line in enumerate(text.splitlines(), 1):
        start = start or number
        parts.append(line.rstrip('\\').strip())
        if not line.endswith('\\'):
            statements.append((start, ' '.join(parts)))
            start, parts = None, []
    if parts:
        statements.append((start, ' '.join(parts)))
    return statements


def check_sdc(path, mode, period):
    with open(path) as handle:
        text = handle.read()
    name = os.path.basename(path)
    helper = re.search(r'^\s*source\s|\b(?:at_mean_arrival|mean_clock_arrival|sdc\.tcl)\b', text, re.M)
    clocks = re.findall(r'^create_clock\s.*-period\s+([\d.]+)', text, re.M)
    budgets = len(re.findall(r'^set_(?:input|output)_delay\s+[\d.]+\s', text, re.M))
    verdict(f'{name} text', helper is None and len(clocks) == 2,
            f'{mode}: clock periods {" ".join(clocks)} ps, {budgets} port delays in plain numbers' +
            (f'; names {helper.group(0).strip()}' if helper else ''))

    # Core clock and every bound at the grade's period
    problems = []
    found = []
    core = re.findall(r'^create_clock\s+-name\s+clk_core\s+-period\s+([\d.]+)', text, re.M)
    if mode == 'func':
        if len(core) == 1:
            found.append(f'clk_core {float(core[0]):g} ps')
            if abs(float(core[0]) - period) > 0.001:
                problems.append(f'clk_core period {float(core[0]):g} ps')
        else:
            problems.append(f'{len(core)} clk_core clocks')
    bounds = 0
    for number, statement in sdc_statements(text):
        if not statement.startswith('set_max_delay'):
            continue
        bounds += 1
        value = statement.split()[-1]
        if not re.fullmatch(r'[\d.]+', value):
            problems.append(f'line {number}: set_max_delay without a value')
        elif abs(float(value) - period) > 0.001:
            problems.append(f'line {number}: set_max_delay {float(value):g} ps')
    found.append(f'{bounds} set_max_delay')
    if not bounds:
        problems.append('no set_max_delay')
    verdict(f'{name} bounds', not problems,
            f'{mode} at {period:g} ps: {", ".join(found)}' +
            (f'; {"; ".join(problems[:4])}' if problems else ', all at the period'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--sdc', nargs='+', required=True, help="MODE:PERIOD=FILE, the grade's core period in ps")
    parser.add_argument('--parent-sdc', nargs='+', default=[],
                        help='MODE:CORNER:PERIOD=FILE, parent constraints and the core period of their grade')
    parser.add_argument('--files', nargs='+', required=True, help='every hand-off file, for the path check')
    options = parser.parse_args()
    constraints = []
    for item in options.sdc:
        match = re.fullmatch(r'(func|shift):([\d.]+)=(.+)', item)
        if not match:
            parser.error(f'--sdc {item}: not MODE:PERIOD=FILE')
        constraints.append((match.group(3), match.group(1), float(match.group(2))))

    parents = []
    for item in options.parent_sdc:
        match = re.fullmatch(r'(func|shift):(slow|fast):([\d.]+)=(.+)', item)
        if not match:
            parser.error(f'--parent-sdc {item}: not MODE:CORNER:PERIOD=FILE')
        parents.append((match.group(4), match.group(1), match.group(2), float(match.group(3))))

    ports, unread = netlist_ports(options.netlist)
    print(f'netlist: {len(ports)} port bits, unread inputs: {" ".join(unread)}')
    for path in options.lib:
        check_liberty(path, ports, unread)
    check_groups(options.lib)
    for path, mode, period in constraints:
        check_sdc(path, mode, period)
    models = {os.path.basename(path): path for path in options.lib}
    for path, mode, corner, period in parents:
        model = models.get(f'ntd_{mode}_{corner}.lib')
        if model is None:
            verdict(os.path.basename(path), False, f'no model ntd_{mode}_{corner}.lib among --lib')
            continue
        check_parent_sdc(path, mode, period, model)
    check_paths(options.files)

    print(f'view check: {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
