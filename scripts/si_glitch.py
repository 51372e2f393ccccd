#!/usr/bin/env python3
# ============================================================================
# si_glitch.py : coupled-noise bound against receiver noise margins
# ============================================================================
import argparse
import gzip
import math
import os
import re
import sys

CLASSES = ('clock', 'gated', 'reset', 'scan_en')

# A net with noise passed on but almost none of its own is judged at the
# width that its area gives over this peak.
MINIMUM_PEAK_MV = 1.0

# The scene of the change between shift and capture, in which the scan_en
# tree and the resets switch with the clocks held
MODE_CHANGE = 'mode_change'
WORST_COUNT = 20

# Full-swing time of the aggressor's steepest part, from its 10-90% slew.
# A single-pole edge, 1 - exp(-t/tau), spans ln 9 time constants from 10%
# to 90%, and its slope never exceeds swing / tau.
SLOPE_TIME = 1.0 / math.log(9.0)


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Attributes may end at a line end as well as at a semicolon, as in the
# kit's INVBUF files.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(text, source):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ('\n', ';'):
            index += 1
            continue
        if token == '}':
            stack.pop()
            if not stack:
                raise Failure(f'{source}: unbalanced braces')
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ''
        if following == ':':
            end = index + 2
            while end < len(tokens) and tokens[end] not in (';', '\n', '}'):
                end += 1
            stack[-1].attributes[token] = ' '.join(unquote(word) for word in tokens[index + 2:end])
            index = end
        elif following == '(':
            close = tokens.index(')', index)
            args = [unquote(word) for word in tokens[index + 2:close] if word not in (',', '\n')]
            after = close + 1
            while after < len(tokens) and tokens[after] == '\n':
                after += 1
            if after < len(tokens) and tokens[after] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                index = close + 1
        else:
            raise Failure(f'{source}: cannot read Liberty at {token!r} {following!r}')
    return root


def numbers(text):
    return [float(value) for value in text.replace(',', ' ').split()]


class LibertyFile:
    """One Liberty file: its units and templates, and cells parsed on
    demand."""

    CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)

    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            self.text = handle.read()
        self.positions = {match.group(1): match.start() for match in self.CELL.finditer(self.text)}
        if not self.positions:
            raise Failure(f'{path}: no cells')
        header = self.text[:min(self.positions.values())]
        self.time_ps = self.unit(header, 'time_unit', {'1ps': 1.0, '1ns': 1000.0})
        match = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(\w+)"?\s*\)', header)
        if not match or match.group(2).lower() not in ('ff', 'pf'):
            raise Failure(f'{path}: no capacitive_load_unit')
        self.cap_ff = float(match.group(1)) * (1.0 if match.group(2).lower() == 'ff' else 1000.0)
        match = re.search(r'nom_voltage\s*:\s*([0-9.]+)', header)
        if not match:
            raise Failure(f'{path}: no nom_voltage')
        self.voltage = float(match.group(1))
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', header):
            variables = dict(re.findall(r'(variable_\d)\s*:\s*(\w+)', match.group(2)))
            self.templates[match.group(1)] = variables
        self.cells = {}

    @staticmethod
    def unit(header, name, table):
        match = re.search(name + r'\s*:\s*"?(\w+)"?', header)
        if not match or match.group(1).lower() not in table:
            raise Failure(f'no {name} that the screen reads')
        return table[match.group(1).lower()]

    def cell(self, name):
        if name not in self.cells:
            start = self.positions[name]
            depth = 0
            index = self.text.index('{', start)
            while True:
                brace = self.text.find('{', index + 1)
                close = self.text.find('}', index + 1)
                if close < 0:
                    raise Failure(f'{self.path}: cell {name} does not end')
                if 0 <= brace < close:
                    depth += 1
                    index = brace
                elif depth == 0:
                    break
                else:
                    depth -= 1
                    index = close
            root = parse_group(self.text[start:close + 1], f'{self.path} cell {name}')
            self.cells[name] = root.groups[0]
        return self.cells[name]


class Liberty:
    def __init__(self, slow_paths, other_paths):
        self.slow = [LibertyFile(path) for path in slow_paths]
        self.other = [LibertyFile(path) for path in other_paths]
        self.voltage = max(library.voltage for library in self.slow + self.other)

    def cell_groups(self, cell, slow_only=False):
        libraries = self.slow if slow_only else self.slow + self.other
        found = [(library, library.cell(cell)) for library in libraries if cell in library.positions]
        if not found:
            raise Failure(f'cell {cell} is in no Liberty file given')
        return found

    def pin_group(self, cell, pin, slow_only=False):
        groups = []
        for library, group in self.cell_groups(cell, slow_only):
            pins = [entry for entry in group.find('pin') if entry.args and entry.args[0] == pin]

            # A bit of a macro's bus takes the bus's own attributes.
            bit = re.fullmatch(r'(.+)\[\d+\]', pin)
            if not pins and bit:
                pins = [entry for entry in group.find('bus') if entry.args and entry.args[0] == bit.group(1)]
            if not pins:
                raise Failure(f'{library.path}: cell {cell} has no pin {pin}')
            groups.append((library, group, pins[0]))
        return groups

    def pin_capacitance(self, cell, pin):
        """The smallest input capacitance over the corners, ranges included."""
        smallest = None
        for library, _, group in self.pin_group(cell, pin):
            values = []
            for name in ('capacitance', 'rise_capacitance', 'fall_capacitance'):
                if name in group.attributes:
                    values.append(float(group.attributes[name]))
            for name in ('rise_capacitance_range', 'fall_capacitance_range'):
                for args in group.attributes.get(name, []):
                    values.append(min(float(value) for value in args))
            if not values:
                raise Failure(f'{library.path}: {cell}/{pin} has no capacitance')
            value = min(values) * library.cap_ff
            smallest = value if smallest is None else min(smallest, value)
        return smallest

    def drive_resistance(self, cell, pin):
        """The largest slope of delay over load at the fastest input,
        divided by ln 2, in kohm, over every delay table of the slow corner
        into the pin."""
        largest = 0.0
        for library, _, group in self.pin_group(cell, pin, slow_only=True):
            for timing in group.find('timing'):
                for table_name in ('cell_rise', 'cell_fall'):
                    for table in timing.find(table_name):
                        largest = max(largest, table_slope(library, table, f'{cell}/{pin}'))
        if largest <= 0.0:
            raise Failure(f'{cell}/{pin}: no delay table in the slow Liberty')
        return largest / math.log(2.0)

    def attribute(self, cell, name):
        values = {group.attributes.get(name) for _, group in self.cell_groups(cell)}
        values.discard(None)
        return values

    def async_roles(self, cell):
        """Asynchronous pins of a register or latch and whether each is
        active low, from the clear and preset functions."""
        roles = {}
        for library, group in self.cell_groups(cell):
            for storage in group.find('ff') + group.find('latch'):
                for name in ('clear', 'preset'):
                    expression = storage.attributes.get(name)
                    if not expression:
                        continue
                    match = re.fullmatch(r'\(?\s*(!?)\s*(\w+)\s*\)?', expression)
                    if not match:
                        raise Failure(f'{library.path}: {cell} {name} "{expression}" is not one pin')
                    roles[match.group(2)] = match.group(1) == '!'
        return roles

    def pin_function(self, cell, pin):
        values = {entry.attributes.get('function') for _, _, entry in self.pin_group(cell, pin)}
        return values


