#!/usr/bin/env python3
# ============================================================================
# glitch_sim.py : coupled noise of held nets by RC simulation
# ============================================================================
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from noise_limit import read_raw  # noqa: E402
from si_glitch import Failure, Liberty, read_nets, reset_trees, scene_slew, unescape, SLOPE_TIME, UNITS  # noqa: E402

CORNERS = ('FF', 'SS')

# Every aggressor is simulated on its own. The EXACT_COUNT with the largest
# current get a copy of the net per corner and held level. The others share
# one copy at the largest of those holding resistances, with a ramp of 1 V
# scaled by each corner's supply, which can only raise their noise.
EXACT_COUNT = 16

# Edges start after START_PS, and a run lasts SETTLE_TAUS of the slowest
# time constant that the net can have after the last edge ends.
START_PS = 5.0
SETTLE_TAUS = 12.0

# The simulator breaks at every ramp's corners and keeps its own error
# bound between them, so the step is capped only loosely. Peaks moved by at
# most 0.16% between caps of 0.5 and 20 ps, and are raised by TOLERANCE.
STEP_MAX_PS = 5.0
TOLERANCE = 0.005

# An aggressor node may be steeper than its driver's ramp by the
# simulator's error only. With steps of about 1 ps across a 3.6 ps ramp,
# a node of 0.1 ps time constant rose 3.6% faster than the ramp over one
# step and 1.3% over a quarter of the ramp, where the slope is taken. The
# largest over release 1.6's layout was 2.6%.
EDGE_TOLERANCE = 0.03

# The driver is a resistor at its chord to half the supply while the
# driver pin's worst peak stays below that, and at its chord to the far
# rail otherwise.
HALF_SWING = 0.5


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_holding(path):
    """Chord resistances in kohm and supplies by corner, from noise_limit.py."""
    holding = {}
    supplies = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['record', 'cell', 'pin']:
            raise Failure(f'{path}: not a noise limit table')
        for number, line in enumerate(handle, 2):
            fields = dict(zip(header, line.rstrip('\n').split('\t')))
            if len(fields) != len(header):
                raise Failure(f'{path}:{number}: cannot read the line')
            if fields['record'] in ('holding_half_kohm', 'holding_full_kohm'):
                swing = fields['record'].split('_')[1]
                key = (fields['cell'], fields['pin'], fields['level'], fields['corner'])
                holding.setdefault(key, {})[swing] = float(fields['value'])
                supplies[fields['corner']] = float(fields['vdd_v'])
    for corner in CORNERS:
        if corner not in supplies:
            raise Failure(f'{path}: no holding result at {corner}')
    return holding, supplies


