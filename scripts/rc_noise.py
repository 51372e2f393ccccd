#!/usr/bin/env python3
# ============================================================================
# rc_noise.py : held noise of coupled nets by linear RC solution
# ============================================================================
# Each net is its extracted RC network with its driver as a resistor to the
# held rail. A neighbour is its own extracted network driven at its driver
# pin by a ramp of its fastest edge, and its edge at each coupling node is
# the steepest that network lets through. The networks are linear, so the
# response to each coupling capacitor is solved exactly from the modes of
# the victim's network, with no time step.
import math
import os
import re
import sys

# One thread a process: the pool gives the parallel work
for variable in ('OMP_NUM_THREADS', 'OPENBLAS_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ[variable] = '1'

import numpy  # noqa: E402

LN9 = math.log(9.0)

# Nodes without capacitance get this much (fF), which only adds modes far
# faster than any edge
NODE_FLOOR_FF = 1e-4

# Peaks are read on a time grid and raised by this share
TOLERANCE = 0.005
GRID_DURING = 48
GRID_AFTER = 192


class NoiseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
class Net:
    __slots__ = ('name', 'index', 'total', 'pins', 'ground', 'internal', 'coupled', 'resistors')

    def __init__(self, name, index, total):
        self.name = name
        self.index = index
        self.total = total
        self.pins = []          # (node, direction, cell or None, kind)
        self.ground = {}        # node -> fF
        self.internal = []      # (node, node, fF)
        self.coupled = []       # (own node, far node, fF)
        self.resistors = []     # (node, node, ohm)

    def driver(self):
        """Driver pin node and cell: an output pin, or an input port"""
        found = [(node, cell) for node, direction, cell, kind in self.pins
                 if (kind == 'I' and direction == 'O') or (kind == 'P' and direction == 'I')]
        if len(found) > 1:
            raise NoiseError(f'net {self.name} has {len(found)} drivers')
        return found[0] if found else (None, None)

    def receivers(self):
        return [(node, cell, kind) for node, direction, cell, kind in self.pins
                if (kind == 'I' and direction == 'I') or (kind == 'P' and direction == 'O')]


def unescape(name):
    return name.replace('\\', '')


class Extraction:
    """Every net of a SPEF file, with each coupling capacitor's far node
    resolved to its net"""

    def __init__(self, path):
        self.nets = {}
        self.node_net = {}
        names = {}
        cap_scale = res_scale = None
        units = {'PF': 1e3, 'FF': 1.0, 'NF': 1e6}
        ohms = {'OHM': 1.0, 'KOHM': 1e3}
        section = None
        net = None
        own = None
        if not os.path.exists(path):
            raise NoiseError(f'{path} is missing')
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword.startswith('*'):
                    if keyword == '*C_UNIT':
                        cap_scale = float(words[1]) * units[words[2].upper()]
                    elif keyword == '*R_UNIT':
                        res_scale = float(words[1]) * ohms[words[2].upper()]
                    elif keyword == '*NAME_MAP':
                        section = 'names'
                    elif keyword == '*PORTS':
                        section = 'ports'
                    elif keyword == '*D_NET':
                        if cap_scale is None or res_scale is None:
                            raise NoiseError(f'{path}:{number}: net before the units')
                        own = words[1]
                        name = unescape(names.get(own, own))
                        net = Net(name, own, float(words[2]) * cap_scale)
                        self.nets[name] = net
                        section = 'conn'
                    elif keyword in ('*CONN', '*CAP', '*RES'):
                        if net is None:
                            raise NoiseError(f'{path}:{number}: {keyword} outside a net')
                        section = keyword[1:].lower()
                    elif keyword == '*END':
                        section = None
                        net = None
                    elif section == 'names' and len(words) == 2:
                        names[keyword] = words[1]
                    elif section == 'conn' and keyword in ('*I', '*P'):
                        cell = None
                        if '*D' in words:
                            cell = words[words.index('*D') + 1]
                        net.pins.append((words[1], words[2], cell, keyword[1]))
                        self.node_net[words[1]] = net.name
                    elif section in ('names', 'ports', None, 'conn'):
                        continue
                    else:
                        raise NoiseError(f'{path}:{number}: unread line: {line.strip()}')
                    continue
                if section == 'cap':
                    if len(words) == 3:
                        value = float(words[2]) * cap_scale
                        net.ground[words[1]] = net.ground.get(words[1], 0.0) + value
                    elif len(words) == 4:
                        first, second = words[1], words[2]
                        value = float(words[3]) * cap_scale
                        first_own = first.split(':')[0] == own or self.node_net.get(first) == net.name
                        second_own = second.split(':')[0] == own or self.node_net.get(second) == net.name
                        if first_own and second_own:
                            net.internal.append((first, second, value))
                        elif first_own:
                            net.coupled.append((first, second, value))
                        elif second_own:
                            net.coupled.append((second, first, value))
                        else:
                            raise NoiseError(f'{path}:{number}: no node of {net.name} in {line.strip()}')
                    else:
                        raise NoiseError(f'{path}:{number}: unread capacitor line: {line.strip()}')
                elif section == 'res':
                    if len(words) != 4:
                        raise NoiseError(f'{path}:{number}: unread resistor line: {line.strip()}')
                    net.resistors.append((words[1], words[2], float(words[3]) * res_scale))
                elif section in ('names', 'ports'):
                    continue
                else:
                    raise NoiseError(f'{path}:{number}: unread line: {line.strip()}')
        self.index_net = {net.index: name for name, net in self.nets.items()}
        if not self.nets:
            raise NoiseError(f'{path}: no nets')

    def far_net(self, node):
        """The net of a coupling capacitor's far node"""
        if node in self.node_net:
            return self.node_net[node]
        if ':' in node:
            found = self.index_net.get(node.split(':')[0])
            if found is not None:
                return found
        raise NoiseError(f'coupling node {node} belongs to no net')


# ----------------------------------------------------------------------------
# Networks
# ----------------------------------------------------------------------------
class Network:
    """Nodes, conductance and capacitance of one net. The source node, if
    given, is taken out as an ideal voltage source; otherwise hold_ohm ties
    the driver node to the held rail."""

    def __init__(self, net, source=None, hold_ohm=None, couplings=True):
        nodes = set()
        for first, second, _ in net.resistors:
            nodes.add(first)
            nodes.add(second)
        for node, _, _, _ in net.pins:
            nodes.add(node)
        for node in net.ground:
            nodes.add(node)
        for node, _, _ in net.coupled:
            nodes.add(node)
        for first, second, _ in net.internal:
            nodes.add(first)
            nodes.add(second)
        if source is not None:
            nodes.discard(source)
        self.nodes = sorted(nodes)
        self.index = {node: number for number, node in enumerate(self.nodes)}
        size = len(self.nodes)
        conductance = numpy.zeros((size, size))
        capacitance = numpy.zeros((size, size))
        self.source_column = numpy.zeros(size)
        for first, second, ohm in net.resistors:
            if ohm <= 0.0:
                raise NoiseError(f'net {net.name}: resistor of {ohm} ohm')
            value = 1.0 / ohm
            one = self.index.get(first)
            two = self.index.get(second)
            if one is not None:
                conductance[one, one] += value
            if two is not None:
                conductance[two, two] += value
            if one is not None and two is not None:
                conductance[one, two] -= value
                conductance[two, one] -= value
            elif one is not None:
                self.source_column[one] += value
            elif two is not None:
                self.source_column[two] += value
        for node, value in net.ground.items():
            if node in self.index:
                capacitance[self.index[node], self.index[node]] += value
        for first, second, value in net.internal:
            one = self.index.get(first)
            two = self.index.get(second)
            if one is not None:
                capacitance[one, one] += value
            if two is not None:
                capacitance[two, two] += value
            if one is not None and two is not None:
                capacitance[one, two] -= value
                capacitance[two, one] -= value
        if couplings:
            for node, _, value in net.coupled:
                capacitance[self.index[node], self.index[node]] += value
        if hold_ohm is not None:
            driver, _ = net.driver()
            if driver is None:
                raise NoiseError(f'net {net.name} has no driver to hold it')
            conductance[self.index[driver], self.index[driver]] += 1.0 / hold_ohm
        for number in range(size):
            if capacitance[number, number] < NODE_FLOOR_FF:
                capacitance[number, number] += NODE_FLOOR_FF
        # Modes: conductance x = rate capacitance x, x' capacitance x = 1.
        # Units: fF and ohm give rates in 1/fs, kept in 1/ps here.
        lower = numpy.linalg.cholesky(capacitance)
        inverse = numpy.linalg.inv(lower)
        symmetric = inverse @ conductance @ inverse.T
        rates, vectors = numpy.linalg.eigh((symmetric + symmetric.T) / 2.0)
        if rates[0] <= 0.0:
            raise NoiseError(f'net {net.name}: network without a path to a rail or source')
        self.rates = rates * 1e3
        self.modes = inverse.T @ vectors
        self.capacitance = capacitance
        self.conductance = conductance


def mode_waves(rates, ramps, times):
    """Each mode's response to a unit current ramp: (sources, modes,
    count) for ramps (sources) and times (sources, count), in ps"""
    rate = rates[None, :, None]
    time = times[:, None, :]
    ramp = ramps[:, None, None]
    during = -numpy.expm1(-rate * numpy.minimum(time, ramp)) / rate
    return during * numpy.exp(-rate * numpy.maximum(time - ramp, 0.0))


def time_grid(ramps_ps, slowest_ps):
    """A grid a ramp: through the ramp, then out to many time constants.
    The peaks between its points lie within TOLERANCE of the largest
    point, as refining it tenfold showed."""
    during = numpy.linspace(1.0 / GRID_DURING, 1.0, GRID_DURING)[None, :] * ramps_ps[:, None]
    after = ramps_ps[:, None] + slowest_ps * numpy.logspace(-4.0, 1.2, GRID_AFTER)[None, :]
    return numpy.concatenate([during, after], axis=1)


# ----------------------------------------------------------------------------
# Neighbour edges at the coupling nodes
# ----------------------------------------------------------------------------
def node_edges(net, ramp_ps):
    """Full-swing time (ps) of the steepest edge at every node of a net
    whose driver pin follows an ideal ramp of ramp_ps. Its coupling
    capacitors are left off, which can only steepen it. An edge through an
    RC tree is never steeper than at its driver."""
    driver, _ = net.driver()
    if driver is None:
        raise NoiseError(f'net {net.name} has no driver')
    edges = {driver: ramp_ps}
    nodes = [node for node, _, _, _ in net.pins] + [node for node, _, _ in net.coupled]
    if not net.resistors:
        for node in nodes:
            edges[node] = ramp_ps
        return edges
    network = Network(net, source=driver, couplings=False)
    # Step response s(t) = 1 - sum_m modes[k, m] c_m exp(-rate_m t), and
    # the slope under a ramp is (s(t) - s(t - ramp)) / ramp
    ones = numpy.ones(len(network.nodes))
    weights = network.modes * (network.modes.T @ (network.capacitance @ ones))[None, :]
    times = time_grid(numpy.array([ramp_ps]), 1.0 / network.rates[0])[0]
    rate = network.rates[:, None]
    now = numpy.exp(-rate * times[None, :])
    before = numpy.where(times[None, :] > ramp_ps, numpy.exp(-rate * numpy.maximum(times[None, :] - ramp_ps, 0.0)), 1.0)
    share = numpy.minimum((weights @ (before - now)).max(axis=1) * (1.0 + TOLERANCE), 1.0)
    for number, node in enumerate(network.nodes):
        edges[node] = ramp_ps / share[number] if share[number] > 0.0 else math.inf
    return edges


# ----------------------------------------------------------------------------
# Held noise
# ----------------------------------------------------------------------------
SOURCE_BLOCK = 48


def held_noise(net, hold_ohm, sources, extra_nodes=(), by_source=False):
    """Peak noise over the supply and equivalent width (ps) at every
    receiver of a held net (and at extra_nodes). sources: (own node, fF,
    full-swing ps) of each coupling capacitor whose far node switches.
    Every source is aligned for its own largest peak at each node, so the
    peaks add."""
    targets = [node for node, _, _ in net.receivers()] + list(extra_nodes)
    if not targets:
        return {}
    if not sources:
        return {node: (0.0, 0.0) for node in targets}
    network = Network(net, hold_ohm=hold_ohm)
    rows = numpy.array([network.index[node] for node in targets])
    columns = numpy.array([network.index[node] for node, _, _ in sources])
    coupling = numpy.array([value for _, value, _ in sources])
    ramps = numpy.array([ramp for _, _, ramp in sources], dtype=float)
    if numpy.any(ramps <= 0.0) or not numpy.all(numpy.isfinite(ramps)):
        raise NoiseError(f'net {net.name}: a neighbour without a finite edge')
    modes = network.modes
    slowest = 1.0 / network.rates[0]
    peaks = numpy.zeros((len(rows), len(columns)))
    # modes in 1/sqrt(fF), rates in 1/ps, current C/T in fF/ps
    for first in range(0, len(columns), SOURCE_BLOCK):
        block = slice(first, first + SOURCE_BLOCK)
        waves = mode_waves(network.rates, ramps[block], time_grid(ramps[block], slowest))
        waves *= modes[columns[block]][:, :, None]
        values = numpy.einsum('rm,smt->rst', modes[rows], waves, optimize=True)
        peaks[:, block] = values.max(axis=2) * (coupling[block] / ramps[block])[None, :]
    # Areas: the DC transfer resistance times the charge (ohm fF = 1e-3 ps)
    resistance = numpy.linalg.solve(network.conductance, numpy.eye(len(network.nodes))[:, columns])
    areas = resistance[rows] * coupling[None, :] * 1e-3
    if by_source:
        return targets, peaks
    total = peaks.sum(axis=1)
    width = numpy.where(total > 0.0, areas.sum(axis=1) / numpy.maximum(total, 1e-30), 0.0)
    total = total * (1.0 + TOLERANCE)
    return {node: (float(total[number]), float(width[number])) for number, node in enumerate(targets)}


# ----------------------------------------------------------------------------
# Holding of the drivers
# ----------------------------------------------------------------------------
def driver_pins(extraction, port_cell):
    """Driving cell and pin of every net. An input port is driven by the
    SDC's driving cell."""
    found = {}
    for name, net in extraction.nets.items():
        node, cell = net.driver()
        if node is None:
            continue
        kind = [pin_kind for pin_node, _, _, pin_kind in net.pins if pin_node == node][0]
        if kind == 'P':
            found[name] = (port_cell, 'Y')
        else:
            found[name] = (cell, node.rsplit(':', 1)[1])
    return found


def kit_key():
    """Digest of the kit files and supplies that the chords depend on, and
    of the code that computes them"""
    import noise_limit
    pdk = os.environ.get('PDK_ROOT')
    platform = os.environ.get('PLATFORM_DIR')
    if not pdk or not platform:
        raise NoiseError('PDK_ROOT and PLATFORM_DIR must be set')
    osdi = os.path.join(pdk, 'asap7', 'models', 'osdi', 'bsimcmg.osdi')
    corners = noise_limit.CORNERS
    supplies = {corner: noise_limit.corner_supply(platform, corner) for corner in corners}
    kit_files = [osdi]
    kit_files += [os.path.join(pdk, 'asap7', 'models', 'ngspice', f'7nm_{corner}.pm') for corner in corners]
    kit_files += [os.path.join(pdk, 'asap7', 'netlist', f'asap7sc7p5t_28_{name}.cdl') for name in ('R', 'L', 'SL')]
    return [noise_limit.file_digest(kit_files), supplies], noise_limit.HOLDING_SOURCE


def holding_table(cells, work, cache_folder, jobs, cached_only=False):
    """Chord resistances (kohm) of every driving cell and pin at each held
    level and corner, from the kit's netlists, as the noise check takes
    them (plan, section 10.5.3)"""
    import noise_limit
    pdk = os.environ.get('PDK_ROOT')
    platform = os.environ.get('PLATFORM_DIR')
    if not pdk or not platform:
        raise NoiseError('PDK_ROOT and PLATFORM_DIR must be set')
    os.makedirs(work, exist_ok=True)
    osdi = os.path.join(pdk, 'asap7', 'models', 'osdi', 'bsimcmg.osdi')
    with open(os.path.join(work, '.spiceinit'), 'w') as handle:
        handle.write(f'osdi {osdi}\n')
        handle.write('set num_threads=1\n')
    corners = noise_limit.CORNERS
    key, _ = kit_key()
    supplies = {corner: tuple(value) for corner, value in key[1].items()}
    cache = noise_limit.Cache(cache_folder, key)
    netlists = noise_limit.Netlists(pdk)
    views = {}
    tasks = []
    for cell, pin in sorted(cells):
        if cell not in views:
            try:
                views[cell] = netlists.cell(cell)
            except noise_limit.Failure as error:
                raise NoiseError(f'driver without a transistor view: {error}')
        for level in ('low', 'high'):
            for corner in corners:
                tasks.append((cell, pin, level, corner))

    def worker(task):
        cell, pin, level, corner = task
        stored = cache.get(['holding', noise_limit.HOLDING_SOURCE, list(task)])
        if stored is None and cached_only:
            return None
        if stored is None:
            voltage, temperature = supplies[corner]
            stored = {'value': noise_limit.holding_resistance(
                views[cell], views[cell].pin(pin), level, corner, voltage, temperature, pdk, work)}
            cache.put(['holding', noise_limit.HOLDING_SOURCE, list(task)], stored)
        return stored['value']

    results, failures = noise_limit.run_pool(tasks, worker, jobs)
    if failures:
        raise NoiseError(f'{len(failures)} holding simulations failed, first: {failures[0]}')
    # A pin stands only with all four of its chords.
    complete = {}
    for cell, pin, level, corner in results:
        if all(results.get((cell, pin, other_level, other_corner)) is not None
               for other_level in ('low', 'high') for other_corner in corners):
            complete[(cell, pin, level, corner)] = results[(cell, pin, level, corner)]
    return complete, supplies


# ----------------------------------------------------------------------------
# Every net
# ----------------------------------------------------------------------------
# Neighbour edges are taken down to a geometric grid, which only steepens
# them, so that the capacitors of one node with edges in one step are one
# source.
EDGE_STEP = 1.05


def edge_step(ramp_ps):
    return EDGE_STEP ** math.floor(math.log(ramp_ps) / math.log(EDGE_STEP))


def read_slews(path):
    """Driver cell and fastest edge (ps, 10-90%) of every net by mode, as the
    noise check's net query writes them; None where the mode holds it"""
    slews = {}
    with open(path) as handle:
        header = None
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'record':
                header = fields
                continue
            if fields[0] != 'slew':
                continue
            if header is None or header[:3] != ['record', 'net', 'driver_cell']:
                raise NoiseError(f'{path}: slew rows without their header')
            values = []
            for text in fields[3:5]:
                values.append(None if text in ('none', 'constant') else float(text))
            slews[unescape(fields[1])] = (fields[2], values[0], values[1])
    if not slews:
        raise NoiseError(f'{path}: no slew rows')
    return slews


def net_sources(extraction, net, slews, edges=None):
    """Coupling capacitors of a net whose far net switches in either mode,
    as (own node, fF, full-swing ps), merged by node and edge step"""
    merged = {}
    for own, far, value in net.coupled:
        if value <= 0.0:
            continue
        other = extraction.far_net(far)
        if other not in slews:
            raise NoiseError(f'neighbour {other} of {net.name} has no slew')
        _, func, shift = slews[other]
        fastest = [slew for slew in (func, shift) if slew is not None]
        if not fastest:
            continue
        ramp = min(fastest) / LN9
        if ramp <= 0.0:
            raise NoiseError(f'neighbour {other} of {net.name} has an edge of {ramp} ps')
        if edges is not None:
            ramp = max(ramp, edges(other, ramp).get(far, ramp))
        key = (own, edge_step(ramp))
        merged[key] = merged.get(key, 0.0) + value
    return [(node, value, ramp) for (node, ramp), value in merged.items()]


def read_holding(path):
    """Chords (kohm) by cell, pin, level, corner and swing. The table must
    carry the key of the kit and code that the chords come from."""
    table = {}
    key, source = kit_key()
    stamp = f'# key {noise_limit_digest(key)} {source}'
    with open(path) as handle:
        comments = []
        line = handle.readline()
        while line.startswith('#'):
            comments.append(line.rstrip('\n'))
            line = handle.readline()
        if stamp not in comments:
            raise NoiseError(f'{path} was not made from this kit and code; run make noise-holding')
        header = line.rstrip('\n').split('\t')
        if header != HOLDING_HEADER:
            raise NoiseError(f'{path}: not a holding table')
        for line in handle:
            cell, pin, level, corner, half, full = line.rstrip('\n').split('\t')
            table[(cell, pin, level, corner)] = (float(half), float(full))
    return table


HOLDING_HEADER = ['cell', 'pin', 'level', 'corner', 'half_kohm', 'full_kohm']


def noise_limit_digest(key):
    import hashlib
    import json
    return hashlib.sha256(json.dumps(key, sort_keys=True).encode()).hexdigest()
HELD_HEADER = ['net', 'driver_cell', 'driver_pin', 'hold_kohm', 'hold_source', 'sources', 'receivers',
               'worst_receiver', 'share', 'width_ps', 'driver_share']

# Work shared with the processes of the pool
SHARED = {}


def solve_net(name):
    extraction = SHARED['extraction']
    net = extraction.nets[name]
    driver, _ = net.driver()
    receivers = net.receivers()
    if driver is None or not receivers:
        return None
    cell, pin = SHARED['drivers'][name]
    key = (cell, pin)
    if key in SHARED['chords']:
        half, full = SHARED['chords'][key]
        source = 'chord'
    elif key in SHARED['estimates']:
        half = full = SHARED['estimates'][key]
        source = 'liberty_estimate'
    else:
        raise NoiseError(f'no holding resistance for {cell}/{pin} driving {name}')
    sources = net_sources(extraction, net, SHARED['slews'])
    hold = half
    result = held_noise(net, hold * 1e3, sources, extra_nodes=[driver])
    if result[driver][0] > 0.5 and full > half:
        hold = full
        source += '_full'
        result = held_noise(net, hold * 1e3, sources, extra_nodes=[driver])
    worst = max(receivers, key=lambda receiver: result[receiver[0]][0])
    share, width = result[worst[0]]
    label = worst[0] if worst[2] == 'P' else worst[0] + '=' + (worst[1] or '-')
    return [name, cell, pin, f'{hold:.4f}', source, str(len(sources)), str(len(receivers)), label,
            f'{share:.5f}', f'{width:.2f}', f'{result[driver][0]:.5f}']


def command_held(arguments):
    """Held noise of every net, each at the weakest holding of any level and
    corner, with every neighbour that switches in either mode"""
    import multiprocessing
    extraction = Extraction(arguments.spef)
    slews = read_slews(arguments.nets)
    port_cell = arguments.port_cell
    drivers = driver_pins(extraction, port_cell)
    holding = read_holding(arguments.holding)
    chords = {}
    for (cell, pin, level, corner), (half, full) in holding.items():
        old = chords.get((cell, pin), (0.0, 0.0))
        chords[(cell, pin)] = (max(old[0], half), max(old[1], full))
    # Nets that both modes hold need no figure.
    drivers = {name: value for name, value in drivers.items()
               if name in slews and (slews[name][1] is not None or slews[name][2] is not None)}
    estimates = {}
    missing = {value for value in drivers.values() if value not in chords}
    if missing:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import si_glitch
        liberty = si_glitch.Liberty(arguments.liberty_slow, [])
        for cell, pin in sorted(missing):
            if not cell.startswith(tuple(arguments.estimate_prefix)):
                raise NoiseError(f'driver {cell}/{pin} has no holding chord')
            try:
                estimates[(cell, pin)] = bus_drive_resistance(liberty, si_glitch, cell, pin)
            except si_glitch.Failure as error:
                raise NoiseError(str(error))
    SHARED.update(extraction=extraction, slews=slews, drivers=drivers, chords=chords, estimates=estimates)
    names = sorted(name for name in extraction.nets if name in drivers)
    if arguments.only:
        wanted = set(Path_lines(arguments.only))
        names = [name for name in names if name in wanted]
    context = multiprocessing.get_context('fork')
    rows = []
    with context.Pool(arguments.jobs) as pool:
        for number, row in enumerate(pool.imap(solve_net, names, chunksize=64), 1):
            if row is not None:
                rows.append(row)
            if number % 10000 == 0:
                print(f'rc_noise: {number} of {len(names)} nets', flush=True)
    with open(arguments.out + '.part', 'w') as handle:
        handle.write('\t'.join(HELD_HEADER) + '\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')
    os.replace(arguments.out + '.part', arguments.out)
    over = sum(1 for row in rows if float(row[8]) >= 0.5)
    print(f'rc_noise: {len(rows)} nets solved, {over} at half the supply or more, '
          f'{sum(1 for row in rows if "estimate" in row[4])} held by Liberty estimates')
    return 0


def bus_drive_resistance(liberty, si_glitch, cell, pin):
    """The Liberty estimate of a pin, or of its bus for a bus bit"""
    if '[' not in pin:
        return liberty.drive_resistance(cell, pin)
    base = pin.replace('\\', '').split('[')[0]
    largest = 0.0
    for library, group in liberty.cell_groups(cell, slow_only=True):
        for bus in group.find('bus'):
            if not bus.args or bus.args[0] != base:
                continue
            # The macro models give a flat delay and a transition that
            # grows with the load: a single pole of R takes ln 9 R C.
            for timing in bus.find('timing'):
                for table_name in ('rise_transition', 'fall_transition'):
                    for table in timing.find(table_name):
                        loads = si_glitch.numbers(' '.join(table.attributes['index_1'][0]))
                        values = si_glitch.numbers(' '.join(table.attributes['values'][0]))
                        for index in range(len(loads) - 1):
                            slope = (values[index + 1] - values[index]) * library.time_ps / \
                                ((loads[index + 1] - loads[index]) * library.cap_ff)
                            largest = max(largest, slope / LN9 * math.log(2.0))
    if largest <= 0.0:
        raise si_glitch.Failure(f'{cell}/{pin}: no delay table in the slow Liberty')
    return largest / math.log(2.0)


# ----------------------------------------------------------------------------
# The solution against the simulator
# ----------------------------------------------------------------------------
CHECK_SOURCES = 6
CHECK_LIMIT = 0.01


def check_deck(net, hold_ohm, sources):
    """One copy of the net a source: the source's capacitor to a ramp of
    1 V, every other coupling capacitor to ground"""
    names = {}

    def node(name):
        if name not in names:
            names[name] = f'n{len(names) + 1}'
        return names[name]

    driver, _ = net.driver()
    lines = [f'* held noise of {net.name}', '.option rshunt=1e15']
    saved = []
    slowest = 0.0
    for copy, (own, value, ramp) in enumerate(sources):
        suffix = f'_{copy}'
        lines.append(f'VA{suffix} a{suffix} 0 PWL(0 0 5p 0 {5.0 + ramp:g}p 1)')
        ground = dict(net.ground)
        for node_name, _, coupling in net.coupled:
            ground[node_name] = ground.get(node_name, 0.0) + coupling
        ground[own] = ground.get(own, 0.0) - value
        for index, (first, second, ohm) in enumerate(net.resistors):
            lines.append(f'R{index}{suffix} {node(first)}{suffix} {node(second)}{suffix} {ohm:g}')
        lines.append(f'RH{suffix} {node(driver)}{suffix} 0 {hold_ohm:g}')
        for index, (name, capacitance) in enumerate(ground.items()):
            if capacitance > 0.0:
                lines.append(f'CG{index}{suffix} {node(name)}{suffix} 0 {capacitance:g}f')
        for index, (first, second, capacitance) in enumerate(net.internal):
            lines.append(f'CS{index}{suffix} {node(first)}{suffix} {node(second)}{suffix} {capacitance:g}f')
        lines.append(f'CA{suffix} {node(own)}{suffix} a{suffix} {value:g}f')
        for node_name, _, _ in net.receivers():
            saved.append(f'v({node(node_name)}{suffix})')
        slowest = max(slowest, ramp)
    capacitance = sum(net.ground.values()) + sum(value for _, _, value in net.coupled)
    tau = (hold_ohm + sum(ohm for _, _, ohm in net.resistors)) * capacitance * 1e-3
    stop = 5.0 + slowest + 12.0 * tau
    lines.append('.save ' + ' '.join(saved))
    lines.append(f'.tran 0.05p {stop:g}p 0 {min(0.5, slowest / 20):g}p')
    lines.append('.end')
    return lines, names


def command_check(arguments):
    """The exact solution's peak of each coupling capacitor against the
    simulator on the same network, for the nets with the largest held
    noise and a spread of the others"""
    import subprocess
    import tempfile
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from noise_limit import read_raw
    extraction = Extraction(arguments.spef)
    slews = read_slews(arguments.nets)
    held = {}
    with open(arguments.held) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        for line in handle:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            held[row['net']] = row
    ranked = sorted(held, key=lambda name: -float(held[name]['share']))
    chosen = ranked[:arguments.count] + ranked[arguments.count::max(1, len(ranked) // arguments.count)][:arguments.count]
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    worst = 0.0
    worst_case = ''
    failed = 0
    checked = 0
    for name in chosen:
        net = extraction.nets[name]
        hold_ohm = float(held[name]['hold_kohm']) * 1e3
        sources = net_sources(extraction, net, slews)
        sources = sorted(sources, key=lambda source: -source[1] / source[2])[:CHECK_SOURCES]
        if not sources or not net.receivers():
            continue
        targets, peaks = held_noise(net, hold_ohm, sources, by_source=True)
        peaks = peaks * arguments.scale
        lines, names = check_deck(net, hold_ohm, sources)
        label = f'check_{checked}'
        deck = os.path.join(arguments.work, label + '.cir')
        raw = os.path.join(arguments.work, label + '.raw')
        with open(deck, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        result = subprocess.run(['ngspice', '-b', '-r', raw, deck], cwd=arguments.work, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(raw):
            raise NoiseError(f'{deck}: the simulation failed')
        waves = read_raw(raw)
        for copy in range(len(sources)):
            for row, target in enumerate(targets):
                vector = f'v({names[target]}_{copy})'
                if vector not in waves:
                    raise NoiseError(f'{deck}: {vector} missing')
                simulated = float(numpy.max(waves[vector]))
                solved = float(peaks[row, copy])
                error = (solved - simulated) / max(simulated, 1e-6)
                if abs(error) > worst:
                    worst_case = f'{name} source {copy} at {target}: solved {solved:.5f}, simulated {simulated:.5f}'
                worst = max(worst, abs(error))
                if abs(error) > CHECK_LIMIT and abs(solved - simulated) > 1e-4:
                    failed += 1
                    print(f'rc_noise: {name} source {copy} at {target}: solved {solved:.5f}, simulated {simulated:.5f}')
        checked += 1
    print(f'rc_noise: {checked} nets checked against the simulator, largest difference {worst * 100:.2f}%, '
          f'{failed} over {CHECK_LIMIT * 100:.0f}%; largest at {worst_case}')
    if checked == 0:
        raise NoiseError('no net was checked')
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Data nets
# ----------------------------------------------------------------------------
# A held share at or above half the supply carries a net past its
# switching point: a noise failure whatever its receivers. Below it, the
# receivers of data nets have no immunity curve yet, and the nets above the
# lowest immunity of any characterized receiver are listed as not judged.
HALF_SUPPLY = 0.5


def lowest_immunity(path):
    """Lowest immunity of any characterized receiver, as a share of its
    corner's supply, from the noise check's limits table"""
    lowest = None
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['record', 'cell', 'pin']:
            raise NoiseError(f'{path}: not a noise limit table')
        for line in handle:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            if row['record'] == 'immunity_mv':
                share = float(row['value']) / (float(row['vdd_v']) * 1e3)
                lowest = share if lowest is None else min(lowest, share)
    if lowest is None:
        raise NoiseError(f'{path}: no immunity rows')
    return lowest


def listed_counts(path, prefix):
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields or line.startswith('#') or not fields[0].startswith(prefix):
                continue
            match = re.match(r'\s*(\d+) nets?\b', fields[1] if len(fields) > 1 else '')
            if not match:
                raise NoiseError(f'{path}: {fields[0]} does not begin with its count of nets')
            found[fields[0]] = int(match.group(1))
    return found


def command_judge(arguments):
    """The data class of the noise check from the held table"""
    classified = set()
    with open(arguments.nets) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'victim':
                classified.add(unescape(fields[1]))
    if not classified:
        raise NoiseError(f'{arguments.nets}: no classified victims')
    reference = lowest_immunity(arguments.limits)
    rows = []
    with open(arguments.held) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != HELD_HEADER:
            raise NoiseError(f'{arguments.held}: not a held noise table')
        for line in handle:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            if row['net'] not in classified:
                rows.append(row)
    if not rows:
        raise NoiseError(f'{arguments.held}: no data nets')
    failures = sorted((row for row in rows if float(row['share']) >= HALF_SUPPLY), key=lambda row: -float(row['share']))
    unjudged = [row for row in rows if reference <= float(row['share']) < HALF_SUPPLY]
    estimates = sum(1 for row in rows if 'estimate' in row['hold_source'])
    with open(arguments.report, 'w') as handle:
        handle.write(f'data nets {len(rows)}, held by Liberty estimates {estimates}\n')
        handle.write(f'at half the supply or more (noise failures): {len(failures)}\n')
        handle.write(f'from {reference:.4f} of the supply (lowest characterized immunity) to half: {len(unjudged)}\n')
        handle.write('\t'.join(HELD_HEADER) + '\n')
        for row in failures + sorted(unjudged, key=lambda row: -float(row['share'])):
            handle.write('\t'.join(row[name] for name in HELD_HEADER) + '\n')
    listed = listed_counts(arguments.pending, 'crosstalk-glitch-data')
    failed = 0
    for key, count in (('crosstalk-glitch-data', len(failures)), ('crosstalk-glitch-data-unjudged', len(unjudged))):
        if count and key in listed and count <= listed[key]:
            print(f'OPEN rc_noise: {count} data nets, listed as {key}')
        elif count:
            print(f'FAIL rc_noise: {count} data nets, {listed.get(key, 0)} listed as {key}')
            failed += 1
        elif key in listed:
            print(f'FAIL rc_noise: {key} is listed, but no data net is in it')
            failed += 1
    print(f'rc_noise: {len(rows)} data nets, {len(failures)} at half the supply or more, {len(unjudged)} between '
          f'{reference:.3f} and half, report {arguments.report}')
    return 1 if failed else 0


def Path_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def command_holding(arguments):
    """Chords of every driving cell of the extraction"""
    extraction = Extraction(arguments.spef)
    drivers = driver_pins(extraction, arguments.port_cell)
    cells = {value for value in drivers.values() if not value[0].startswith(tuple(arguments.estimate_prefix))}
    table, _ = holding_table(cells, arguments.work, arguments.cache, arguments.jobs, arguments.cached_only)
    key, source = kit_key()
    with open(arguments.out + '.part', 'w') as handle:
        handle.write('# Holding chords of the driving cells, generated by scripts/rc_noise.py holding\n')
        handle.write('# from the kit\'s cell netlists and model cards (make noise-holding); do not edit\n')
        handle.write(f'# key {noise_limit_digest(key)} {source}\n')
        handle.write('\t'.join(HOLDING_HEADER) + '\n')
        for (cell, pin, level, corner), value in sorted(table.items()):
            handle.write(f'{cell}\t{pin}\t{level}\t{corner}\t{value["half_kohm"]:.5f}\t{value["full_kohm"]:.5f}\n')
    os.replace(arguments.out + '.part', arguments.out)
    pins = {(cell, pin) for cell, pin, _, _ in table}
    print(f'rc_noise: {len(table)} holding chords of {len(pins)} of {len(cells)} driving pins')
    return 0


def main():
    import argparse
    parser = argparse.ArgumentParser(description='Held noise of coupled nets by linear RC solution')
    commands = parser.add_subparsers(dest='command', required=True)
    judge = commands.add_parser('judge')
    judge.add_argument('--held', required=True)
    judge.add_argument('--nets', required=True, help="the noise check's net query, for the classified nets")
    judge.add_argument('--limits', required=True, help="the noise check's limits table")
    judge.add_argument('--pending', required=True)
    judge.add_argument('--report', required=True)
    check = commands.add_parser('check')
    check.add_argument('--spef', required=True)
    check.add_argument('--nets', required=True)
    check.add_argument('--held', required=True)
    check.add_argument('--work', required=True)
    check.add_argument('--count', type=int, default=10)
    check.add_argument('--scale', type=float, default=1.0, help='a test of the check: solved peaks scaled')
    for name in ('holding', 'held'):
        command = commands.add_parser(name)
        command.add_argument('--spef', required=True, help='extraction with every coupling capacitor')
        command.add_argument('--out', required=True)
        command.add_argument('--jobs', type=int, default=8)
        command.add_argument('--port-cell', default='BUFx2_ASAP7_75t_R', help="the SDC's driving cell")
        command.add_argument('--estimate-prefix', action='append', default=[],
                             help='cells without a transistor view, held by a Liberty estimate')
        if name == 'holding':
            command.add_argument('--work', required=True)
            command.add_argument('--cache', default='')
            command.add_argument('--cached-only', action='store_true', help='only the chords already in the cache')
        else:
            command.add_argument('--nets', required=True, help="the noise check's net query")
            command.add_argument('--holding', required=True)
            command.add_argument('--liberty-slow', nargs='*', default=[])
            command.add_argument('--only', default='', help='a file of net names')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'holding':
            return command_holding(arguments)
        if arguments.command == 'check':
            return command_check(arguments)
        if arguments.command == 'judge':
            return command_judge(arguments)
        return command_held(arguments)
    except NoiseError as error:
        print(f'FAIL rc_noise: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