def table_slope(library, table, label):
    template = library.templates.get(table.args[0] if table.args else '', {})
    variables = [template.get('variable_1'), template.get('variable_2')]
    if 'total_output_net_capacitance' not in variables:
        raise Failure(f'{library.path}: {label} table {table.args} has no load axis')
    load_axis = variables.index('total_output_net_capacitance')
    indices = {}
    for number in (1, 2):
        attribute = table.attributes.get(f'index_{number}')
        if not attribute:
            raise Failure(f'{library.path}: {label} table has no index_{number}')
        indices[number] = numbers(' '.join(attribute[0]))
    rows = [numbers(row) for row in table.attributes['values'][0]]
    if load_axis == 0:
        rows = [list(column) for column in zip(*rows)]
    loads = indices[load_axis + 1]
    slews = indices[2 - load_axis]

    # The row of the fastest input, because a holding driver's input is at
    # its rail. Slower rows add the time that the input takes to turn the
    # stage on, which grows with the load.
    row = rows[slews.index(min(slews))]
    if len(row) != len(loads):
        raise Failure(f'{library.path}: {label} table rows do not match the load index')
    slope = 0.0
    for index in range(len(loads) - 1):
        step = (row[index + 1] - row[index]) * library.time_ps
        slope = max(slope, step / ((loads[index + 1] - loads[index]) * library.cap_ff))
    return slope


# ----------------------------------------------------------------------------
# Screen input
# ----------------------------------------------------------------------------
def read_nets(path):
    victims = []
    slews = {}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'record':
                section = fields
                continue
            if fields[0] == 'victim' and len(fields) == 9:
                receivers = []
                for receiver in fields[8].split(','):
                    pin_path, cell = receiver.rsplit('=', 1)
                    receivers.append((pin_path, cell, pin_path.rsplit('/', 1)[1]))
                victims.append({'net': unescape(fields[1]), 'class': fields[2], 'mode': fields[3],
                                'level': fields[4], 'driver': fields[5], 'driver_cell': fields[6],
                                'driver_pin': fields[7], 'receivers': receivers})
            elif fields[0] == 'slew' and section and len(fields) == len(section):
                modes = [name[:-len('_slew_ps')] for name in section[3:]]
                slews[unescape(fields[1])] = {'driver': fields[2], **dict(zip(modes, fields[3:]))}
            else:
                raise Failure(f'{path}:{number}: cannot read the line')
    if not victims or not slews:
        raise Failure(f'{path}: no victims or no slews')
    return victims, slews


def reset_trees(victims):
    """The reset nets of each reset victim's own tree, keyed by net. They
    switch together at the mode change, so none of them holds the others."""
    resets = {victim['net']: victim for victim in victims if victim['class'] == 'reset'}
    net_of_driver = {unescape(victim['driver']): net for net, victim in resets.items()}
    parent = {}
    for net, victim in resets.items():
        for pin_path, _, _ in victim['receivers']:
            instance = unescape(pin_path).rsplit('/', 1)[0]
            if instance in net_of_driver:
                parent[net_of_driver[instance]] = net
    trees = {}
    roots = {}
    for net in resets:
        root = net
        seen = {net}
        while root in parent:
            root = parent[root]
            if root in seen:
                raise Failure(f'reset net {net} lies on a loop')
            seen.add(root)
        roots[net] = root
        trees.setdefault(root, set()).add(net)
    return {net: trees[root] for net, root in roots.items()}


def scene_slew(slews, other, mode, net, trees):
    """The aggressor's slew in a scene as the screen input gives it, with a
    reset net of the victim's own tree quiet at the mode change."""
    slew = slews[other].get(mode)
    if mode == MODE_CHANGE and other in trees.get(net, ()) and slew not in (None, 'none'):
        return 'constant'
    return slew