def read_networks(path, victim_names):
    """Each victim's RC network: resistors in ohm, capacitors in fF to
    ground, to its own nodes and to other nets, its driver node and its
    receiver pins. Coupling nodes are resolved to nets after the whole
    file is read."""
    names = {}
    pin_nets = {}
    nets = {}
    cap_scale = res_scale = None
    section = 'header'
    record = None
    current = None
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
                res_scale = float(words[1]) * UNITS[words[2].upper()]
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
                    record = {'resistors': [], 'ground': {}, 'coupled': [], 'driver': None,
                              'receivers': {}, 'cells': {}, 'index': words[1]}
                    nets[current] = record
                continue
            if keyword in ('*CONN', '*CAP', '*RES'):
                if section not in ('net', 'conn', 'cap', 'res'):
                    raise Failure(f'{path}:{number}: {keyword} outside a net')
                section = keyword[1:].lower()
                continue
            if keyword == '*END':
                section = 'between'
                continue
            if section == 'header' and keyword.startswith('*'):
                continue
            if section == 'names' and len(words) == 2 and keyword.startswith('*'):
                names[keyword] = words[1]
                continue
            if section == 'ports' and len(words) >= 2:
                continue
            if section == 'conn' and keyword in ('*I', '*P') and len(words) >= 3:
                pin_nets[words[1]] = current
                if record is not None:
                    direction = words[2]
                    if (keyword == '*I' and direction == 'O') or (keyword == '*P' and direction == 'I'):
                        if record['driver'] is not None:
                            raise Failure(f'{path}: net {current} has two drivers')
                        record['driver'] = words[1]
                    elif keyword == '*I' and direction == 'I':
                        instance, pin = words[1].rsplit(':', 1)
                        record['receivers'][unescape(names.get(instance, instance)) + '/' + pin] = words[1]
                    if '*D' in words[3:-1]:
                        record['cells'][words[1]] = words[words.index('*D', 3) + 1]
                continue
            if section == 'conn' and keyword == '*D' and len(words) == 2:
                continue
            if section == 'cap' and len(words) == 3:
                if record is not None:
                    record['ground'][words[1]] = record['ground'].get(words[1], 0.0) + \
                        float(words[2]) * cap_scale
                continue
            if section == 'cap' and len(words) == 4:
                if record is not None and float(words[3]) > 0.0:
                    record['coupled'].append((words[1], words[2], float(words[3]) * cap_scale))
                continue
            if section == 'res' and len(words) == 4:
                if record is not None:
                    record['resistors'].append((words[1], words[2], float(words[3]) * res_scale))
                continue
            raise Failure(f'{path}:{number}: cannot read the line: {line.strip()}')

    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        match = re.fullmatch(r'(\*\d+):\w+', node)
        if match and match.group(1) in names:
            return unescape(names[match.group(1)])
        if node in names:
            return unescape(names[node])
        raise Failure(f'{path}: coupling node {node} belongs to no net')

    for name, record in nets.items():
        if record['driver'] is None:
            raise Failure(f'{path}: net {name} has no driver pin')
        own = []
        other = []
        far = []
        for first, second, value in record['coupled']:
            owners = (net_of(first), net_of(second))
            if owners == (name, name):
                own.append((first, second, value))
            elif owners[0] == name:
                other.append((first, owners[1], value))
                far.append((first, owners[1], second, value))
            elif owners[1] == name:
                other.append((second, owners[0], value))
                far.append((second, owners[0], first, value))
            else:
                raise Failure(f'{path}: net {name} lists a capacitor between {first} and {second}')
        record['own'] = own
        record['coupled'] = other
        record['couplings'] = far
    return nets


def aggressor_network(record, pin_capacitance):
    """An aggressor's own network for the victim's deck: its resistors,
    ground capacitors with its receivers' smallest pin capacitance, and
    capacitors between its own nodes. Its coupling to third nets is left
    out, which can only steepen its edge."""
    ground = dict(record['ground'])
    for pin_node in record['receivers'].values():
        cell = record['cells'].get(pin_node)
        if cell is None:
            raise Failure(f'receiver {pin_node} has no cell in the SPEF')
        pin = pin_node.rsplit(':', 1)[1]
        ground[pin_node] = ground.get(pin_node, 0.0) + pin_capacitance(cell, pin)
    reached = {record['driver']}
    links = {}
    for first, second, _ in record['resistors']:
        links.setdefault(first, []).append(second)
        links.setdefault(second, []).append(first)
    queue = [record['driver']]
    while queue:
        for following in links.get(queue.pop(), []):
            if following not in reached:
                reached.add(following)
                queue.append(following)
    capacitance = sum(ground.values()) + sum(value for _, _, value in record['own'])
    wire = sum(ohm for _, _, ohm in record['resistors'])
    return {'driver': record['driver'], 'resistors': record['resistors'], 'ground': ground,
            'own': record['own'], 'reached': reached, 'tau_ps': wire * capacitance * 1e-3}


