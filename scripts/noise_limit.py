#!/usr/bin/env python3
# ============================================================================
# noise_limit.py : receiver noise margins, immunity and holding from SPICE
# ============================================================================
import argparse
import concurrent.futures
import hashlib
import inspect
import itertools
import json
import os
import re
import struct
import subprocess
import sys

CORNERS = ('FF', 'SS')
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
            worst = {'threshold_v': threshold, 'margin_mv': 1000 * margin, 'case': number,
                     'state': state or '-', 'node': vector, 'shortened': shortened}
    if worst is None and shortened:
        raise Failure(f'{name}: no unity gain before the step collapsed')
    return worst


# ----------------------------------------------------------------------------
# Holding resistance
# ----------------------------------------------------------------------------
# Chord resistances are read up to these fractions of the supply.
HALF_SWING = 0.5
FULL_SWING = 0.98
LEAKAGE_A = 2e-6


def input_settings(cell):
    """Every setting of the cell's inputs, as (input, value) pairs."""
    return [list(zip(cell.inputs, values))
            for values in itertools.product((0, 1), repeat=len(cell.inputs))]


def holding_resistance(cell, pin, level, corner, voltage, temperature, pdk, work):
    """Chord resistance of the stage that holds the output at its level,
    with the output pulled slowly to the other rail. Every input setting is
    tried, and the weakest of those that hold the level without a pull is
    kept. A clock input takes its setting last, so that a clock gate's
    latch holds the enable that was set before."""
    if pin not in cell.outputs:
        raise Failure(f'{cell.name}/{pin}: not an output')
    held = 0.0 if level == 'low' else voltage
    other = voltage - held
    stop = SETTLE + RAMP
    name = f'holding_{cell.name}_{pin}_{level}_{corner}'
    lines = deck_header(f'holding {cell.name} {pin} at {level}, {corner}',
                        corner, voltage, temperature, pdk, cell)
    settings = input_settings(cell)
    saved = []
    for number, setting in enumerate(settings):
        values = dict(setting)
        nodes = []
        for port in cell.ports:
            if port.upper() == 'VDD':
                nodes.append('vdd')
            elif port.upper() == 'VSS':
                nodes.append('0')
            elif port == pin:
                nodes.append(f'h{number}')
            elif port in values:
                nodes.append(f'i{number}_{port.lower()}')
            else:
                nodes.append(f'o{number}_{port.lower()}')
        lines.append(f'X{number} {" ".join(nodes)} {cell.name}')
        for port, value in setting:
            change = 0.6 if port.upper() == 'CLK' else 0.3
            lines.append(f'VI{number}_{port.lower()} i{number}_{port.lower()} 0 '
                         f'PWL(0 0 {change:g}n 0 {change + EDGE:g}n {voltage * value:g})')
        lines.append(f'VH{number} h{number} 0 PWL({from_zero(held)} {SETTLE:g}n {held:g} {stop:g}n {other:g})')
        saved.append(f'i(vh{number})')
    lines.append('.save v(h0) ' + ' '.join(saved))
    lines.append(f'.tran {STEP_MAX / 4:g}n {stop:g}n 0 {STEP_MAX:g}n uic')
    waves = simulate(work, name, lines)
    time = waves['time']
    pulled = waves['v(h0)']
    start = min(range(len(time)), key=lambda index: abs(time[index] - SETTLE * 1e-9))
    result = None
    for number, setting in enumerate(settings):
        current = waves[f'i(vh{number})']
        if abs(current[start]) > LEAKAGE_A:
            continue
        half = full = 0.0
        for index in range(start, len(time)):
            displacement = abs(pulled[index] - held)
            if displacement < 0.05 * voltage or displacement > FULL_SWING * voltage:
                continue
            if abs(current[index]) <= 0:
                raise Failure(f'{name}: no current at {displacement:.3f} V')
            chord = displacement / abs(current[index])
            full = max(full, chord)
            if displacement <= HALF_SWING * voltage:
                half = max(half, chord)
        if half == 0.0:
            raise Failure(f'{name}: the pull did not reach the output')
        state = ' '.join(f'{port}={value}' for port, value in setting) or '-'
        if result is None or full > result['full_kohm'] * 1000:
            result = {'half_kohm': half / 1000, 'full_kohm': full / 1000, 'state': state}
        else:
            result['half_kohm'] = max(result['half_kohm'], half / 1000)
    if result is None:
        raise Failure(f'{name}: no input setting holds the output {level}')
    return result


