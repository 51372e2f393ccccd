#!/usr/bin/env python3
# ============================================================================
# noise_limit.py : receiver noise margins and tie holding from SPICE
# ============================================================================
import argparse
import concurrent.futures
import itertools
import os
import re
import struct
import subprocess
import sys

CORNERS = ('TT', 'FF', 'SS')
SUPPLY_PINS = ('VDD', 'VSS')

# Stimulus timing, in ns. The other inputs start at 0, take their first
# setting together, then their last one at a time.
EDGE = 0.01
SUPPLY_RAMP = 0.2
FIRST_SETTING = 0.5
FIRST_CHANGE = 1.0
CHANGE_STEP = 0.5
SETTLE = 1.0
RAMP = 20.0
STEP_MAX = 0.02

# Input levels are resampled on this grid, in V, and a gain is taken over
# two grid steps on either side.
GRID = 0.0005
SPAN = 2


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def corner_supply(platform, corner):
    """Supply and temperature of a corner, from the kit's Liberty header."""
    path = os.path.join(platform, 'lib', 'NLDM', f'asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib')
    voltage = temperature = None
    with open(path) as handle:
        for line in itertools.islice(handle, 400):
            match = re.match(r'\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)', line)
            if match and match.group(1) == 'voltage':
                voltage = float(match.group(2))
            elif match:
                temperature = float(match.group(2))
    if voltage is None or temperature is None:
        raise Failure(f'{path}: no nom_voltage or nom_temperature')
    return voltage, temperature


def flavour(cell):
    match = re.search(r'_ASAP7_75t_(R|L|SL)$', cell)
    if not match:
        raise Failure(f'{cell}: not a standard cell of the kit')
    return match.group(1)


class Netlists:
    """Subcircuits of the kit's schematic cell netlists, read on demand."""

    def __init__(self, pdk):
        self.pdk = pdk
        self.blocks = {}

    def library(self, name):
        if name not in self.blocks:
            path = os.path.join(self.pdk, 'asap7', 'netlist', f'asap7sc7p5t_28_{name}.cdl')
            lines = []
            with open(path) as handle:
                for line in handle:
                    line = line.rstrip('\n')
                    if line.startswith('+') and lines:
                        lines[-1] += ' ' + line[1:]
                    else:
                        lines.append(line)
            blocks = {}
            current = None
            for line in lines:
                words = line.split()
                if words and words[0].lower() == '.subckt':
                    current = words[1]
                    blocks[current] = [line]
                elif current:
                    blocks[current].append(line)
                    if words and words[0].lower() == '.ends':
                        current = None
            self.blocks[name] = blocks
        return self.blocks[name]

    def cell(self, name):
        blocks = self.library(flavour(name))
        if name not in blocks:
            raise Failure(f'{name}: no subcircuit in the kit netlist')
        return Cell(name, blocks[name])


class Cell:
    """A cell's devices for the simulator, its pins by direction, and the
    internal nets that drive a gate. OSDI instances must start with N, and
    BSIM-CMG takes the fin count, not a width."""

    def __init__(self, name, block):
        self.name = name
        self.ports = block[0].split()[2:]
        self.text = []
        gates = set()
        channels = set()
        for line in block:
            words = line.split()
            if words and words[0][0] in 'Mm':
                if len(words) < 6:
                    raise Failure(f'{name}: cannot read device line {line!r}')
                gates.add(words[2])
                channels.update((words[1], words[3]))
                line = 'N' + re.sub(r'\s[Ww]=\S+', '', line)
            self.text.append(line)

        # A pin on a drain or source is an output, one on gates only an input.
        self.inputs = []
        self.outputs = []
        for port in self.ports:
            if port.upper() in SUPPLY_PINS:
                continue
            if port in channels:
                self.outputs.append(port)
            elif port in gates:
                self.inputs.append(port)
            else:
                raise Failure(f'{name}: pin {port} reaches no device')
        self.observed = sorted(node for node in gates if node not in self.ports)

    def pin(self, name):
        """The netlist's spelling of a Liberty pin name (RESETn for RESETN)."""
        for port in self.ports:
            if port.upper() == name.upper():
                return port
        raise Failure(f'{self.name}: no pin {name} in the netlist')