# ----------------------------------------------------------------------------
# One net
# ----------------------------------------------------------------------------
def build_deck(net, record, copies, sources, pin_caps, stop_ps, step_ps, stall, networks=None):
    """A deck with one copy of the net's RC network per corner, level and
    aggressor. In each copy one aggressor switches and every other coupling
    capacitor goes to ground, as to a quiet neighbour. An aggressor with a
    network in networks is its own extracted network driven at its driver
    pin by the ramp, and otherwise the ramp itself at every capacitor.
    Returns the deck, the victim's nodes and, per copy, the aggressor nodes
    that its coupling capacitors reach."""
    nodes = {}

    def node(name):
        if name not in nodes:
            nodes[name] = len(nodes) + 1
        return nodes[name]

    for first, second, _ in record['resistors']:
        node(first)
        node(second)
    node(record['driver'])
    for pin_node in record['receivers'].values():
        node(pin_node)

    lines = [f'* coupled noise of {net}', '.option rshunt=1e15']
    for label, (slope_ps, voltage) in sources.items():
        lines.append(f'V{label} {label} 0 PWL(0 0 {START_PS:g}p 0 {START_PS + slope_ps:g}p {voltage:g})')
    saved = []
    edges = []
    for copy, (aggressor, source, resistance_kohm) in enumerate(copies):
        suffix = f'_{copy}'
        ground = dict(record['ground'])
        for pin_node, value in pin_caps.items():
            ground[pin_node] = ground.get(pin_node, 0.0) + value
        network = (networks or {}).get(aggressor)
        far_nodes = {}

        def far(name):
            if network is None or name == network['driver']:
                return source
            if name not in far_nodes:
                far_nodes[name] = f'g{len(far_nodes)}{suffix}'
            return far_nodes[name]

        driven = {}
        for victim_node, other, far_node, value in record['couplings']:
            if other == aggressor:
                if network is not None and far_node not in network['reached']:
                    raise Failure(f'{net}: node {far_node} of aggressor {aggressor} is not on its wire')
                pair = (victim_node, far(far_node))
                driven[pair] = driven.get(pair, 0.0) + value
            else:
                ground[victim_node] = ground.get(victim_node, 0.0) + value
        for index, (first, second, ohm) in enumerate(record['resistors']):
            lines.append(f'R{index}{suffix} n{node(first)}{suffix} n{node(second)}{suffix} {max(ohm, 1e-3):g}')
        lines.append(f'RH{suffix} n{node(record["driver"])}{suffix} 0 {resistance_kohm * 1000:g}')
        for index, (name, value) in enumerate(ground.items()):
            lines.append(f'CG{index}{suffix} n{node(name)}{suffix} 0 {value:g}f')
        for index, ((name, other_node), value) in enumerate(driven.items()):
            lines.append(f'CA{index}{suffix} n{node(name)}{suffix} {other_node} {value:g}f')
        for index, (first, second, value) in enumerate(record['own']):
            lines.append(f'CS{index}{suffix} n{node(first)}{suffix} n{node(second)}{suffix} {value:g}f')

        # Aggressor network
        if network is not None:
            for index, (first, second, ohm) in enumerate(network['resistors']):
                lines.append(f'RA{index}{suffix} {far(first)} {far(second)} {max(ohm, 1e-3):g}')
            for index, (name, value) in enumerate(network['ground'].items()):
                lines.append(f'CAG{index}{suffix} {far(name)} 0 {value:g}f')
            for index, (first, second, value) in enumerate(network['own']):
                lines.append(f'CAS{index}{suffix} {far(first)} {far(second)} {value:g}f')
        coupled = sorted({other_node for _, other_node in driven})
        edges.append([f'v({other_node})' for other_node in coupled])
        saved.append(f'v(n{node(record["driver"])}{suffix})')
        saved.extend(f'v(n{node(pin_node)}{suffix})' for pin_node in record['receivers'].values())
        saved.extend(edges[-1])
    if stall:
        # A test of the check: a current that reverses at 10 mV, which no
        # step can follow
        driver = f'n{node(record["driver"])}_0'
        lines.append(f'BSTALL {driver} 0 I = (V({driver}) > 0.01) ? 1e6 : -1e6')
    lines.append('.save ' + ' '.join(sorted(set(saved), key=saved.index)))
    lines.append(f'.tran {step_ps / 10:g}p {stop_ps:g}p 0 {step_ps:g}p')
    lines.append('.end')
    return lines, nodes, edges