def read_limits(path):
    """DC margins by corner, immunity curves by corner and width, holding
    chords, and receivers without a transistor view."""
    margins = {}
    curves = {}
    holding = {}
    no_view = set()
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['record', 'cell', 'pin'] or 'width_ps' not in header:
            raise Failure(f'{path}: not a noise limit table')
        for number, line in enumerate(handle, 2):
            values = line.rstrip('\n').split('\t')
            if len(values) != len(header):
                raise Failure(f'{path}:{number}: cannot read the line')
            fields = dict(zip(header, values))
            key = (fields['cell'], fields['pin'], fields['level'])
            record = fields['record']
            if record == 'margin_mv':
                margins.setdefault(key, {})[fields['corner']] = float(fields['value'])
            elif record == 'immunity_mv':
                curves.setdefault(key + (fields['corner'],), {})[float(fields['width_ps'])] = float(fields['value'])
            elif record in ('holding_half_kohm', 'holding_full_kohm'):
                holding.setdefault((fields['cell'], fields['pin']), {})[
                    (fields['level'], fields['corner'], record.split('_')[1])] = float(fields['value'])
            elif record == 'no_view':
                no_view.add(key)
            else:
                raise Failure(f'{path}:{number}: unknown record {record}')
    return margins, curves, holding, no_view