# ----------------------------------------------------------------------------
# Noise immunity
# ----------------------------------------------------------------------------
# Glitches are trapezoids of these equivalent widths (area over peak) that
# rise in EDGE_PS and fall in half their width. A net's glitch falls no
# faster than that. The immunity at a width is the largest peak below
# which no node that drives a gate, nor an output, moves by more than the
# peak does from one step of the peak to the next (unity gain, as the DC
# margin takes it), and no node ends in another state.
WIDTHS_PS = (5, 10, 20, 40, 80, 160)
EDGE_PS = 2.0
PEAKS = 12
AFTER_NS = 0.5


def immunity_deck(cell, pin, level, corner, voltage, temperature, pdk, case, width_ps, peaks):
    """One instance per peak, each with its own glitch on the pin, after
    the state that gives the pin's smallest DC margin."""
    others, _ = margin_cases(cell, pin)
    first, last, order = case
    held = 0.0 if level == 'low' else voltage
    sign = 1.0 if level == 'low' else -1.0
    start = FIRST_CHANGE + CHANGE_STEP * len(others) + SETTLE
    rise = min(EDGE_PS, width_ps / 4) * 1e-3
    fall = width_ps / 2 * 1e-3
    top = width_ps * 1e-3 - (rise + fall) / 2
    stop = start + width_ps * 1e-3 + AFTER_NS
    lines = deck_header(f'noise immunity {cell.name} {pin} held {level} at {corner}, {width_ps:g} ps',
                        corner, voltage, temperature, pdk, cell)
    vectors = []
    for number, peak in enumerate(peaks):
        value = held + sign * peak
        lines.append(f'VX{number} x{number} 0 PWL({from_zero(held)} {start:g}n {held:g} '
                     f'{start + rise:g}n {value:g} {start + rise + top:g}n {value:g} '
                     f'{start + rise + top + fall:g}n {held:g})')
        nodes = []
        for port in cell.ports:
            if port.upper() == 'VDD':
                nodes.append('vdd')
            elif port.upper() == 'VSS':
                nodes.append('0')
            elif port == pin:
                nodes.append(f'x{number}')
            elif port in cell.outputs:
                nodes.append(f'o{number}_{port.lower()}')
            else:
                nodes.append(port.lower())
        lines.append(f'X{number} {" ".join(nodes)} {cell.name}')
        vectors.append([f'v(o{number}_{port.lower()})' for port in cell.outputs] +
                       [f'v(x{number}.{node.lower()})' for node in cell.observed])
    for index, port in enumerate(others):
        begin = voltage * first[index]
        end = voltage * last[index]
        change = FIRST_CHANGE + CHANGE_STEP * order.index(port)
        lines.append(f'V{port.lower()} {port.lower()} 0 PWL(0 0 {FIRST_SETTING:g}n 0 '
                     f'{FIRST_SETTING + EDGE:g}n {begin:g} {change:g}n {begin:g} '
                     f'{change + EDGE:g}n {end:g})')
    lines.append('.save ' + ' '.join(vector for group in vectors for vector in group))

    # The step is left to the simulator, which breaks at every corner of the
    # glitches and follows their edges within its error bound.
    lines.append(f'.tran {STEP_MAX / 4:g}n {stop:g}n 0 {STEP_MAX:g}n uic')
    return lines, vectors, start


def excursions(waves, group, start, voltage):
    """Each node's largest move towards the other rail after start, in V,
    and whether every node ends where it began."""
    time = waves['time']
    before = max(index for index, value in enumerate(time) if value <= start)
    moves = []
    kept = True
    for vector in group:
        if vector not in waves:
            raise Failure(f'{vector} is missing from the results')
        wave = waves[vector]
        initial = wave[before]
        after = wave[before:]
        moves.append(max(initial - value for value in after) if initial > voltage / 2 else
                     max(value - initial for value in after))
        kept = kept and abs(after[-1] - initial) < voltage / 4
    return moves, kept