def run_ngspice(work, label, lines):
    deck = os.path.join(work, f'{label}.cir')
    raw = os.path.join(work, f'{label}.raw')
    with open(deck, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    if os.path.exists(raw):
        os.remove(raw)
    environment = dict(os.environ, OMP_NUM_THREADS='1')
    result = subprocess.run(['ngspice', '-b', '-r', raw, deck], cwd=work, env=environment,
                            capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(work, f'{label}.log'), 'w') as handle:
        handle.write(log)
    if result.returncode != 0 or not os.path.exists(raw) or \
            re.search(r'^Error|simulation\(s\) aborted|Timestep too small|singular matrix', log, re.M | re.I):
        raise Failure(f'{deck}: the simulation did not converge or failed, see {label}.log')
    waves = read_raw(raw)
    os.remove(raw)
    return waves


def simulate_net(task):
    """Peak and area of each aggressor's noise at the driver pin and every
    receiver, per corner and level for the exact aggressors, and at 1 V on
    the shared copy for the others."""
    net, record, aggressors, levels, holding, supplies, pin_caps, work, stall, swing = task[:10]
    networks, fast = task[10:] if len(task) > 10 else (None, False)
    resistance = {key: holding[key][swing[key]] for key in swing}
    weakest = max(resistance.values())
    sources = {}
    copies = []
    keys = []
    limits = []
    for number, (aggressor, slope_ps) in enumerate(aggressors):
        # A test of the check drives the coupling capacitors themselves with
        # an edge twice as fast as the driver's, which the guard must catch.
        edge_ps = slope_ps / 2 if fast else slope_ps
        if number < EXACT_COUNT:
            for corner in CORNERS:
                label = f'a{number}_{corner.lower()}'
                sources[label] = (edge_ps, supplies[corner])
                for level in levels:
                    copies.append((aggressor, label, resistance[(corner, level)]))
                    keys.append((corner, level, aggressor))
                    limits.append(supplies[corner] / slope_ps)
        else:
            label = f'a{number}_unit'
            sources[label] = (edge_ps, 1.0)
            copies.append((aggressor, label, weakest))
            keys.append(('unit', '', aggressor))
            limits.append(1.0 / slope_ps)
    if fast:
        networks = None

    # Longest time constant that the net can have: every resistor in series
    # with the weakest holding, into every capacitor
    capacitance = sum(record['ground'].values()) + sum(pin_caps.values()) + \
        sum(value for _, _, value in record['coupled']) + sum(value for _, _, value in record['own'])
    wire = sum(ohm for _, _, ohm in record['resistors'])
    tau_ps = (weakest * 1000 + wire) * capacitance * 1e-3
    slowest = max(slope for _, slope in aggressors)
    fastest = min(slope for _, slope in aggressors)
    delayed = max((networks[other]['tau_ps'] for other, _ in aggressors if other in (networks or {})),
                  default=0.0)
    stop_ps = START_PS + slowest + SETTLE_TAUS * (tau_ps + delayed)
    step_ps = min(STEP_MAX_PS, max(fastest / 4, tau_ps / 4))
    label = re.sub(r'[^A-Za-z0-9_]', '_', net)[:80] + f'_{zlib.crc32(net.encode()) % 100000}'
    if any(value == 'full' for value in swing.values()):
        label += '_full'
    lines, nodes, edges = build_deck(net, record, copies, sources, pin_caps, stop_ps, step_ps, stall, networks)
    waves = run_ngspice(work, label, lines)
    time_ps = numpy.array(waves['time']) * 1e12
    if time_ps[-1] < 0.99 * stop_ps:
        raise Failure(f'{net}: the run ended at {time_ps[-1]:.1f} ps of {stop_ps:.1f} ps')

    # Aggressor edge guard: no aggressor node that a coupling capacitor
    # reaches may be steeper than the ramp at its driver.
    steepest_ratio = 0.0
    ramps = dict(aggressors)
    for copy, vectors in enumerate(edges):
        window_ps = ramps[copies[copy][0]] / 4
        grid = numpy.arange(time_ps[0], time_ps[-1], window_ps / 4)
        for vector in vectors:
            if vector not in waves:
                raise Failure(f'{net}: {vector} is missing from the results')
            wave = numpy.interp(grid, time_ps, numpy.array(waves[vector]))
            slope = float(((wave[4:] - wave[:-4]) / window_ps).max())
            ratio = slope / limits[copy]
            steepest_ratio = max(steepest_ratio, ratio)
            if ratio > 1.0 + EDGE_TOLERANCE:
                raise Failure(f'{net}: aggressor {copies[copy][0]} rises {ratio:.3f} times as steeply at '
                              f'{vector} as its driver edge allows')

    pins = [('driver', record['driver'])] + list(record['receivers'].items())
    results = {}
    for copy, key in enumerate(keys):
        for pin_name, pin_node in pins:
            vector = f'v(n{nodes[pin_node]}_{copy})'
            if vector not in waves:
                raise Failure(f'{net}: {vector} is missing from the results')
            wave = numpy.maximum(numpy.array(waves[vector]), 0.0)
            peak = float(wave.max()) * (1.0 + TOLERANCE)

            # What is left after the run decays no slower than the net's
            # longest time constant.
            area = float(numpy.trapezoid(wave, time_ps)) + float(wave[-1]) * tau_ps
            results[key + (pin_name,)] = (peak, area)
    return net, results, tau_ps, stop_ps, steepest_ratio


# ----------------------------------------------------------------------------
# Screens
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Coupled noise of held nets by RC simulation')
    parser.add_argument('--nets', required=True, help='screen input written by si_nets.tcl')
    parser.add_argument('--spef', required=True, help='parasitics with every coupling capacitor')
    parser.add_argument('--limits', required=True, help='holding and immunity written by noise_limit.py')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty of every corner and the macros')
    parser.add_argument('--work', required=True, help='folder for the decks')
    parser.add_argument('--out', required=True, help='TSV of peaks and widths at every receiver')
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--only', help='pattern of the nets simulated, for a look at a few')
    parser.add_argument('--reuse', help="the layout's simulation, whose rows a test of the check takes for "
                                        'every net but the one that it names')
    arguments = parser.parse_args()
    try:
        return simulate_all(arguments)
    except Failure as error:
        print(f'FAIL glitch_sim: {error}')
        return 1


def simulate_all(arguments):
    for path in [arguments.nets, arguments.spef, arguments.limits] + arguments.liberty:
        if not os.path.exists(path):
            raise Failure(f'{path} is missing')
    stall_net = os.environ.get('SI_GLITCH_STALL') or None
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, '.spiceinit'), 'w') as handle:
        handle.write('set num_threads=1\n')

    victims, slews = read_nets(arguments.nets)
    holding, supplies = read_holding(arguments.limits)
    liberty = Liberty(arguments.liberty, [])
    networks = read_networks(arguments.spef, {victim['net'] for victim in victims})
    if stall_net is not None and stall_net not in networks:
        raise Failure(f'SI_GLITCH_STALL names {stall_net}, which is not a victim')

    # A named net's coupling is scaled to show that the check fails.
    scaled_net = None
    if os.environ.get('SI_GLITCH_SCALE'):
        scaled_net, factor = os.environ['SI_GLITCH_SCALE'].rsplit('=', 1)
        if scaled_net not in networks:
            raise Failure(f'SI_GLITCH_SCALE names {scaled_net}, which is not a victim')
        record = networks[scaled_net]
        record['coupled'] = [(node, other, value * float(factor)) for node, other, value in record['coupled']]
        record['couplings'] = [(node, other, far, value * float(factor))
                               for node, other, far, value in record['couplings']]

    # A named victim's aggressors are driven faster at the capacitors than
    # at their drivers to show that the edge guard fails.
    fast_net = os.environ.get('SI_GLITCH_FAST_EDGE') or None
    if fast_net is not None and fast_net not in networks:
        raise Failure(f'SI_GLITCH_FAST_EDGE names {fast_net}, which is not a victim')
    trees = reset_trees(victims)

    # Screens of each net by mode and level, one driver a net
    by_net = {}
    if arguments.only:
        victims = [victim for victim in victims if re.search(arguments.only, victim['net'])]
    reused = []
    if arguments.reuse:
        tested = {stall_net, scaled_net, fast_net} - {None}
        if not tested:
            raise Failure('--reuse is for a test of the check, which names no net')
        if not os.path.exists(arguments.reuse):
            raise Failure(f'{arguments.reuse} is missing')
        with open(arguments.reuse) as handle:
            handle.readline()
            reused = [line for line in handle if line.split('\t', 1)[0] not in tested]
        victims = [victim for victim in victims if victim['net'] in tested]
    for victim in victims:
        if victim['net'] not in networks:
            raise Failure(f'victim {victim["net"]} has no SPEF net')
        entry = by_net.setdefault(victim['net'], {'driver': (victim['driver_cell'], victim['driver_pin']),
                                                  'screens': set(), 'receivers': {}})
        entry['screens'].add((victim['mode'], victim['level']))
        for pin_path, cell, pin in victim['receivers']:
            entry['receivers'][unescape(pin_path)] = (cell, pin)

    capacitance_cache = {}

    def pin_capacitance(cell, pin):
        if (cell, pin) not in capacitance_cache:
            capacitance_cache[(cell, pin)] = liberty.pin_capacitance(cell, pin)
        return capacitance_cache[(cell, pin)]

    tasks = []
    plans = {}
    for net, entry in by_net.items():
        record = networks[net]
        missing = set(entry['receivers']) - set(record['receivers'])
        if missing:
            raise Failure(f'{net}: receivers {sorted(missing)[:3]} are not in the SPEF net')
        pin_caps = {}
        for pin_path, pin_node in record['receivers'].items():
            if pin_path not in entry['receivers']:
                raise Failure(f'{net}: SPEF receiver {pin_path} is not in the screen input')
            cell, pin = entry['receivers'][pin_path]
            pin_caps[pin_node] = pin_caps.get(pin_node, 0.0) + pin_capacitance(cell, pin)

        # Aggressors that switch in any screened mode, with the full-swing
        # time of their steepest part from the fastest slew
        modes = {mode for mode, _ in entry['screens']}
        coupling = {}
        for _, other, value in record['coupled']:
            coupling[other] = coupling.get(other, 0.0) + value
        switching = {}
        quiet = {}
        for other, value in coupling.items():
            if other not in slews:
                raise Failure(f'{net}: aggressor {other} has no slew line')
            for mode in sorted(modes):
                slew = scene_slew(slews, other, mode, net, trees)
                if slew is None or slew == 'none':
                    raise Failure(f'{net}: aggressor {other} has no driver')
                if slew == 'constant':
                    quiet.setdefault(other, set()).add(mode)
                    continue
                slope = float(slew) * SLOPE_TIME
                if slope <= 0.0:
                    raise Failure(f'{net}: aggressor {other} has a slew of {slew} ps')
                switching[other] = min(switching.get(other, math.inf), slope)
        ranked = sorted(switching, key=lambda other: -coupling[other] / switching[other])
        simulated = [(other, switching[other]) for other in ranked]

        levels = sorted({level for _, level in entry['screens']})
        cell, pin = entry['driver']
        resistance = {}
        for corner in CORNERS:
            for level in levels:
                key = (cell, pin, level, corner)
                if key not in holding or set(holding[key]) != {'half', 'full'}:
                    raise Failure(f'{net}: no holding resistance for {cell}/{pin} {level} at {corner}')
                resistance[(corner, level)] = holding[key]
        wire = sum(ohm for _, _, ohm in record['resistors']) / 1000
        plans[net] = {'entry': entry, 'simulated': simulated, 'quiet': quiet,
                      'coupling': coupling, 'levels': levels, 'resistance': resistance, 'wire': wire,
                      'pin_caps': pin_caps}
        if simulated:
            swing = {key: 'half' for key in resistance}
            tasks.append([net, record, simulated, levels, resistance, supplies, pin_caps, work,
                          net == stall_net, swing, None, net == fast_net])

    # Each aggressor's own network, read once for every victim that it meets
    aggressor_names = {other for task in tasks for other, _ in task[2]}
    aggressor_records = read_networks(arguments.spef, aggressor_names)
    missing = aggressor_names - set(aggressor_records)
    if missing:
        raise Failure(f'aggressors {sorted(missing)[:3]} have no SPEF net')
    aggressor_networks = {name: aggressor_network(record, pin_capacitance)
                          for name, record in aggressor_records.items()}
    del aggressor_records
    for task in tasks:
        task[10] = {other: aggressor_networks[other] for other, _ in task[2]}
    tasks = [tuple(task) for task in tasks]
    started = time.monotonic()

    # Nets whose driver pin can rise past half the supply are run again with
    # the chord to the far rail.
    results = {}
    edge_ratios = {}
    failures = []
    rounds = 0
    tasks.sort(key=lambda task: not task[8])
    while tasks and not failures:
        rounds += 1
        again = []
        with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(simulate_net, task): task for task in tasks}
            for future in concurrent.futures.as_completed(futures):
                task = futures[future]
                try:
                    net, peaks, tau_ps, stop_ps, steepest = future.result()
                except Failure as error:
                    # One failure fails the check, so the rest is not waited for.
                    failures.append(str(error))
                    pool.shutdown(wait=False, cancel_futures=True)
                    break
                swing = dict(task[9])
                plan = plans[net]
                rerun = False
                for corner, level in list(swing):
                    worst = max(screen_sum(plan, peaks, corner, level, mode, 'driver', supplies)[0]
                                for mode, held in plan['entry']['screens'] if held == level)
                    if swing[(corner, level)] == 'half' and worst > HALF_SWING * supplies[corner]:
                        swing[(corner, level)] = 'full'
                        rerun = True
                if rerun and rounds == 1:
                    again.append(task[:9] + (swing,) + task[10:])
                    continue
                results[net] = (peaks, swing, tau_ps, stop_ps)
                edge_ratios[net] = steepest
        tasks = again
    for failure in sorted(failures):
        print(f'FAIL glitch_sim: {failure}')
    if failures:
        return 1

    # Every aggressor aligned for the largest peak at each receiver: the
    # network is linear, so the peaks add, and the area of each aggressor's
    # noise does not depend on its delay.
    count = 0
    with open(arguments.out, 'w') as handle:
        handle.write('\t'.join(['net', 'mode', 'level', 'corner', 'receiver', 'receiver_cell',
                                'peak_mv', 'width_ps', 'driver_peak_mv', 'holding_kohm', 'holding_chord',
                                'aggressors', 'shared', 'tau_ps']) + '\n')
        handle.writelines(reused)
        for net, plan in sorted(plans.items()):
            peaks, swing, tau_ps, _ = results.get(net, ({}, {}, 0.0, 0.0))
            for mode, level in sorted(plan['entry']['screens']):
                for corner in CORNERS:
                    chord = swing.get((corner, level), 'half')
                    resistance = plan['resistance'][(corner, level)][chord]
                    driver_peak, _, _ = screen_sum(plan, peaks, corner, level, mode, 'driver', supplies)
                    for pin_path, (cell, _) in sorted(plan['entry']['receivers'].items()):
                        peak, area, shared = screen_sum(plan, peaks, corner, level, mode, pin_path, supplies)
                        width = area / peak if peak > 0 else 0.0
                        handle.write('\t'.join([
                            net, mode, level, corner, pin_path, cell, f'{1000 * peak:.2f}', f'{width:.2f}',
                            f'{1000 * driver_peak:.2f}', f'{resistance:.4f}', chord,
                            str(sum(1 for other, _ in plan['simulated'] if mode not in plan['quiet'].get(other, ()))),
                            str(shared), f'{tau_ps:.2f}']) + '\n')
                        count += 1
    print(f'glitch_sim: {len(results)} nets simulated at {", ".join(CORNERS)}, '
          f'{sum(1 for _, swing, _, _ in results.values() if "full" in swing.values())} with the far-rail chord, '
          f'{len(plans) - len(results)} without a switching neighbour, {count} receiver rows in {arguments.out}')
    if edge_ratios:
        print(f'glitch_sim: {len(aggressor_networks)} aggressor networks, steepest aggressor node '
              f'{max(edge_ratios.values()):.4f} of its driver ramp, simulation {time.monotonic() - started:.0f} s')
    return 0


def screen_sum(plan, peaks, corner, level, mode, pin, supplies):
    """Peak and area at one pin with every aggressor of the mode aligned,
    and the count of aggressors on the shared copy."""
    peak = 0.0
    area = 0.0
    shared = 0
    for number, (other, _) in enumerate(plan['simulated']):
        if mode in plan['quiet'].get(other, ()):
            continue
        if number < EXACT_COUNT:
            value, surface = peaks[(corner, level, other, pin)]
        else:
            value, surface = (supplies[corner] * figure for figure in peaks[('unit', '', other, pin)])
            shared += 1
        peak += value
        area += surface
    return peak, area, shared


if __name__ == '__main__':
    sys.exit(main())