def deck_header(title, corner, voltage, temperature, pdk, cell):
    return [
        f'* {title}',
        f'.include {os.path.join(pdk, "asap7", "models", "ngspice", f"7nm_{corner}.pm")}',
        *cell.text,
        f'.temp {temperature:g}',
        '* The default charge tolerance and trapezoidal steps let the step',
        '* collapse as a stack or a latch switched.',
        INTEGRATION[0],
        '* Runs start from zero with the supply ramped, because the operating',
        '* point of some buffers came out with the supply at megaamperes.',
        f'VDD vdd 0 PWL(0 0 {SUPPLY_RAMP:g}n {voltage:g})',
    ]


def from_zero(level):
    """PWL points that bring a source up with the supply."""
    return f'0 0 {SUPPLY_RAMP:g}n {level:g}'


# ----------------------------------------------------------------------------
# Raw output
# ----------------------------------------------------------------------------
def read_raw(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    marker = data.find(b'Binary:\n')
    if marker < 0:
        raise Failure(f'{path}: not a binary raw file')
    header = data[:marker].decode()
    count = int(re.search(r'No\. Variables:\s*(\d+)', header).group(1))
    points = int(re.search(r'No\. Points:\s*(\d+)', header).group(1))
    if 'complex' in re.search(r'Flags:\s*(.*)', header).group(1):
        raise Failure(f'{path}: complex data')
    names = []
    listing = header.split('Variables:', 2)[-1].strip().splitlines()
    for line in listing[:count]:
        names.append(line.split()[1].lower())
    values = struct.unpack_from(f'<{count * points}d', data, marker + len(b'Binary:\n'))
    return {name: values[index::count] for index, name in enumerate(names)}


# A run whose step collapses is tried once more with trapezoidal steps.
INTEGRATION = ('.option chgtol=1e-20 method=gear', '.option chgtol=1e-20 method=trap')


class Stalled(Failure):
    """The simulator stopped with too small a step at the time given."""

    def __init__(self, message, time):
        super().__init__(message)
        self.time = time


def simulate(work, name, lines):
    stall = None
    for attempt, option in enumerate(INTEGRATION):
        lines = [option if line in INTEGRATION else line for line in lines]
        label = name if attempt == 0 else f'{name}_retry{attempt}'
        try:
            return run_deck(work, label, lines)
        except Stalled as error:
            stall = error
    raise stall


def run_deck(work, label, lines):
    deck = os.path.join(work, f'{label}.cir')
    raw = os.path.join(work, f'{label}.raw')
    with open(deck, 'w') as handle:
        handle.write('\n'.join(lines) + '\n.end\n')
    if os.path.exists(raw):
        os.remove(raw)
    environment = dict(os.environ, OMP_NUM_THREADS='1')
    result = subprocess.run(['ngspice', '-b', '-r', raw, deck], cwd=work, env=environment,
                            capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(work, f'{label}.log'), 'w') as handle:
        handle.write(log)
    if result.returncode != 0 or re.search(r'^Error|simulation\(s\) aborted|Timestep too small', log, re.M):
        if os.path.exists(raw):
            os.remove(raw)
        stalled = re.search(r'Timestep too small; time = ([-0-9.eE+]+)', log)
        if stalled:
            raise Stalled(f'{deck}: the step collapsed, see {label}.log', float(stalled.group(1)))
        raise Failure(f'{deck}: the simulator failed, see {label}.log')
    waves = read_raw(raw)
    os.remove(raw)
    return waves


# ----------------------------------------------------------------------------
# Input noise margin
# ----------------------------------------------------------------------------
def margin_cases(cell, pin):
    """Every state that two settings of the other inputs can leave, with the
    inputs changed one at a time in either order."""
    others = [port for port in cell.inputs if port != pin]
    settings = list(itertools.product((0, 1), repeat=len(others)))
    cases = []
    for first in settings:
        for last in settings:
            changed = [index for index in range(len(others)) if first[index] != last[index]]
            orders = [others, others[::-1]] if len(changed) > 1 else [others]
            for order in orders:
                cases.append((first, last, order))
    return others, cases


def margin_deck(cell, pin, level, corner, voltage, temperature, pdk, case, stop=None):
    """One state, then a slow ramp of the pin from its held rail to the
    other. A stop before the ramp's end cuts the run short."""
    others, _ = margin_cases(cell, pin)
    first, last, order = case
    held = 0.0 if level == 'low' else voltage
    ramp_start = FIRST_CHANGE + CHANGE_STEP * len(others) + SETTLE
    ramp_end = ramp_start + RAMP
    stop = ramp_end if stop is None else stop
    lines = deck_header(f'noise margin {cell.name} {pin} held {level} at {corner}',
                        corner, voltage, temperature, pdk, cell)
    lines.append(f'VX x 0 PWL({from_zero(held)} {ramp_start:g}n {held:g} {ramp_end:g}n {voltage - held:g})')
    nodes = []
    for port in cell.ports:
        if port.upper() == 'VDD':
            nodes.append('vdd')
        elif port.upper() == 'VSS':
            nodes.append('0')
        elif port == pin:
            nodes.append('x')
        else:
            nodes.append(port.lower())
    lines.append(f'X1 {" ".join(nodes)} {cell.name}')
    for index, port in enumerate(others):
        start = voltage * first[index]
        end = voltage * last[index]
        change = FIRST_CHANGE + CHANGE_STEP * order.index(port)
        lines.append(f'V{port.lower()} {port.lower()} 0 PWL(0 0 {FIRST_SETTING:g}n 0 '
                     f'{FIRST_SETTING + EDGE:g}n {start:g} {change:g}n {start:g} '
                     f'{change + EDGE:g}n {end:g})')
    vectors = [f'v({port.lower()})' for port in cell.outputs]
    vectors += [f'v(x1.{node.lower()})' for node in cell.observed]
    lines.append('.save v(x) ' + ' '.join(vectors))
    lines.append(f'.tran {STEP_MAX / 4:g}n {stop:g}n 0 {STEP_MAX:g}n uic')
    return lines, vectors, ramp_start


def unity_gain_level(input_wave, output_wave, level, voltage):
    """The input level nearest the held rail at which the node's gain first
    reaches 1 in magnitude, or None."""
    if level == 'low':
        points = sorted(zip(input_wave, output_wave))
    else:
        points = sorted(((voltage - value, output) for value, output in zip(input_wave, output_wave)))
    # The grid ends where the data end, which is short of the far rail on
    # a run that was cut short.
    steps = int(min(voltage, points[-1][0]) / GRID)
    grid = []
    index = 0
    for step in range(steps + 1):
        target = step * GRID
        while index < len(points) - 2 and points[index + 1][0] < target:
            index += 1
        (x0, y0), (x1, y1) = points[index], points[index + 1]
        grid.append(y0 if x1 == x0 else y0 + (y1 - y0) * (target - x0) / (x1 - x0))
    for step in range(SPAN, steps - SPAN + 1):
        gain = (grid[step + SPAN] - grid[step - SPAN]) / (2 * SPAN * GRID)
        if abs(gain) >= 1.0:
            distance = step * GRID
            return distance if level == 'low' else voltage - distance
    return None


def case_margin(cell, pin, level, corner, voltage, temperature, pdk, work, number):
    """The smallest margin over the observed nodes in one state, or None
    where no node reaches unity gain in that state."""
    others, cases = margin_cases(cell, pin)
    name = f'margin_{cell.name}_{pin}_{level}_{corner}_{number}'
    lines, vectors, ramp_start = margin_deck(cell, pin, level, corner, voltage, temperature, pdk,
                                             cases[number])

    # Where the step collapses on the ramp, which happens as the cell
    # switches, the run is repeated up to just before that time. Only the
    # part of the ramp before the first unity gain is needed, and a state
    # that does not reach it in that part fails.
    shortened = False
    try:
        waves = simulate(work, name, lines)
    except Stalled as stall:
        cut = stall.time * 1e9 - 0.05
        if cut < ramp_start + 1.0:
            raise
        lines, vectors, ramp_start = margin_deck(cell, pin, level, corner, voltage, temperature,
                                                 pdk, cases[number], stop=cut)
        waves = simulate(work, name, lines)
        shortened = True
    time = waves['time']
    window = [index for index, value in enumerate(time) if value >= ramp_start * 1e-9]
    if len(window) < 100:
        raise Failure(f'{name}: only {len(window)} points on the ramp')
    input_wave = [waves['v(x)'][index] for index in window]
    worst = None
    for vector in vectors:
        if vector not in waves:
            raise Failure(f'{name}: {vector} is missing from the results')
        output_wave = [waves[vector][index] for index in window]
        threshold = unity_gain_level(input_wave, output_wave, level, voltage)
        if threshold is None:
            continue
        margin = threshold if level == 'low' else voltage - threshold
        if worst is None or margin < worst['margin_mv'] / 1000:
            first, last, order = cases[number]
            state = ' '.join(f'{port}={a}>{b}' for port, a, b in zip(others, first, last))
            if sum(a != b for a, b in zip(first, last)) > 1:
                state += ' in the order ' + ', '.join(order)
            worst = {'threshold_v': threshold, 'margin_mv': 1000 * margin,
                     'state': state or '-', 'node': vector, 'shortened': shortened}
    if worst is None and shortened:
        raise Failure(f'{name}: no unity gain before the step collapsed')
    return worst


# ----------------------------------------------------------------------------
# Holding resistance
# ----------------------------------------------------------------------------
def holding_resistance(cell, pin, level, corner, voltage, temperature, pdk, work):
    """The chord resistance of the output stage that holds the pin at its
    level, with the pin pulled towards mid-supply. With one input the cell
    is tried with it at 0 and at 1, and the instance that holds the level
    without a pull is the one kept."""
    if len(cell.inputs) > 1 or pin not in cell.outputs:
        raise Failure(f'{cell.name}/{pin}: holding is measured for ties and one-input cells only')
    held = 0.0 if level == 'low' else voltage
    middle = voltage / 2
    stop = SETTLE + RAMP
    name = f'holding_{cell.name}_{pin}_{level}_{corner}'
    lines = deck_header(f'holding {cell.name} {pin} at {level}, {corner}',
                        corner, voltage, temperature, pdk, cell)
    settings = [None] if not cell.inputs else [0, 1]
    saved = []
    for number, setting in enumerate(settings):
        nodes = []
        for port in cell.ports:
            if port.upper() == 'VDD':
                nodes.append('vdd')
            elif port.upper() == 'VSS':
                nodes.append('0')
            elif port == pin:
                nodes.append(f'h{number}')
            elif port in cell.inputs:
                nodes.append(f'i{number}')
            else:
                nodes.append(f'o{number}_{port.lower()}')
        lines.append(f'X{number} {" ".join(nodes)} {cell.name}')
        if setting is not None:
            lines.append(f'VI{number} i{number} 0 PWL({from_zero(voltage * setting)})')
        lines.append(f'VH{number} h{number} 0 PWL({from_zero(held)} {SETTLE:g}n {held:g} {stop:g}n {middle:g})')
        saved.append(f'i(vh{number})')
    lines.append('.save v(h0) ' + ' '.join(saved))
    lines.append(f'.tran {STEP_MAX / 4:g}n {stop:g}n 0 {STEP_MAX:g}n uic')
    waves = simulate(work, name, lines)
    time = waves['time']
    start = min(range(len(time)), key=lambda index: abs(time[index] - SETTLE * 1e-9))
    best = None
    for number in range(len(settings)):
        current = waves[f'i(vh{number})']
        if best is None or abs(current[start]) < abs(waves[f'i(vh{best})'][start]):
            best = number
    current = waves[f'i(vh{best})']
    pulled = waves['v(h0)']
    resistance = 0.0
    for index, value in enumerate(time):
        if value < SETTLE * 1e-9:
            continue
        displacement = abs(pulled[index] - held)
        if displacement < 0.05 * voltage:
            continue
        if abs(current[index]) <= 0:
            raise Failure(f'{name}: no current at {displacement:.3f} V')
        resistance = max(resistance, displacement / abs(current[index]))
    if resistance == 0.0:
        raise Failure(f'{name}: the pull did not reach the output')
    return {'resistance_kohm': resistance / 1000.0, 'pull_v': middle}


# ----------------------------------------------------------------------------
# Work list
# ----------------------------------------------------------------------------
def screen_needs(path):
    """Receiver pins and held levels, and the holding drivers that have one
    input or none, from the screen input."""
    receivers = set()
    drivers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'victim':
                continue
            level = fields[4]
            if not fields[5].startswith('port:'):
                drivers.add((fields[6], fields[7], level))
            for receiver in fields[8].split(','):
                pin_path, cell = receiver.rsplit('=', 1)
                receivers.add((cell, pin_path.rsplit('/', 1)[1], level))
    return sorted(receivers), sorted(drivers)


def main():
    parser = argparse.ArgumentParser(description='Noise margins of receivers and holding of tie cells')
    parser.add_argument('--nets', required=True, help='screen input written by si_nets.tcl')
    parser.add_argument('--work', required=True, help='folder for the decks and results')
    parser.add_argument('--out', required=True, help='TSV written')
    parser.add_argument('--jobs', type=int, default=4)
    arguments = parser.parse_args()
    try:
        return characterize(arguments)
    except Failure as error:
        print(f'FAIL noise_limit: {error}')
        return 1


def characterize(arguments):
    pdk = os.environ.get('PDK_ROOT')
    platform = os.environ.get('PLATFORM_DIR')
    if not pdk or not platform:
        print('FAIL noise_limit: PDK_ROOT and PLATFORM_DIR must be set')
        return 1
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    osdi = os.path.join(pdk, 'asap7', 'models', 'osdi', 'bsimcmg.osdi')
    with open(os.path.join(arguments.work, '.spiceinit'), 'w') as handle:
        handle.write(f'osdi {osdi}\n')
        handle.write('set num_threads=1\n')

    supplies = {corner: corner_supply(platform, corner) for corner in CORNERS}
    receivers, drivers = screen_needs(arguments.nets)
    netlists = Netlists(pdk)

    # Macros have no transistor view in the kit.
    jobs = []
    skipped = []
    for cell, pin, level in receivers:
        try:
            flavour(cell)
        except Failure:
            skipped.append((cell, pin, level))
            continue
        for corner in CORNERS:
            jobs.append(('margin', cell, pin, level, corner))
    for cell, pin, level in drivers:
        try:
            circuit = netlists.cell(cell)
        except Failure:
            continue
        if len(circuit.inputs) <= 1:
            jobs.append(('holding', cell, pin, level, 'SS'))

    cells = {}
    for job in jobs:
        if job[1] not in cells:
            cells[job[1]] = netlists.cell(job[1])

    # One simulation a state, so that no instance's events slow the others
    tasks = []
    for job in jobs:
        kind, cell, pin, level, corner = job
        if kind == 'margin':
            _, cases = margin_cases(cells[cell], cells[cell].pin(pin))
            tasks.extend((job, number) for number in range(len(cases)))
        else:
            tasks.append((job, None))

    def run(task):
        (kind, cell, pin, level, corner), number = task
        voltage, temperature = supplies[corner]
        pin = cells[cell].pin(pin)
        if kind == 'margin':
            return task, case_margin(cells[cell], pin, level, corner, voltage, temperature, pdk,
                                     arguments.work, number)
        return task, holding_resistance(cells[cell], pin, level, corner, voltage, temperature,
                                        pdk, arguments.work)

    found = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run, task): task for task in tasks}
        for future in concurrent.futures.as_completed(futures):
            job, number = futures[future]
            entry = found.setdefault(job, {'states': 0, 'failed': 0, 'shortened': 0, 'result': None})
            try:
                _, result = future.result()
            except Failure as error:
                failures.append(str(error))
                entry['failed'] += 1
                continue
            entry['states'] += 1
            if result is None:
                continue
            entry['shortened'] += int(result.get('shortened', False))
            if job[0] == 'holding' or entry['result'] is None or \
                    result['margin_mv'] < entry['result']['margin_mv']:
                entry['result'] = result

    # A pin gets a result only where every state ran.
    results = []
    for job in jobs:
        entry = found.get(job)
        label = f'{job[1]}/{job[2]} {job[3]} at {job[4]}'
        if entry is None or entry['failed'] or entry['result'] is None:
            failures.append(f'{label}: no result, {entry["failed"] if entry else "all"} states failed')
            continue
        results.append((job, dict(entry['result'], cases=entry['states'], shortened=entry['shortened'])))

    with open(arguments.out, 'w') as handle:
        handle.write('record\tcell\tpin\tlevel\tcorner\tvdd_v\tvalue\tdetail\n')
        for (kind, cell, pin, level, corner), result in sorted(results):
            voltage = supplies[corner][0]
            if kind == 'margin':
                detail = (f'input {result["threshold_v"]:.4f} V at {result["node"]}, '
                          f'{result["cases"]} states ({result["shortened"]} cut short), '
                          f'worst {result["state"]}')
                handle.write(f'margin_mv\t{cell}\t{pin}\t{level}\t{corner}\t{voltage:g}\t'
                             f'{result["margin_mv"]:.1f}\t{detail}\n')
            else:
                handle.write(f'holding_kohm\t{cell}\t{pin}\t{level}\t{corner}\t{voltage:g}\t'
                             f'{result["resistance_kohm"]:.4f}\tchord to {result["pull_v"]:.3f} V\n')
        for cell, pin, level in skipped:
            handle.write(f'no_view\t{cell}\t{pin}\t{level}\t-\t-\t-\tno transistor view in the kit\n')

    for failure in failures:
        print(f'FAIL noise_limit: {failure}')
    print(f'noise_limit: {len(results)} results, {len(failures)} failures, '
          f'{len(skipped)} receivers without a transistor view, written to {arguments.out}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