def glitch_trials(cell, pin, level, corner, voltage, temperature, pdk, work, case, width_ps, peaks, label):
    lines, vectors, start = immunity_deck(cell, pin, level, corner, voltage, temperature, pdk, case,
                                          width_ps, peaks)
    waves = simulate(work, label, lines)
    return [excursions(waves, group, start * 1e-9, voltage) for group in vectors]


def first_failure(peaks, trials, previous):
    """Index of the first peak that changes a state or whose step from the
    one before moves a node by as much as the peak moved."""
    last_peak, last_moves = previous
    for index, (peak, (moves, kept)) in enumerate(zip(peaks, trials)):
        if not kept:
            return index
        step = peak - last_peak
        if any(move - before >= step for move, before in zip(moves, last_moves)):
            return index
        last_peak, last_moves = peak, moves
    return None


def immunity_peak(cell, pin, level, corner, voltage, temperature, pdk, work, case, margin_v, width_ps):
    """The immunity at one width, in V, on a coarse grid from half the DC
    margin to the supply and then a fine one. A step's gain is the mean of
    the node's gain over the step, which can pass 1 inside the step before,
    so the fine grid spans both, and the answer is taken one fine step
    below the first failing one's start."""
    name = f'immunity_{cell.name}_{pin}_{level}_{corner}_{width_ps:g}'
    low = 0.5 * margin_v
    coarse = [low + (voltage - low) * index / PEAKS for index in range(PEAKS + 1)]
    trials = glitch_trials(cell, pin, level, corner, voltage, temperature, pdk, work, case, width_ps,
                           coarse, name + '_coarse')
    failing = first_failure(coarse, trials, (0.0, [0.0] * len(trials[0][0])))
    if failing is None:
        return {'peak_v': voltage, 'limited': 'supply'}
    zero = (0.0, [0.0] * len(trials[0][0]))
    below = (coarse[failing - 2], trials[failing - 2][0]) if failing >= 2 else zero
    count = 2 * PEAKS
    fine = [below[0] + (coarse[failing] - below[0]) * (index + 1) / count for index in range(count)]
    trials = glitch_trials(cell, pin, level, corner, voltage, temperature, pdk, work, case, width_ps,
                           fine, name + '_fine')
    # The fine runs can pass at the coarse grid's failing peak by the
    # simulator's tolerance, and then the step below it is taken.
    failing = first_failure(fine, trials, below)
    if failing is None:
        failing = count - 1
    points = [below[0]] + fine
    return {'peak_v': points[max(failing - 1, 0)], 'limited': 'gain'}


# ----------------------------------------------------------------------------
# Noise passed on
# ----------------------------------------------------------------------------
# A receiver that drives a held net of the screen passes part of a glitch
# on. Each output's largest move towards the other rail and the area of
# that move are taken for glitches of the immunity's widths and shape, at
# peaks in TRANSFER_STEPS steps up to the supply, in the pin's state of
# smallest DC margin, with the output unloaded.
TRANSFER_STEPS = 16


def transfer_curve(cell, pin, level, corner, voltage, temperature, pdk, work, case, width_ps):
    peaks = [voltage * (index + 1) / TRANSFER_STEPS for index in range(TRANSFER_STEPS)]
    name = f'transfer_{cell.name}_{pin}_{level}_{corner}_{width_ps:g}'
    lines, vectors, start = immunity_deck(cell, pin, level, corner, voltage, temperature, pdk, case,
                                          width_ps, peaks)
    waves = simulate(work, name, lines)
    time = waves['time']
    before = max(index for index, value in enumerate(time) if value <= start * 1e-9)
    points = []
    for peak, group in zip(peaks, vectors):
        outputs = {}
        for port, vector in zip(cell.outputs, group):
            if vector not in waves:
                raise Failure(f'{name}: {vector} is missing from the results')
            wave = waves[vector][before:]
            rising = wave[0] < voltage / 2
            moves = [max(value - wave[0] if rising else wave[0] - value, 0.0) for value in wave]
            area = sum((moves[index] + moves[index + 1]) / 2 * (time[before + index + 1] - time[before + index])
                       for index in range(len(moves) - 1))
            outputs[port] = {'level': 'low' if rising else 'high', 'peak_v': max(moves),
                             'area_vps': area * 1e12, 'returned': moves[-1] < voltage / 100}
        points.append({'peak_v': peak, 'outputs': outputs})
    return points