def read_simulation(path):
    """Peak and width at every receiver by net, mode, level and corner,
    from glitch_sim.py."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['net', 'mode', 'level']:
            raise Failure(f'{path}: not a noise simulation table')
        for number, line in enumerate(handle, 2):
            values = line.rstrip('\n').split('\t')
            if len(values) != len(header):
                raise Failure(f'{path}:{number}: cannot read the line')
            fields = dict(zip(header, values))
            rows.setdefault((fields['net'], fields['mode'], fields['level']), []).append(fields)
    return rows


def read_transfer(path):
    """Output peak and area against input peak by receiver pin, held level,
    corner and width, from noise_limit.py."""
    table = {}
    supplies = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:4] != ['cell', 'pin', 'level', 'corner'] or 'output_mv' not in header:
            raise Failure(f'{path}: not a transfer table')
        for number, line in enumerate(handle, 2):
            values = line.rstrip('\n').split('\t')
            if len(values) != len(header):
                raise Failure(f'{path}:{number}: cannot read the line')
            fields = dict(zip(header, values))
            key = (fields['cell'], fields['pin'], fields['level'], fields['corner'])
            supplies[fields['corner']] = 1000 * float(fields['vdd_v'])
            table.setdefault(key, {}).setdefault(float(fields['width_ps']), []).append(
                (float(fields['input_mv']), float(fields['output_mv']), float(fields['area_mv_ps']),
                 fields['output_level'], fields['returned'] == 'yes'))
    return table, supplies


def passed_on(curve, supply, dc_limit, peak, width):
    """Peak and area that a receiver passes on for a glitch of the given
    peak and width, and the output's held level. Inside the table it is the
    largest over every point at or below the next grid peak and width.
    Wider than the table, a glitch below the DC limit passes on no more
    than itself, because the gain stays below 1 there, and any other
    glitch passes the full supply."""
    widths = sorted(curve)
    level = curve[widths[0]][0][3]
    if width > widths[-1]:
        if peak < dc_limit:
            return peak, peak * width, level
        return supply, supply * width, level
    above = min(point for point in widths if point >= width)
    grid = sorted({point[0] for point in curve[widths[0]]})
    if peak > grid[-1]:
        return supply, supply * max(width, above), level
    top = min(point for point in grid if point >= peak)
    worst_peak = worst_area = 0.0
    for point in widths:
        if point > above:
            continue
        for input_mv, output_mv, area, _, returned in curve[point]:
            if input_mv > top:
                continue
            if not returned:
                return supply, supply * above, level
            worst_peak = max(worst_peak, output_mv)
            worst_area = max(worst_area, area)
    return worst_peak, worst_area, level


def propagate(victims, simulated, transfer, supplies, dc_limit, immunity):
    """Noise that receivers pass on along chains of held nets. Each net
    driven by a receiver of a held net in the same scene takes the
    receiver's output as a source at its driver, which raises its figure at
    every receiver by at most that peak, because the network cannot amplify
    a source at its driver. Nets are taken in topological order. A glitch at
    or over the receiver's immunity fails the net that carries it, and the
    net behind that receiver is then judged on the rest of its noise and
    noted as behind a net over the limit. Returns the added peak and area by
    (net, mode, level, corner), the count of transfers into a level that
    the next net is not screened at, and the nets behind a net over the
    limit by (net, mode)."""
    driven = {}
    screened = set()
    for victim in victims:
        if not victim['driver'].startswith('port:'):
            driven.setdefault(unescape(victim['driver']), set()).add(victim['net'])
        screened.add((victim['net'], victim['mode'], victim['level']))
    # A net of two classes has a victim line for each, but one set of stages.
    stages = {}
    for victim in victims:
        for pin_path, cell, pin in victim['receivers']:
            instance = unescape(pin_path).rsplit('/', 1)[0]
            for following in driven.get(instance, ()):
                stages.setdefault((victim['net'], victim['mode'], victim['level']), set()).add(
                    (unescape(pin_path), cell, pin, following))

    # Topological order over nets, by scene
    predecessors = {}
    for (net, mode, _), entries in stages.items():
        for _, _, _, following in entries:
            predecessors.setdefault((following, mode), set()).add((net, mode))
    keys = {(net, mode) for net, mode, _ in screened}
    order = []
    remaining = {key: len(predecessors.get(key, ())) for key in keys}
    ready = sorted(key for key, count in remaining.items() if count == 0)
    successors = {}
    for key, before in predecessors.items():
        for item in before:
            successors.setdefault(item, set()).add(key)
    while ready:
        key = ready.pop()
        order.append(key)
        for following in sorted(successors.get(key, ())):
            remaining[following] -= 1
            if remaining[following] == 0:
                ready.append(following)
    if len(order) != len(keys):
        raise Failure(f'{len(keys) - len(order)} held nets lie on a loop of receivers')

    added = {}
    unscreened = 0
    behind = set()
    levels = {}
    for net, mode, level in screened:
        levels.setdefault((net, mode), []).append(level)
    for net, mode in order:
        for level in sorted(levels[(net, mode)]):
            entries = stages.get((net, mode, level))
            if not entries:
                continue
            rows = {(row['receiver'], row['corner']): row for row in simulated.get((net, mode, level), [])}
            for corner in sorted(supplies):
                extra_peak, extra_area = added.get((net, mode, level, corner), (0.0, 0.0))
                for receiver, cell, pin, following in sorted(entries):
                    row = rows.get((receiver, corner))
                    if row is None:
                        raise Failure(f'{net} ({mode}, {level}): no simulated noise at {receiver} at {corner}')
                    own = float(row['peak_mv'])
                    area = own * float(row['width_ps']) + extra_area
                    peak = own + extra_peak
                    if peak <= 0.0:
                        continue
                    width = area / max(own, MINIMUM_PEAK_MV)
                    if peak >= immunity(cell, pin, level, corner, width):
                        behind.add((following, mode))
                        continue
                    curve = transfer.get((cell, pin, level, corner))
                    if curve is None:
                        raise Failure(f'{receiver} ({cell}/{pin} held {level} at {corner}) drives {following}, '
                                      'but has no transfer table')
                    out_peak, out_area, out_level = passed_on(curve, supplies[corner],
                                                              dc_limit(cell, pin, level, corner), peak, width)
                    if (following, mode, out_level) not in screened:
                        unscreened += 1
                        continue
                    key = (following, mode, out_level, corner)
                    before_peak, before_area = added.get(key, (0.0, 0.0))
                    added[key] = (before_peak + out_peak, before_area + out_area)
    return added, unscreened, behind


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
UNITS = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3, 'OHM': 1.0, 'KOHM': 1e3}


def read_spef(path, victim_names):
    """Ground capacitance, coupling capacitors and wire resistance of the
    victims, in fF and kohm. Coupling nodes are resolved to their nets
    after the whole file is read."""
    names = {}
    pin_nets = {}
    port_nets = {}
    nets = {}
    cap_scale = res_scale = None
    section = 'header'
    current = None
    record = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('//'):
                continue
            keyword = words[0]
            if keyword == '*C_UNIT':
                cap_scale = float(words[1]) * UNITS[words[2].upper()] * 1000.0
                continue
            if keyword == '*R_UNIT':
                res_scale = float(words[1]) * UNITS[words[2].upper()] / 1000.0
                continue
            if keyword == '*NAME_MAP':
                section = 'names'
                continue
            if keyword == '*PORTS':
                section = 'ports'
                continue
            if keyword == '*D_NET':
                if cap_scale is None or res_scale is None:
                    raise Failure(f'{path}:{number}: net before the units')
                current = unescape(names.get(words[1], words[1]))
                section = 'net'
                record = None
                if current in victim_names:
                    record = {'ground': 0.0, 'couplings': [], 'resistance': 0.0,
                              'total': float(words[2]) * cap_scale, 'index': words[1]}
                    nets[current] = record
                continue
            if keyword in ('*CONN', '*CAP', '*RES'):
                if section not in ('net', 'conn', 'cap', 'res'):
                    raise Failure(f'{path}:{number}: {keyword} outside a net')
                section = keyword[1:].lower()
                continue
            if keyword == '*END':
                section = 'between'
                current = None
                continue
            if section == 'header' and keyword.startswith('*'):
                continue
            if section == 'names' and len(words) == 2 and keyword.startswith('*'):
                names[keyword] = words[1]
                continue
            if section == 'ports' and len(words) >= 2:
                continue
            if section == 'conn' and keyword in ('*I', '*P') and len(words) >= 3:
                if keyword == '*I':
                    pin_nets[words[1]] = current
                else:
                    port_nets[words[1]] = current
                continue
            if section == 'conn' and keyword == '*D' and len(words) == 2:
                continue
            if section == 'cap' and len(words) == 3:
                if record is not None:
                    record['ground'] += float(words[2]) * cap_scale
                continue
            if section == 'cap' and len(words) == 4:
                if record is not None:
                    record['couplings'].append((words[1], words[2], float(words[3]) * cap_scale))
                continue
            if section == 'res' and len(words) == 4:
                if record is not None:
                    record['resistance'] += float(words[3]) * res_scale
                continue
            raise Failure(f'{path}:{number}: cannot read the line: {line.strip()}')

    net_of_index = {index: unescape(name) for index, name in names.items()}

    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        if node in port_nets:
            return port_nets[node]
        match = re.fullmatch(r'(\*\d+):\w+', node)
        if match and match.group(1) in net_of_index:
            return net_of_index[match.group(1)]
        raise Failure(f'{path}: coupling node {node} belongs to no net')

    for name, record in nets.items():
        coupled = {}
        for first, second, value in record['couplings']:
            owners = (net_of(first), net_of(second))
            if owners == (name, name):
                record['ground'] += value
                continue
            if name not in owners:
                raise Failure(f'{path}: net {name} lists a capacitor between {first} and {second}')
            other = owners[1] if owners[0] == name else owners[0]
            coupled[other] = coupled.get(other, 0.0) + value
        record['coupled'] = coupled
        summed = record['ground'] + sum(coupled.values())
        if abs(summed - record['total']) > max(1e-3, 1e-3 * record['total']):
            raise Failure(f'{path}: net {name} sums to {summed:.4f} fF, its total is {record["total"]:.4f} fF')
        del record['couplings']
    return nets


# ----------------------------------------------------------------------------
# Screen
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Coupled-noise screen of clock, reset and scan-enable nets')
    parser.add_argument('--nets', required=True, help='screen input written by si_nets.tcl')
    parser.add_argument('--spef', required=True, help='parasitics with every coupling capacitor')
    parser.add_argument('--limits', required=True, help='noise margins written by noise_limit.py')
    parser.add_argument('--simulation', required=True, help='peaks at the receivers written by glitch_sim.py')
    parser.add_argument('--liberty-slow', nargs='+', required=True, help='Liberty of the slow corner and the macros')
    parser.add_argument('--liberty-other', nargs='*', default=[], help='Liberty of the other corners')
    parser.add_argument('--no-view', nargs='*', default=[], help='CELL/PIN of macro pins without a transistor view')
    parser.add_argument('--report', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--pending', help='pending list whose crosstalk-glitch-CLASS rows list a class that misses')
    parser.add_argument('--transfer', help='noise that receivers pass on, written by noise_limit.py')
    arguments = parser.parse_args()

    try:
        return screen(arguments)
    except Failure as error:
        print(f'FAIL si_glitch: {error}')
        return 1


def screen(arguments):
    for path in [arguments.nets, arguments.spef, arguments.limits, arguments.simulation] + \
            arguments.liberty_slow + arguments.liberty_other:
        if not os.path.exists(path):
            raise Failure(f'{path} is missing')

    # A named net's coupling is scaled to show that the screen fails.
    scaled_net = None
    scale = 1.0
    if os.environ.get('SI_GLITCH_SCALE'):
        scaled_net, factor = os.environ['SI_GLITCH_SCALE'].rsplit('=', 1)
        scale = float(factor)

    victims, slews = read_nets(arguments.nets)
    margins, curves, holding, no_view = read_limits(arguments.limits)
    simulated = read_simulation(arguments.simulation)
    trees = reset_trees(victims)
    transfer = supplies = None
    if arguments.transfer:
        if not os.path.exists(arguments.transfer):
            raise Failure(f'{arguments.transfer} is missing')
        transfer, supplies = read_transfer(arguments.transfer)

        # A test of the check takes one receiver's transfer table away.
        dropped = os.environ.get('SI_GLITCH_DROP_TRANSFER')
        if dropped:
            cell, pin = dropped.split('/')
            removed = [key for key in transfer if key[:2] == (cell, pin)]
            if not removed:
                raise Failure(f'SI_GLITCH_DROP_TRANSFER names {dropped}, which has no transfer table')
            for key in removed:
                del transfer[key]

    # A test of the check takes one receiver's immunity table away.
    dropped = os.environ.get('SI_GLITCH_DROP_IMMUNITY')
    if dropped:
        cell, pin = dropped.split('/')
        removed = [key for key in curves if key[:2] == (cell, pin)]
        if not removed:
            raise Failure(f'SI_GLITCH_DROP_IMMUNITY names {dropped}, which has no immunity table')
        for key in removed:
            del curves[key]
    liberty = Liberty(arguments.liberty_slow, arguments.liberty_other)
    vdd = liberty.voltage
    spef = read_spef(arguments.spef, {victim['net'] for victim in victims})
    if scaled_net is not None:
        if scaled_net not in spef:
            raise Failure(f'SI_GLITCH_SCALE names {scaled_net}, which is not a victim')
        spef[scaled_net]['coupled'] = {net: value * scale for net, value in spef[scaled_net]['coupled'].items()}

    # DC limits: the smallest margin over the corners, and for a macro
    # clock pin, which has no transistor view, the smallest of any cell.
    smallest = {}
    for (cell, pin, level), corners in margins.items():
        for corner, value in corners.items():
            smallest[(level, corner)] = min(smallest.get((level, corner), value), value)

    # Only the pins named as having no transistor view go without one.
    named = set(arguments.no_view)

    def viewless(cell, pin, level):
        return (cell, pin, level) in no_view and f'{cell}/{pin}' in named

    def receiver_limit(cell, pin, level, corner=None):
        if (cell, pin, level) in margins:
            corners = margins[(cell, pin, level)]
            return min(corners.values()) if corner is None else corners[corner]
        if viewless(cell, pin, level):
            values = [value for (held, at), value in smallest.items()
                      if held == level and corner in (None, at)]
            if not values:
                raise Failure(f'no standard-cell margin at {level} for {cell}/{pin}')
            return min(values)
        raise Failure(f'no noise margin for {cell}/{pin} held {level}')

    def immunity_limit(cell, pin, level, corner, width):
        """The lowest point of the curve at or above the glitch's width, and
        past the last point the lower of that point and the DC margin. A
        macro clock pin takes its DC limit with no width credit."""
        if viewless(cell, pin, level):
            return receiver_limit(cell, pin, level, corner), 'dc, estimate'
        curve = curves.get((cell, pin, level, corner))
        if not curve:
            raise Failure(f'{cell}/{pin} held {level} has no noise immunity table at {corner}')
        wider = [point for point in sorted(curve) if point >= width]
        if wider:
            return min(curve[point] for point in wider), f'{wider[0]:g} ps'
        last = max(curve)
        return min(curve[last], receiver_limit(cell, pin, level, corner)), 'dc'

    resistance_cache = {}

    def hold_resistance(cell, pin):
        """The table resistance of the slow corner, never below any chord
        to half the supply that SPICE gave."""
        if (cell, pin) not in resistance_cache:
            chords = holding.get((cell, pin), {})
            measured = max((value for key, value in chords.items() if key[2] == 'half'), default=None)
            try:
                table = liberty.drive_resistance(cell, pin)
            except Failure:
                if measured is None:
                    raise
                table = None
            values = [value for value in (table, measured) if value is not None]
            resistance_cache[(cell, pin)] = (max(values), table, measured)
        return resistance_cache[(cell, pin)]

    capacitance_cache = {}

    def pin_capacitance(cell, pin):
        if (cell, pin) not in capacitance_cache:
            capacitance_cache[(cell, pin)] = liberty.pin_capacitance(cell, pin)
        return capacitance_cache[(cell, pin)]

    # ------------------------------------------------------------------------
    # Held levels against the Liberty
    # ------------------------------------------------------------------------
    for victim in victims:
        cell = victim['driver_cell']
        if victim['class'] == 'gated' and not victim['driver'].startswith('port:'):
            gating = liberty.attribute(cell, 'clock_gating_integrated_cell')
            if gating:
                if not all(value.startswith('latch_posedge') for value in gating) or victim['level'] != 'low':
                    raise Failure(f'{victim["net"]}: gate {cell} ({gating}) is not held low while off')
            elif not liberty.pin_function(cell, victim['driver_pin']) & {'A', '!A', '(!A)'}:
                raise Failure(f'{victim["net"]}: gated branch driven by {cell}, neither a gate nor a repeater')
        for _, receiver_cell, pin in victim['receivers']:
            if victim['class'] == 'reset':
                roles = liberty.async_roles(receiver_cell)
                if pin in roles:
                    inactive = 'high' if roles[pin] else 'low'
                    if victim['level'] != inactive:
                        raise Failure(f'{victim["net"]}: {receiver_cell}/{pin} is inactive {inactive}, '
                                      f'screened {victim["level"]}')
            if victim['class'] == 'scan_en' and pin == 'SE':
                expected = 'low' if victim['mode'] == 'func' else 'high'
                if victim['level'] != expected:
                    raise Failure(f'{victim["net"]}: SE screened {victim["level"]} in {victim["mode"]}')

    # Noise passed on along chains
    added = {}
    unscreened = 0
    behind = set()
    if transfer is not None:
        added, unscreened, behind = propagate(
            victims, simulated, transfer, supplies,
            lambda cell, pin, level, corner: receiver_limit(cell, pin, level, corner),
            lambda cell, pin, level, corner, width: immunity_limit(cell, pin, level, corner, width)[0])

    # ------------------------------------------------------------------------
    # Bound and limit of every net, mode and level
    # ------------------------------------------------------------------------
    rows = []
    for victim in victims:
        net = victim['net']
        if net not in spef:
            raise Failure(f'victim {net} has no SPEF net')
        record = spef[net]
        mode = victim['mode']

        ground = record['ground']
        coupling = 0.0
        current = 0.0
        fastest = None
        for other, value in record['coupled'].items():
            if other not in slews:
                raise Failure(f'{net}: aggressor {other} has no slew line')
            slew = scene_slew(slews, other, mode, net, trees)
            if slew is None or slew == 'none':
                raise Failure(f'{net}: aggressor {other} has no driver')
            if slew == 'constant':
                ground += value
                continue
            slew = float(slew)
            coupling += value
            fastest = slew if fastest is None else min(fastest, slew)
            current = math.inf if slew <= 0.0 else current + value / (slew * SLOPE_TIME)
        pins = sum(pin_capacitance(cell, pin) for _, cell, pin in victim['receivers'])
        ground += pins
        total = ground + coupling

        resistance, _, _ = hold_resistance(victim['driver_cell'], victim['driver_pin'])
        wire = record['resistance']
        sharing = vdd * coupling / total if total > 0 else 0.0
        draining = (resistance + wire) * vdd * current
        bound = min(sharing, draining)

        limit = min(receiver_limit(cell, pin, victim['level']) for _, cell, pin in victim['receivers'])
        row = {
            'net': net, 'class': victim['class'], 'mode': mode, 'level': victim['level'],
            'coupling': coupling, 'total': total, 'ratio': coupling / total if total > 0 else 0.0,
            'driver': victim['driver_cell'], 'hold': resistance, 'wire': wire,
            'slew': fastest, 'bound': 1000 * bound, 'by': 'sharing' if sharing <= draining else 'holding',
            'limit': limit, 'dc_margin': limit - 1000 * bound,
            'sharing': 1000 * sharing, 'draining': 1000 * draining,
        }

        # Refined figure: the simulated peak at each receiver and corner
        # against the immunity at its width. A net passes unsimulated only
        # on the holding-drain bound.
        results = simulated.get((net, mode, victim['level']))
        if not results:
            raise Failure(f'{net} ({mode}, {victim["level"]}): no simulated noise')
        receivers = {pin_path: (cell, pin) for pin_path, cell, pin in victim['receivers']}
        seen = set()
        worst = None
        margin_alone = math.inf
        for result in results:
            if result['receiver'] not in receivers:
                raise Failure(f'{net}: simulated receiver {result["receiver"]} is not in the screen input')
            seen.add(result['receiver'])
            cell, pin = receivers[result['receiver']]
            alone = float(result['peak_mv'])
            width_alone = float(result['width_ps'])
            extra_peak, extra_area = added.get((net, mode, victim['level'], result['corner']), (0.0, 0.0))
            peak = alone + extra_peak
            width = width_alone
            if extra_peak > 0.0:
                width = (alone * width_alone + extra_area) / max(alone, MINIMUM_PEAK_MV)
            allowed, basis = immunity_limit(cell, pin, victim['level'], result['corner'], width)
            dc_limit = receiver_limit(cell, pin, victim['level'], result['corner'])
            allowed_alone, _ = immunity_limit(cell, pin, victim['level'], result['corner'], width_alone)
            margin_alone = min(margin_alone, allowed_alone - alone)
            if worst is None or allowed - peak < worst['refined_margin']:
                worst = {'corner': result['corner'], 'receiver': result['receiver'], 'receiver_cell': cell,
                         'peak': peak, 'width': width, 'immunity': allowed, 'basis': basis,
                         'dc_at_receiver': dc_limit, 'refined_margin': allowed - peak,
                         'chord': result['holding_chord'], 'passed_on': extra_peak,
                         'estimate': 'estimate' if basis.endswith('estimate') else ''}
        if seen != set(receivers):
            raise Failure(f'{net}: {len(set(receivers) - seen)} receivers were not simulated')
        row.update(worst)
        row['margin_alone'] = margin_alone
        passed = max((added.get((net, mode, victim['level'], corner), (0.0, 0.0))[0]
                      for corner in ('FF', 'SS')), default=0.0)
        drained = 1000 * draining < limit and not passed
        if drained:
            row['freed'] = 'holding drain'
            row['margin'] = limit - 1000 * draining
            row['margin_alone'] = row['margin']
        else:
            row['margin'] = row['refined_margin']
            if row['margin'] < 0:
                row['freed'] = 'over'
            elif row['dc_margin'] >= 0:
                row['freed'] = 'simulated, lumped passes'
            elif worst['peak'] <= worst['dc_at_receiver']:
                row['freed'] = 'RC simulation'
            else:
                row['freed'] = 'width credit'
        rows.append(row)

    write_outputs(arguments, rows, vdd, scaled_net, scale)
    over = sorted((row for row in rows if row['margin'] < 0), key=lambda row: row['margin'])
    shown = over[:10] + [row for row in over[10:] if row['net'] == scaled_net]
    for row in shown:
        print(f'OVER si_glitch: {row["net"]} ({row["class"]}, {row["mode"]}, {row["level"]}) '
              f'{row["peak"]:.1f} mV at {row["receiver"]} ({row["corner"]}, {row["width"]:.1f} ps) over '
              f'the limit {row["immunity"]:.1f} mV; lumped {row["bound"]:.1f} mV, DC limit {row["limit"]:.1f} mV')
    if scaled_net is not None:
        worst = min((row for row in rows if row['net'] == scaled_net), key=lambda row: row['margin'])
        print(f'si_glitch: {scaled_net} coupling scaled by {scale:g}, refined {worst["peak"]:.1f} mV '
              f'against {worst["immunity"]:.1f} mV, margin {worst["margin"]:.1f} mV, '
              f'lumped {worst["bound"]:.1f} mV')

    # Counts by class in the two modes, and of the mode-change scene
    for label, selected in (('', [row for row in rows if row['mode'] != MODE_CHANGE]),
                            (f'{MODE_CHANGE} ', [row for row in rows if row['mode'] == MODE_CHANGE])):
        for name in CLASSES:
            total = {row['net'] for row in selected if row['class'] == name}
            if not total:
                continue
            lumped = {row['net'] for row in selected if row['class'] == name and row['dc_margin'] < 0}
            refined = {row['net'] for row in selected if row['class'] == name and row['margin'] < 0}
            alone = {row['net'] for row in selected if row['class'] == name and row['margin_alone'] < 0}
            print(f'si_glitch: {label}{name}: {len(total)} nets, over the limit {len(lumped)} lumped, '
                  f'{len(refined)} refined, {len(alone)} refined without noise passed on')

    # Noise passed on
    if transfer is not None:
        raised = [row for row in rows if row['passed_on'] > 0]
        moved = {row['net'] for row in rows if row['margin_alone'] >= 0 > row['margin']}
        largest = max(raised, key=lambda row: row['passed_on'], default=None)
        print(f'si_glitch: noise passed on raises {len({row["net"] for row in raised})} nets '
              f'({len(raised)} screens), by at most '
              f'{largest["passed_on"] if largest else 0.0:.1f} mV'
              f'{" on " + largest["net"] if largest else ""}, and takes {len(moved)} nets over the limit '
              f'in a screen that they pass alone; {unscreened} transfers reach a level that the next net is '
              'not screened at')
        shown = sorted({net for net, _ in behind})
        print(f'si_glitch: {len(shown)} nets lie behind a receiver whose input is over its immunity'
              f'{" (" + ", ".join(shown[:5]) + ("" if len(shown) <= 5 else ", ...") + ")" if shown else ""}')
    print(f'si_glitch: {len({row["net"] for row in rows})} nets, {len(rows)} screens, '
          f'{len({row["net"] for row in over})} nets and {len(over)} screens over the limit, '
          f'report {arguments.report}')

    # A class over the limit in the two modes, and any net over it at the
    # mode change, pass only where the pending list names them, and a
    # listed key with no net over the limit fails. Each row gives the count
    # of nets that it lists first, as 'N nets'.
    listed = {}
    if arguments.pending:
        with open(arguments.pending) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if not fields or line.startswith('#') or not fields[0].startswith('crosstalk-glitch-'):
                    continue
                match = re.match(r'\s*(\d+) nets?\b', fields[1] if len(fields) > 1 else '')
                if not match:
                    raise Failure(f'{arguments.pending}: {fields[0]} does not begin with its count of nets')
                listed[fields[0]] = int(match.group(1))
    counts = {}
    for name in CLASSES:
        counts[name] = len({row['net'] for row in over if row['class'] == name and row['mode'] != MODE_CHANGE})
    counts[MODE_CHANGE] = len({row['net'] for row in over if row['mode'] == MODE_CHANGE})
    failed = 0
    for name, count in counts.items():
        key = f'crosstalk-glitch-{name}'
        if count and key in listed and count <= listed[key]:
            print(f'OPEN si_glitch: {count} {name} nets over the limit, listed as {key}')
        elif count and key in listed:
            print(f'FAIL si_glitch: {count} {name} nets over the limit, {listed[key]} listed as {key}')
            failed += 1
        elif count:
            print(f'FAIL si_glitch: {count} {name} nets over the limit, not listed as {key}')
            failed += 1
        elif key in listed:
            print(f'FAIL si_glitch: {key} is listed, but no {name} net is over the limit')
            failed += 1
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
COLUMNS = [
    ('net', 'net', '{}'), ('class', 'class', '{}'), ('mode', 'mode', '{}'), ('level', 'level', '{}'),
    ('coupling_ff', 'coupling', '{:.3f}'), ('total_ff', 'total', '{:.3f}'), ('ratio', 'ratio', '{:.3f}'),
    ('holding_cell', 'driver', '{}'), ('holding_kohm', 'hold', '{:.3f}'), ('wire_kohm', 'wire', '{:.3f}'),
    ('fastest_slew_ps', 'slew', '{}'), ('sharing_mv', 'sharing', '{:.1f}'), ('drain_mv', 'draining', '{:.1f}'),
    ('lumped_mv', 'bound', '{:.1f}'), ('dc_limit_mv', 'limit', '{:.1f}'), ('dc_margin_mv', 'dc_margin', '{:.1f}'),
    ('corner', 'corner', '{}'), ('receiver', 'receiver', '{}'), ('receiver_cell', 'receiver_cell', '{}'),
    ('peak_mv', 'peak', '{:.1f}'), ('width_ps', 'width', '{:.1f}'), ('immunity_mv', 'immunity', '{:.1f}'),
    ('immunity_at', 'basis', '{}'), ('refined_margin_mv', 'refined_margin', '{:.1f}'),
    ('holding_chord', 'chord', '{}'), ('passed_on_mv', 'passed_on', '{:.1f}'),
    ('alone_margin_mv', 'margin_alone', '{:.1f}'), ('freed_by', 'freed', '{}'), ('margin_mv', 'margin', '{:.1f}'),
]

# Columns of the report's tables
SHOWN = ['net', 'mode', 'level', 'holding_cell', 'wire_kohm', 'lumped_mv', 'dc_limit_mv', 'dc_margin_mv',
         'corner', 'receiver_cell', 'peak_mv', 'width_ps', 'immunity_mv', 'passed_on_mv', 'refined_margin_mv',
         'freed_by']


def row_values(row):
    values = []
    for _, key, form in COLUMNS:
        value = row[key]
        if key == 'slew':
            value = '-' if value is None else f'{value:.2f}'
        elif key == 'receiver_cell' and row['estimate']:
            value = f'{value} (estimate)'
        values.append(form.format(value))
    return values


def table_lines(rows, names):
    indices = [index for index, (name, _, _) in enumerate(COLUMNS) if name in names]
    table = [[COLUMNS[index][0] for index in indices]]
    for row in rows:
        values = row_values(row)
        table.append([values[index] for index in indices])
    widths = [max(len(line[index]) for line in table) for index in range(len(indices))]
    return ['  '.join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in table]


def write_outputs(arguments, rows, vdd, scaled_net, scale):
    with open(arguments.summary, 'w') as handle:
        handle.write('\t'.join(name for name, _, _ in COLUMNS) + '\n')
        for row in sorted(rows, key=lambda row: (row['class'], row['margin'])):
            handle.write('\t'.join(row_values(row)) + '\n')

    lines = ['Coupled-noise screen', '',
             f'Lumped bound at {1000 * vdd:.0f} mV swing, full-swing time {SLOPE_TIME:.3f} of the 10-90% slew.',
             'Refined: RC simulation of each net at FF and SS, every switching neighbour aligned for the',
             'largest peak at each receiver, against the receiver immunity at the glitch width (area over peak).',
             'A net passes unsimulated only on the holding-drain bound. Figures at macro clock pins are',
             'estimates against the DC limit with no width credit.']
    if scaled_net is not None:
        lines.append(f'Coupling of {scaled_net} scaled by {scale:g}.')
    lines.append('Noise that a receiver passes on is added at the next net of a chain (passed_on), and')
    lines.append(f'the {MODE_CHANGE} scene switches the scan_en tree and the resets with the clocks held.')
    lines.append('')
    sections = [(name, [row for row in rows if row['class'] == name and row['mode'] != MODE_CHANGE])
                for name in CLASSES]
    sections += [(f'{MODE_CHANGE} {name}', [row for row in rows if row['class'] == name and row['mode'] == MODE_CHANGE])
                 for name in CLASSES]
    for name, selected in sections:
        if not selected and name.startswith(MODE_CHANGE):
            continue
        worst_by_net = {}
        for row in selected:
            if row['net'] not in worst_by_net or row['margin'] < worst_by_net[row['net']]['margin']:
                worst_by_net[row['net']] = row
        worst = sorted(worst_by_net.values(), key=lambda row: row['margin'])
        lumped = len({row['net'] for row in selected if row['dc_margin'] < 0})
        over = sum(row['margin'] < 0 for row in worst)
        freed = {}
        for row in worst:
            freed[row['freed']] = freed.get(row['freed'], 0) + 1
        lines.append(f'{name}: {len(worst)} nets, {len(selected)} screens, nets over the limit: '
                     f'{lumped} lumped, {over} refined')
        lines.append('  nets by what passes them: ' +
                     ', '.join(f'{label} {count}' for label, count in sorted(freed.items())))
        if not worst:
            lines.append('')
            continue
        lines.append('  worst on the refined figure')
        lines.extend('  ' + line for line in table_lines(worst[:WORST_COUNT], SHOWN))
        lumped_worst = sorted(worst_by_net.values(), key=lambda row: row['dc_margin'])[:WORST_COUNT]
        lines.append('  worst on the lumped bound')
        lines.extend('  ' + line for line in table_lines(lumped_worst, SHOWN))
        lines.append('')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    sys.exit(main())