def chain_receivers(path):
    """Receiver pins, with their held levels, whose cells drive a net of
    the screen."""
    drivers = set()
    loads = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'victim':
                continue
            drivers.add(fields[5])
            for receiver in fields[8].split(','):
                pin_path, cell = receiver.rsplit('=', 1)
                instance, pin = pin_path.rsplit('/', 1)
                loads.add((instance, cell, pin, fields[4]))
    return sorted({(cell, pin, level) for instance, cell, pin, level in loads if instance in drivers})


# ----------------------------------------------------------------------------
# Work list
# ----------------------------------------------------------------------------
def screen_needs(path):
    """Receiver pins and held levels, and the holding drivers, from the
    screen input. An input port's driver is the SDC's driving cell."""
    receivers = set()
    drivers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'victim':
                continue
            level = fields[4]
            drivers.add((fields[6], fields[7], level))
            for receiver in fields[8].split(','):
                pin_path, cell = receiver.rsplit('=', 1)
                receivers.add((cell, pin_path.rsplit('/', 1)[1], level))
    return sorted(receivers), sorted(drivers)


# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------
# Results depend only on the kit, this script and the job, so they are kept
# across runs under a key of all three.
def file_digest(paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(path.encode())
        with open(path, 'rb') as handle:
            digest.update(handle.read())
    return digest.hexdigest()


class Cache:
    def __init__(self, folder, kit_digest):
        self.folder = folder
        self.kit_digest = kit_digest
        if folder:
            os.makedirs(folder, exist_ok=True)

    def path(self, key):
        text = json.dumps([self.kit_digest, key], sort_keys=True)
        return os.path.join(self.folder, hashlib.sha256(text.encode()).hexdigest() + '.json')

    def get(self, key):
        if not self.folder or not os.path.exists(self.path(key)):
            return None
        with open(self.path(key)) as handle:
            return json.load(handle)

    def put(self, key, value):
        if self.folder:
            partial = self.path(key) + f'.{os.getpid()}.part'
            with open(partial, 'w') as handle:
                json.dump(value, handle)
            os.replace(partial, self.path(key))


def source_digest(*objects):
    digest = hashlib.sha256()
    for item in objects:
        digest.update((inspect.getsource(item) if callable(item) else repr(item)).encode())
    return digest.hexdigest()


COMMON_SOURCE = (deck_header, from_zero, read_raw, simulate, run_deck, INTEGRATION, SUPPLY_RAMP, STEP_MAX)
MARGIN_SOURCE = source_digest(*COMMON_SOURCE, margin_cases, margin_deck, unity_gain_level, case_margin,
                              EDGE, FIRST_SETTING, FIRST_CHANGE, CHANGE_STEP, SETTLE, RAMP, GRID, SPAN)
HOLDING_SOURCE = source_digest(*COMMON_SOURCE, input_settings, holding_resistance, HALF_SWING, FULL_SWING,
                               LEAKAGE_A, EDGE, SETTLE, RAMP)
IMMUNITY_SOURCE = source_digest(*COMMON_SOURCE, margin_cases, immunity_deck, excursions, glitch_trials,
                                first_failure, immunity_peak, WIDTHS_PS, EDGE_PS, PEAKS, AFTER_NS,
                                EDGE, FIRST_SETTING, FIRST_CHANGE, CHANGE_STEP, SETTLE)
TRANSFER_SOURCE = source_digest(*COMMON_SOURCE, margin_cases, immunity_deck, transfer_curve, TRANSFER_STEPS,
                                WIDTHS_PS, EDGE_PS, AFTER_NS, EDGE, FIRST_SETTING, FIRST_CHANGE, CHANGE_STEP,
                                SETTLE)


def main():
    parser = argparse.ArgumentParser(description='Noise margins and immunity of receivers, holding of drivers')
    parser.add_argument('--nets', required=True, help='screen input written by si_nets.tcl')
    parser.add_argument('--work', required=True, help='folder for the decks and results')
    parser.add_argument('--cache', help='folder of results kept across runs')
    parser.add_argument('--out', required=True, help='TSV written')
    parser.add_argument('--transfer', help='TSV of the noise that receivers pass on, written')
    parser.add_argument('--jobs', type=int, default=4)
    arguments = parser.parse_args()
    try:
        return characterize(arguments)
    except Failure as error:
        print(f'FAIL noise_limit: {error}')
        return 1


def run_pool(tasks, worker, jobs):
    """Results by task, and the failures as text."""
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(worker, task): task for task in tasks}
        for future in concurrent.futures.as_completed(futures):
            task = futures[future]
            try:
                results[task] = future.result()
            except Failure as error:
                failures.append(str(error))
    return results, failures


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
    kit_files = [osdi]
    kit_files += [os.path.join(pdk, 'asap7', 'models', 'ngspice', f'7nm_{corner}.pm') for corner in CORNERS]
    kit_files += [os.path.join(pdk, 'asap7', 'netlist', f'asap7sc7p5t_28_{name}.cdl') for name in ('R', 'L', 'SL')]
    cache = Cache(arguments.cache, [file_digest(kit_files), supplies])
    receivers, drivers = screen_needs(arguments.nets)
    netlists = Netlists(pdk)

    # Macros have no transistor view in the kit.
    skipped = []
    cells = {}
    for cell, pin, level in receivers + drivers:
        try:
            cells[cell] = netlists.cell(cell)
        except Failure:
            if (cell, pin, level) in receivers:
                skipped.append((cell, pin, level))
            else:
                raise
    receivers = [entry for entry in receivers if entry not in skipped]

    def cached(key, compute):
        stored = cache.get(key)
        if stored is None:
            stored = {'value': compute()}
            cache.put(key, stored)
        return stored['value']

    # DC margins, one simulation a state, so that no instance's events slow
    # the others
    margin_tasks = []
    for cell, pin, level in receivers:
        _, cases = margin_cases(cells[cell], cells[cell].pin(pin))
        for corner in CORNERS:
            margin_tasks.extend((cell, pin, level, corner, number) for number in range(len(cases)))

    def margin_worker(task):
        cell, pin, level, corner, number = task
        voltage, temperature = supplies[corner]
        return cached(['margin', MARGIN_SOURCE, task], lambda: case_margin(
            cells[cell], cells[cell].pin(pin), level, corner, voltage, temperature, pdk,
            arguments.work, number))

    def holding_worker(task):
        cell, pin, level, corner = task
        voltage, temperature = supplies[corner]
        return cached(['holding', HOLDING_SOURCE, task], lambda: holding_resistance(
            cells[cell], cells[cell].pin(pin), level, corner, voltage, temperature, pdk, arguments.work))

    holding_tasks = [(cell, pin, level, corner) for cell, pin, level in drivers for corner in CORNERS]
    found, failures = run_pool(margin_tasks, margin_worker, arguments.jobs)
    holdings, holding_failures = run_pool(holding_tasks, holding_worker, arguments.jobs)
    failures += holding_failures

    # A pin gets a margin only where every state ran, and at least one
    # reached unity gain.
    margins = {}
    for cell, pin, level in receivers:
        _, cases = margin_cases(cells[cell], cells[cell].pin(pin))
        for corner in CORNERS:
            label = f'{cell}/{pin} {level} at {corner}'
            states = [found.get((cell, pin, level, corner, number)) for number in range(len(cases))]
            missing = sum(1 for number in range(len(cases)) if (cell, pin, level, corner, number) not in found)
            reached = [state for state in states if state]
            if missing or not reached:
                failures.append(f'{label}: no margin, {missing} of {len(cases)} states failed')
                continue
            worst = min(reached, key=lambda state: state['margin_mv'])
            margins[(cell, pin, level, corner)] = dict(
                worst, cases=len(cases), shortened=sum(state['shortened'] for state in reached))

    # Immunity curves in each pin's worst state
    immunity_tasks = [key + (width,) for key in margins for width in WIDTHS_PS]

    def immunity_worker(task):
        cell, pin, level, corner, width = task
        voltage, temperature = supplies[corner]
        margin = margins[(cell, pin, level, corner)]
        _, cases = margin_cases(cells[cell], cells[cell].pin(pin))
        return cached(['immunity', IMMUNITY_SOURCE, task, margin], lambda: immunity_peak(
            cells[cell], cells[cell].pin(pin), level, corner, voltage, temperature, pdk, arguments.work,
            cases[margin['case']], margin['margin_mv'] / 1000, width))

    curves, immunity_failures = run_pool(immunity_tasks, immunity_worker, arguments.jobs)
    failures += immunity_failures

    # Transfer of receivers that drive a net of the screen
    transfers = {}
    if arguments.transfer:
        chained = set(chain_receivers(arguments.nets))
        transfer_tasks = [key + (width,) for key in margins if key[:3] in chained for width in WIDTHS_PS]

        def transfer_worker(task):
            cell, pin, level, corner, width = task
            voltage, temperature = supplies[corner]
            margin = margins[(cell, pin, level, corner)]
            _, cases = margin_cases(cells[cell], cells[cell].pin(pin))
            return cached(['transfer', TRANSFER_SOURCE, task, margin], lambda: transfer_curve(
                cells[cell], cells[cell].pin(pin), level, corner, voltage, temperature, pdk, arguments.work,
                cases[margin['case']], width))

        transfers, transfer_failures = run_pool(transfer_tasks, transfer_worker, arguments.jobs)
        failures += transfer_failures
        with open(arguments.transfer, 'w') as handle:
            handle.write('cell\tpin\tlevel\tcorner\tvdd_v\twidth_ps\tinput_mv\toutput\toutput_level\t'
                         'output_mv\tarea_mv_ps\treturned\n')
            for (cell, pin, level, corner, width), points in sorted(transfers.items()):
                for point in points:
                    for port, result in sorted(point['outputs'].items()):
                        handle.write(f'{cell}\t{pin}\t{level}\t{corner}\t{supplies[corner][0]:g}\t{width}\t'
                                     f'{1000 * point["peak_v"]:.1f}\t{port}\t{result["level"]}\t'
                                     f'{1000 * result["peak_v"]:.2f}\t{1000 * result["area_vps"]:.2f}\t'
                                     f'{"yes" if result["returned"] else "no"}\n')

    with open(arguments.out, 'w') as handle:
        handle.write('record\tcell\tpin\tlevel\tcorner\tvdd_v\twidth_ps\tvalue\tdetail\n')
        for (cell, pin, level, corner), result in sorted(margins.items()):
            detail = (f'input {result["threshold_v"]:.4f} V at {result["node"]}, '
                      f'{result["cases"]} states ({result["shortened"]} cut short), '
                      f'worst {result["state"]}')
            handle.write(f'margin_mv\t{cell}\t{pin}\t{level}\t{corner}\t{supplies[corner][0]:g}\tdc\t'
                         f'{result["margin_mv"]:.1f}\t{detail}\n')
        for (cell, pin, level, corner, width), result in sorted(curves.items()):
            handle.write(f'immunity_mv\t{cell}\t{pin}\t{level}\t{corner}\t{supplies[corner][0]:g}\t{width}\t'
                         f'{1000 * result["peak_v"]:.1f}\tlimited by {result["limited"]}\n')
        for (cell, pin, level, corner), result in sorted(holdings.items()):
            for record, value in (('holding_half_kohm', result['half_kohm']),
                                  ('holding_full_kohm', result['full_kohm'])):
                handle.write(f'{record}\t{cell}\t{pin}\t{level}\t{corner}\t{supplies[corner][0]:g}\t-\t'
                             f'{value:.4f}\tweakest holding state {result["state"]}\n')
        for cell, pin, level in skipped:
            handle.write(f'no_view\t{cell}\t{pin}\t{level}\t-\t-\t-\t-\tno transistor view in the kit\n')

    for failure in sorted(failures):
        print(f'FAIL noise_limit: {failure}')
    print(f'noise_limit: {len(margins)} margins, {len(curves)} immunity points, {len(holdings)} holding '
          f'results, {len(transfers)} transfer curves, {len(failures)} failures, {len(skipped)} receivers '
          f'without a transistor view, written to {arguments.out}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
