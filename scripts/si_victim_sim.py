#!/usr/bin/env python3
# ============================================================================
# si_victim_sim.py : shift model against simulation of extracted victims
# ============================================================================
import argparse
import concurrent.futures
import glob
import heapq
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import noise_limit  # noqa: E402
from glitch_sim import read_networks  # noqa: E402
from si_glitch import Failure as ScreenFailure, Liberty, unescape  # noqa: E402

Failure = noise_limit.Failure
LN9 = math.log(9.0)
RAMP = LN9 / 0.8
CORNERS = ("SS", "FF")
LOAD = "INVx1_ASAP7_75t_R"

# Stimulus, in ps. A register driver is clocked once at FIRST_CLOCK_PS to
# take its old state, its data changes at DATA_PS, and the launching edge
# comes at EDGE_PS like a gate driver's input edge.
FIRST_CLOCK_PS = 300.0
CLOCK_LOW_PS = 450.0
DATA_PS = 550.0
EDGE_PS = 800.0
SETTLED_PS = 650.0

# The simulator's step is capped at STEP_PS with a relative tolerance of
# RELTOL, three times the default, which halved a register-driven victim's
# run and moved its crossings by 0.12 ps at most.
STEP_PS = 5.0
RELTOL = 0.003

# The neighbours' common time is swept from LEAD_TAUS before the victim
# starts to TAIL_TAUS past its last crossing in COARSE_STEPS steps a time
# constant (to one past the crossing for the early side), then finely
# around the largest shift.
LEAD_TAUS = 1.0
TAIL_TAUS = 4.0
COARSE_STEPS = 2
FINE_STEPS = 2
SETTLE_SHARE = 0.1

# Later cycles of a neighbour that a held victim may still meet, as the
# model takes them
CYCLES = 3

# The held noise runs start their ramps here
HELD_START_PS = 5.0

# Receivers get their transistor view up to RECEIVER_VIEWS a victim, the
# farthest from the driver by wire resistance first. The others load the net
# with their smallest Liberty capacitance, since a net of 43 transistor
# receivers took 10 s a run.
RECEIVER_VIEWS = 3


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path, width):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width or len(header) != width:
                raise Failure(f"{path}:{number}: cannot read the line")
            rows[fields[0]] = dict(zip(header, fields))
    return rows


def largest_shifts(shifts, count):
    """The victims with the largest late shifts that the model bounds. An
    unbounded or unsettled victim is written as one period and has no
    figure of the model to check."""
    bounded = [row for row in shifts.values() if row["late_kind"] not in ("unbounded", "unsettled")]
    bounded.sort(key=lambda row: -float(row["late_ps"]))
    if len(bounded) < count:
        raise Failure(f"only {len(bounded)} victims with a bounded late shift")
    return bounded[:count]


def read_layout(path, instances):
    """Cell of every named instance, and the net on each of their pins"""
    cells = {}
    pins = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = unescape(words[1])
                if name in instances:
                    cells[name] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    instance = unescape(instance)
                    if instance in instances:
                        pins[(instance, pin)] = net
    missing = sorted(instances - set(cells))
    if missing:
        raise Failure(f"{path}: no component {missing[0]}")
    return cells, pins


def spef_names(path):
    names = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                inside = True
                continue
            if inside:
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    break
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = unescape(words[1])
    return names


# ----------------------------------------------------------------------------
# Logic of a cell from its Liberty
# ----------------------------------------------------------------------------
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01])")


def parse_function(text):
    """A Liberty function as nested tuples"""
    tokens = EXPRESSION.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"cannot read the function {text!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        if peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif peek() is None:
            raise Failure(f"function {text!r} ends early")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position[0] != len(tokens):
        raise Failure(f"cannot read the function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        if tree[1] in ("0", "1"):
            return tree[1] == "1"
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": first and second, "or": first or second, "xor": first != second}[kind]


class Logic:
    """Inputs, outputs and functions of a cell. A register's outputs are
    given through its next state."""

    def __init__(self, liberty, cell):
        self.cell = cell
        groups = liberty.cell_groups(cell)
        _, group = groups[0]
        self.inputs = []
        self.functions = {}
        for pin in group.find("pin"):
            name = pin.args[0]
            direction = pin.attributes.get("direction")
            if name in ("VDD", "VSS"):
                continue
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output" and pin.attributes.get("function"):
                self.functions[name] = parse_function(pin.attributes["function"])
        self.clock = None
        self.inactive = {}
        storage = group.find("ff") + group.find("latch")
        if storage:
            state = storage[0]
            self.clock = state.attributes.get("clocked_on", "").strip()
            if not re.fullmatch(r"\w+", self.clock or ""):
                raise Failure(f"{cell}: clock {self.clock!r} is not one pin")
            self.state = state.args
            self.next_state = parse_function(state.attributes["next_state"])
            for name in ("clear", "preset"):
                expression = state.attributes.get(name)
                if expression:
                    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", expression)
                    if not match:
                        raise Failure(f"{cell}: {name} {expression!r} is not one pin")
                    self.inactive[match.group(2)] = match.group(1) == "!"

    def outputs(self, values):
        """Each output's value for input values, through the next state for
        a register"""
        values = dict(values)
        if self.clock:
            state = evaluate(self.next_state, values)
            values[self.state[0]] = state
            if len(self.state) > 1:
                values[self.state[1]] = not state
        return {pin: evaluate(tree, values) for pin, tree in self.functions.items()}

    def sensitize(self, pins, output=None):
        """Values of the other inputs under which the output (or any) follows
        the pins tied together, and whether it follows inverted"""
        others = [pin for pin in self.inputs if pin not in pins and pin != self.clock and pin not in self.inactive]
        for number in range(2 ** len(others)):
            fixed = {pin: bool((number >> index) & 1) for index, pin in enumerate(others)}
            fixed.update(self.inactive)
            if self.clock:
                fixed[self.clock] = False
            low = self.outputs({**fixed, **{pin: False for pin in pins}})
            high = self.outputs({**fixed, **{pin: True for pin in pins}})
            followers = [name for name in self.functions if low[name] != high[name] and name in (output or low)]
            if followers:
                return fixed, {name: low[name] for name in followers}
        return None, {}


# ----------------------------------------------------------------------------
# One victim
# ----------------------------------------------------------------------------
def crossings(times, values, level):
    found = []
    for index in range(1, len(values)):
        if times[index - 1] < SETTLED_PS:
            continue
        low, high = values[index - 1] - level, values[index] - level
        if low == 0.0 or low * high < 0.0:
            fraction = 0.0 if high == low else low / (low - high)
            found.append(times[index - 1] + fraction * (times[index] - times[index - 1]))
    return found


def instance_line(label, cell, connections):
    nodes = []
    for port in cell.ports:
        if port.upper() == "VDD":
            nodes.append("vdd")
        elif port.upper() == "VSS":
            nodes.append("0")
        elif port in connections:
            nodes.append(connections[port])
        else:
            nodes.append(f"{label.lower()}_{port.lower()}")
    return f"{label} {' '.join(nodes)} {cell.name}"


def level(value, voltage):
    return f"{voltage if value else 0.0:g}"


def build_deck(plan, corner, victim_edge, neighbour_edge, middle, stop, tight=False):
    """The victim's network with its driver and receivers from the kit, and
    each faster neighbour as a ramp of its fastest edge at its coupling
    capacitors, all at one midpoint (none for the quiet run)"""
    voltage, temperature = plan["supply"]
    rising = victim_edge == "rise"
    lines = noise_limit.deck_header(f"victim {plan['net']} {victim_edge} at {corner}", corner, voltage,
                                    temperature, plan["pdk"], plan["cells"][0])
    for cell in plan["cells"][1:]:
        lines[2:2] = cell.text
    nodes = plan["nodes"]

    def node(name):
        return nodes[name]

    # Driver and its input edge
    driver = plan["driver"]
    connections = {driver["output_port"]: node(plan["record"]["driver"])}
    for pin, value in driver["fixed"].items():
        connections[driver["cell"].pin(pin)] = "vdd" if value else "0"
    target = rising != driver["inverted"]
    if driver["clock"]:
        # The register takes the old value at the first edge and the new
        # one at EDGE_PS.
        slope = driver["slew"] / 0.8
        clock_port = driver["cell"].pin(driver["clock"])
        data_port = driver["cell"].pin(driver["pin"])
        connections[clock_port] = "clk"
        connections[data_port] = "din"
        edges = []
        for start, end in ((FIRST_CLOCK_PS, CLOCK_LOW_PS), (EDGE_PS, EDGE_PS + 150.0)):
            edges += [f"{start - slope / 2:g}p 0", f"{start + slope / 2:g}p {voltage:g}",
                      f"{end - slope / 2:g}p {voltage:g}", f"{end + slope / 2:g}p 0"]
        lines.append(f"VCLK clk 0 PWL(0 0 {' '.join(edges)})")
        lines.append(f"VDIN din 0 PWL(0 {level(not target, voltage)} {DATA_PS:g}p {level(not target, voltage)} "
                     f"{DATA_PS + 5.0:g}p {level(target, voltage)})")
    else:
        slope = driver["slew"] / 0.8
        for port in driver["ports"]:
            connections[port] = "din"
        lines.append(f"VDIN din 0 PWL(0 {level(not target, voltage)} {EDGE_PS - slope / 2:g}p "
                     f"{level(not target, voltage)} {EDGE_PS + slope / 2:g}p {level(target, voltage)})")
    lines.append(instance_line("XDRIVER", driver["cell"], connections))

    # Network, with the faster neighbours' capacitors to their ramps
    record = plan["record"]
    for index, (first, second, ohm) in enumerate(record["resistors"]):
        lines.append(f"R{index} {node(first)} {node(second)} {max(ohm, 1e-3):g}")
    for index, (name, value) in enumerate(record["ground"].items()):
        lines.append(f"CG{index} {node(name)} 0 {value:g}f")
    for index, (first, second, value) in enumerate(record["own"]):
        lines.append(f"CS{index} {node(first)} {node(second)} {value:g}f")
    sources = {}
    for index, (victim_node, other, value) in enumerate(record["coupled"]):
        target_node = "0"
        if middle is not None and other in plan["faster"]:
            if other not in sources:
                sources[other] = f"g{len(sources)}"
                ramp = plan["faster"][other] / LN9
                start, end = (0.0, voltage) if neighbour_edge == "rise" else (voltage, 0.0)
                lines.append(f"VG{len(sources) - 1} {sources[other]} 0 PWL(0 {start:g} {middle - ramp / 2:g}p "
                             f"{start:g} {middle + ramp / 2:g}p {end:g})")
            target_node = sources[other]
        lines.append(f"CC{index} {node(victim_node)} {target_node} {value:g}f")
    for index, (pin_node, value) in enumerate(plan["pin_caps"].items()):
        lines.append(f"CP{index} {node(pin_node)} 0 {value:g}f")

    # Receivers, each output loaded by an INVx1
    for number, receiver in enumerate(plan["receivers"]):
        connections = {receiver["cell"].pin(pin): node(pin_node) for pin, pin_node in receiver["pins"].items()}
        for pin, value in receiver["fixed"].items():
            connections[receiver["cell"].pin(pin)] = "vdd" if value else "0"
        for port in receiver["outputs"]:
            connections[port] = f"r{number}_{port.lower()}"
            lines.append(f"XLOAD{number}_{port} r{number}_{port.lower()} vdd 0 l{number}_{port.lower()} {LOAD}")
        lines.append(instance_line(f"XR{number}", receiver["cell"], connections))
    if not tight:
        lines.append(f".option reltol={RELTOL:g}")
    step = 1.0 if tight else STEP_PS
    lines.append(".save " + " ".join(f"v({name})" for name in plan["observed"]))
    lines.append(f".tran {step / 25:g}p {stop:g}p 0 {step:g}p")
    return lines


def measure(plan, corner, victim_edge, neighbour_edge, middle, stop, label):
    voltage = plan["supply"][0]
    # A run whose step collapses at the loose tolerance is taken again at
    # the default one.
    try:
        waves = noise_limit.simulate(plan["work"], label, build_deck(plan, corner, victim_edge, neighbour_edge,
                                                                     middle, stop))
    except noise_limit.Stalled:
        waves = noise_limit.simulate(plan["work"], label + "_tight", build_deck(
            plan, corner, victim_edge, neighbour_edge, middle, stop, tight=True))
    times = [value * 1e12 for value in waves["time"]]
    if times[-1] < 0.99 * stop:
        raise Failure(f"{label}: the run ended at {times[-1]:.1f} ps")
    found = {}
    for name in plan["observed"]:
        vector = f"v({name})"
        if vector not in waves:
            raise Failure(f"{label}: {vector} is missing from the results")
        found[name] = crossings(times, waves[vector], voltage / 2)
    return found, times, waves


def held_noise(plan, corner):
    """Peak noise over the supply at the receivers with the driver as the
    larger of its two chords, each faster neighbour a ramp of its fastest
    edge on a copy of the network of its own, and the peaks summed, which
    no alignment of the neighbours exceeds (section 10.5.3). A weaker
    holding raises every node, so one run covers both held levels."""
    voltage = plan["supply"][0]
    record = plan["record"]
    nodes = plan["nodes"]
    chord = max(plan["chord"].values()) * 1000.0
    neighbours = sorted(plan["faster"])
    lines = [f"* held noise of {plan['net']} at {corner}"]
    saved = []
    for copy, other in enumerate(neighbours):
        ramp = plan["faster"][other] / LN9
        lines.append(f"VG{copy} g{copy} 0 PWL(0 0 {HELD_START_PS:g}p 0 {HELD_START_PS + ramp:g}p {voltage:g})")
        suffix = f"_{copy}"
        for index, (first, second, ohm) in enumerate(record["resistors"]):
            lines.append(f"R{index}{suffix} {nodes[first]}{suffix} {nodes[second]}{suffix} {max(ohm, 1e-3):g}")
        lines.append(f"RH{suffix} {nodes[record['driver']]}{suffix} 0 {chord:g}")
        ground = dict(record["ground"])
        for pin_node, value in plan["held_caps"].items():
            ground[pin_node] = ground.get(pin_node, 0.0) + value
        for index, (name, value) in enumerate(ground.items()):
            lines.append(f"CG{index}{suffix} {nodes[name]}{suffix} 0 {value:g}f")
        for index, (first, second, value) in enumerate(record["own"]):
            lines.append(f"CS{index}{suffix} {nodes[first]}{suffix} {nodes[second]}{suffix} {value:g}f")
        for index, (victim_node, owner, value) in enumerate(record["coupled"]):
            target = f"g{copy}" if owner == other else "0"
            lines.append(f"CC{index}{suffix} {nodes[victim_node]}{suffix} {target} {value:g}f")
        saved += [f"v({nodes[pin_node]}{suffix})" for pin_node in plan["held_caps"]]
    capacitance = sum(record["ground"].values()) + sum(plan["held_caps"].values()) + \
        sum(value for _, _, value in record["coupled"]) + sum(value for _, _, value in record["own"])
    wire = sum(ohm for _, _, ohm in record["resistors"])
    tau_ps = (chord + wire) * capacitance * 1e-3
    slowest = max(plan["faster"].values()) / LN9
    stop = HELD_START_PS + slowest + 12.0 * tau_ps
    step = min(5.0, max(min(plan["faster"].values()) / LN9 / 4, tau_ps / 4))
    lines.append(".save " + " ".join(saved))
    lines.append(f".tran {step / 10:g}p {stop:g}p 0 {step:g}p")
    label = f"{plan['label']}_{corner}_held"
    waves = noise_limit.simulate(plan["work"], label, lines)
    peaks = {}
    for copy in range(len(neighbours)):
        for pin_node in plan["held_caps"]:
            vector = f"v({nodes[pin_node]}_{copy})"
            if vector not in waves:
                raise Failure(f"{label}: {vector} is missing from the results")
            peaks[pin_node] = peaks.get(pin_node, 0.0) + max(max(waves[vector]), 0.0)
    return max(peaks.values()) / voltage


def held_rows(tau, share):
    """The rows of the held noise p: late and early shift, none from half
    the supply on"""
    if share >= 0.5:
        return math.inf, math.inf
    return (tau * max(RAMP * share, -math.log(1.0 - 2.0 * share)),
            tau * max(RAMP * share, math.log(1.0 + 2.0 * share)))


def simulate_victim(task):
    plan, corner = task
    held = held_noise(plan, corner)
    held_late, held_early = held_rows(plan["slew"] / LN9, held)
    voltage = plan["supply"][0]
    tau = plan["slew"] / LN9
    rows = []
    for victim_edge in ("rise", "fall"):
        opposite = "fall" if victim_edge == "rise" else "rise"
        name = f"{plan['label']}_{corner}_{victim_edge}"
        stop = EDGE_PS + plan["delay_guess"] + (TAIL_TAUS + 4.0) * tau + 200.0
        quiet, times, waves = measure(plan, corner, victim_edge, opposite, None, stop, f"{name}_quiet")
        for node_name, found in quiet.items():
            if len(found) != 1:
                raise Failure(f"{name}: {node_name} crosses {len(found)} times with the neighbours quiet")
        quiet = {node_name: found[0] for node_name, found in quiet.items()}
        inputs = plan["inputs"]
        outputs = [name_ for name_ in plan["observed"] if name_ not in inputs and name_ != plan["driver_node"]]
        slew = 0.0
        near = math.inf
        settled = 0.0
        for node_name in inputs:
            wave = waves[f"v({node_name})"]
            low = crossings(times, wave, SETTLE_SHARE * voltage)
            high = crossings(times, wave, (1 - SETTLE_SHARE) * voltage)
            if not low or not high:
                raise Failure(f"{name}: {node_name} does not reach 10% and 90%")
            slew = max(slew, abs(high[-1] - low[-1]))
            start, end = (low[-1], high[-1]) if victim_edge == "rise" else (high[-1], low[-1])
            near = min(near, start)
            settled = max(settled, end)
        latest = max(quiet[node_name] for node_name in inputs)
        earliest = quiet[plan["driver_node"]]

        # Held rows rest on the neighbours' windows: the late sweep ends where
        # the last neighbour's window ends and the early one starts where the
        # first one starts.
        late_model, early_model = plan["late_model"], plan["early_model"]
        late_end = latest + TAIL_TAUS * tau
        if plan["late_kind"] == "held":
            late_end = min(late_end, latest + plan["window_late"] - plan["ramp"] / 2)
        early_start = near - LEAD_TAUS * tau
        if plan["early_kind"] == "held":
            early_start = max(early_start, earliest - plan["window_early"] + plan["ramp"] / 2)

        # A neighbour that switches with the victim's edge after its crossing
        # cannot make that crossing earlier.
        for side, edge, begin, end in (("late", opposite, near - LEAD_TAUS * tau, late_end),
                                       ("early", victim_edge, early_start, latest + tau)):
            runs = {}
            end = max(begin, end)

            def trial(middle):
                if middle < begin - 1e-6 or middle > end + 1e-6:
                    return
                middle = round(middle, 1)
                if middle in runs:
                    return
                found, _, _ = measure(plan, corner, victim_edge, edge, middle, stop, f"{name}_{side}_{middle:g}")
                shift = {}
                noise = False
                for node_name in plan["observed"]:
                    if not found[node_name]:
                        raise Failure(f"{name}: {node_name} does not switch with the neighbours at {middle:g} ps")
                    if side == "late":
                        shift[node_name] = found[node_name][-1] - quiet[node_name]
                    else:
                        shift[node_name] = quiet[node_name] - found[node_name][0]
                    judged = node_name in outputs or (node_name in inputs and plan["input_only"].get(node_name))
                    if judged and len(found[node_name]) > 1:
                        held_then = middle > settled if side == "late" else middle < near
                        noise = noise or held_then
                runs[middle] = (max(shift[n] for n in plan["observed"] if n != plan["driver_node"]),
                                max([shift[n] for n in inputs]), max([shift[n] for n in outputs] or [math.nan]),
                                noise)

            step = tau / COARSE_STEPS
            count = max(1, int(math.ceil((end - begin) / step)))
            for index in range(count + 1):
                trial(begin + (end - begin) * index / count)
            delays = {middle: value for middle, value in runs.items() if not value[3]}
            if delays:
                best = max(delays, key=lambda middle: delays[middle][0])
                for index in range(-FINE_STEPS, FINE_STEPS + 1):
                    trial(best + index * step / (FINE_STEPS + 1))
            if not runs:
                raise Failure(f"{name}: no {side} run between {begin:.1f} and {end:.1f} ps")
            delays = {middle: value for middle, value in runs.items() if not value[3]}
            noisy = sorted(middle for middle, value in runs.items() if value[3])
            worst = max(delays, key=lambda middle: delays[middle][0]) if delays else None
            rows.append({
                "net": plan["net"], "corner": corner, "edge": victim_edge, "side": side,
                "simulated": delays[worst][0] if delays else math.nan,
                "input": delays[worst][1] if delays else math.nan,
                "output": delays[worst][2] if delays else math.nan,
                "at": (worst - (latest if side == "late" else earliest)) if delays else math.nan,
                "model": late_model if side == "late" else early_model,
                "kind": plan["late_kind"] if side == "late" else plan["early_kind"],
                "runs": len(runs), "noise": len(noisy), "slew_sim": slew, "quiet_ps": latest - EDGE_PS,
                "noise_shift": max([runs[middle][0] for middle in noisy] or [math.nan]),
                "held": held, "held_model": held_late if side == "late" else held_early,
            })
    return rows


# ----------------------------------------------------------------------------
# Plans
# ----------------------------------------------------------------------------
def read_periods(path):
    periods = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{path}: cannot read the line {line.strip()!r}")
            periods[fields[1]] = float(fields[2])
    return periods


def spans(net):
    """Earliest start and latest end of a net's transitions by clock, from
    the timer's windows"""
    words = net["windows"].split()
    if len(words) % 3:
        raise Failure(f"cannot read the windows {net['windows']!r}")
    found = {}
    for index in range(0, len(words), 3):
        clock, start, end = words[index], float(words[index + 1]), float(words[index + 2])
        low, high = found.get(clock, (start, end))
        found[clock] = (min(low, start), max(high, end))
    return found


def window_reach(victim, aggressors, periods, recovery):
    """How far past the victim's latest arrival the faster neighbours can
    still switch, and how far before its earliest one they can start, as
    the held rows of the model take the windows (plan, sections 10.4.2 and
    10.4.3), or None where the windows bound neither"""
    victim_clocks = spans(victim)
    if len(victim_clocks) != 1 or any(net["read"] != "1" for net in aggressors):
        return None, None
    clock = next(iter(victim_clocks))
    ends = []
    starts = []
    for aggressor in aggressors:
        found = spans(aggressor)
        if set(found) != {clock}:
            return None, None
        start, end = found[clock]
        ends.append((start, end))
        starts.append(0.0 if end - periods[clock] >= 0.0 else start)
    arrival = float(victim["late_ps"])
    crossing = max([arrival] + [end for _, end in ends]) + recovery
    for cycle in range(1, CYCLES + 1):
        later = [end + cycle * periods[clock] for start, end in ends if start + cycle * periods[clock] <= crossing]
        if later:
            crossing = max(crossing, max(later) + recovery)
    return crossing - recovery - arrival, float(victim["early_ps"]) - min(starts)


def wire_distance(record):
    """Least wire resistance from the driver to every node"""
    links = {}
    for first, second, ohm in record["resistors"]:
        links.setdefault(first, []).append((second, ohm))
        links.setdefault(second, []).append((first, ohm))
    distance = {record["driver"]: 0.0}
    queue = [(0.0, record["driver"])]
    while queue:
        here, node_name = heapq.heappop(queue)
        if here > distance.get(node_name, math.inf):
            continue
        for other, ohm in links.get(node_name, []):
            if here + ohm < distance.get(other, math.inf):
                distance[other] = here + ohm
                heapq.heappush(queue, (here + ohm, other))
    return distance


def plan_victims(arguments, pdk, platform):
    si = arguments.si
    chosen = {}
    tables = {}
    for corner in CORNERS:
        folder = os.path.join(si, arguments.grade, f"{corner}_refine", arguments.mode)
        shifts = read_table(os.path.join(folder, "shifts_xt.tsv"), 7)
        nets = read_table(os.path.join(folder, "nets_xt.tsv"), 9)
        tables[corner] = (shifts, nets, read_periods(os.path.join(folder, "clocks.tsv")))
        chosen[corner] = largest_shifts(shifts, arguments.count)
    cuts = {}
    for item in arguments.cut or []:
        net, value = item.split("=")
        cuts[net] = float(value)
    names = {row["net"] for rows in chosen.values() for row in rows}
    for net in cuts:
        if net not in names:
            raise Failure(f"--cut names {net}, which is not among the victims checked")
    spef = os.path.join(si, "coupled.spef")
    networks = read_networks(spef, names)
    spef_map = spef_names(spef)

    def instance_of(pin_node):
        instance, pin = pin_node.rsplit(":", 1)
        return spef_map.get(instance, instance), pin

    instances = set()
    for record in networks.values():
        if record["driver"].startswith("*") or ":" in record["driver"]:
            instances.add(instance_of(record["driver"])[0])
        for pin_path in record["receivers"]:
            instances.add(pin_path.rsplit("/", 1)[0])
    cells, pin_nets = read_layout(arguments.layout, instances)

    libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path]
    libraries += [os.path.join(platform, "lib", "NLDM", f"{macro}.lib")
                  for macro in ("fakeram7_256x32", "fakeram_256x64", "fakeram_256x128")]
    liberty = Liberty(libraries, [])
    netlists = noise_limit.Netlists(pdk)
    logic = {}

    def logic_of(cell):
        if cell not in logic:
            logic[cell] = Logic(liberty, cell)
        return logic[cell]

    plans = []
    for corner in CORNERS:
        shifts, nets, periods = tables[corner]
        supply = noise_limit.corner_supply(platform, corner)
        for row in chosen[corner]:
            net = row["net"]
            record = networks[net]
            victim = nets.get(net)
            if victim is None:
                raise Failure(f"{net}: not in the timer's table at {corner}")
            slew = float(victim["late_slew_ps"])

            # Faster neighbours as the model takes them
            faster = {}
            for _, other, _ in record["coupled"]:
                neighbour = nets.get(other)
                if neighbour is None:
                    raise Failure(f"{net}: neighbour {other} is not in the timer's table at {corner}")
                if neighbour["constant"] == "1":
                    continue
                fast = float(neighbour["fast_slew_ps"])
                if fast < slew:
                    faster[other] = fast
            if int(row["faster"]) != len(faster):
                raise Failure(f"{net} at {corner}: {len(faster)} faster neighbours against the model's "
                              f"{row['faster']}")

            # Held rows: how far the neighbours' windows reach, from the
            # windows and not from the figure under test
            window_late, window_early = window_reach(victim, [nets[other] for other in faster], periods,
                                                     slew / LN9 * math.log(1.0 + 2.0 * float(row["share"])))
            for kind, reach in ((row["late_kind"], window_late), (row["early_kind"], window_early)):
                if kind == "held" and reach is None:
                    raise Failure(f"{net} at {corner}: a held row whose windows bound nothing")

            # Driver: a register from its clock, a gate from its input with the
            # slowest edge
            instance, port = instance_of(record["driver"])
            cell_name = cells[instance]
            function = logic_of(cell_name)
            kit = netlists.cell(cell_name)
            driver = {"cell": kit, "output_port": kit.pin(port), "clock": function.clock}
            if function.clock:
                data = [pin for pin in function.inputs if pin not in function.inactive and pin != function.clock]
                choice = None
                for pin in data:
                    fixed, followers = function.sensitize([pin], [port])
                    if fixed is not None:
                        choice = (pin, fixed, followers[port])
                        break
                if choice is None:
                    raise Failure(f"{net}: no data pin of {cell_name} reaches {port}")
                driver.update(pin=choice[0], fixed={k: v for k, v in choice[1].items() if k != function.clock},
                              inverted=choice[2], ports=[])
                clock_net = pin_nets.get((instance, function.clock))
                driver["slew"] = float(nets[clock_net]["late_slew_ps"]) if clock_net in nets else None
            else:
                best = None
                for pin in function.inputs:
                    fixed, followers = function.sensitize([pin], [port])
                    if fixed is None:
                        continue
                    input_net = pin_nets.get((instance, pin))
                    if input_net not in nets:
                        continue
                    input_slew = float(nets[input_net]["late_slew_ps"])
                    if best is None or input_slew > best[0]:
                        best = (input_slew, pin, fixed, followers[port])
                if best is None:
                    raise Failure(f"{net}: no input of {instance} ({cell_name}) with a slew reaches {port}")
                driver.update(slew=best[0], pin=best[1], fixed=best[2], inverted=best[3], ports=[kit.pin(best[1])])
            if not driver["slew"] or driver["slew"] <= 0.0:
                raise Failure(f"{net}: the driver's input has no slew")

            # Receivers with a transistor view, the others as their pin load
            by_instance = {}
            pin_caps = {}
            for pin_path, pin_node in record["receivers"].items():
                instance_name, pin = pin_path.rsplit("/", 1)
                by_instance.setdefault(instance_name, {})[pin] = pin_node
            held_caps = {}
            for pin_path, pin_node in record["receivers"].items():
                instance_name, pin = pin_path.rsplit("/", 1)
                held_caps[pin_node] = held_caps.get(pin_node, 0.0) + liberty.pin_capacitance(cells[instance_name],
                                                                                             pin)
            distance = wire_distance(record)
            ranked = sorted(by_instance, key=lambda name: -max(distance.get(node_name, 0.0)
                                                                for node_name in by_instance[name].values()))
            viewed = set(ranked[:RECEIVER_VIEWS])
            receivers = []
            inputs = []
            input_only = {}
            for instance_name, pins in sorted(by_instance.items()):
                cell_name = cells[instance_name]
                try:
                    if instance_name not in viewed:
                        raise Failure("not viewed")
                    kit_cell = netlists.cell(cell_name)
                except Failure:
                    for pin, pin_node in pins.items():
                        pin_caps[pin_node] = pin_caps.get(pin_node, 0.0) + liberty.pin_capacitance(cell_name, pin)
                        if instance_name in viewed:
                            inputs.append(pin_node)
                            input_only[pin_node] = True
                    continue
                function = logic_of(cell_name)
                fixed, followers = function.sensitize(list(pins))
                outputs = []
                if fixed is None or function.clock:
                    fixed = dict(function.inactive)
                    if function.clock:
                        fixed[function.clock] = False
                    for pin in function.inputs:
                        if pin not in pins:
                            fixed.setdefault(pin, False)
                    for pin_node in pins.values():
                        input_only[pin_node] = True
                else:
                    outputs = [kit_cell.pin(name) for name in followers]
                receivers.append({"cell": kit_cell, "pins": pins, "fixed": fixed, "outputs": outputs})
                inputs.extend(pins.values())
            nodes = {}
            for first, second, _ in record["resistors"]:
                nodes.setdefault(first, f"n{len(nodes) + 1}")
                nodes.setdefault(second, f"n{len(nodes) + 1}")
            for name in [record["driver"], *record["receivers"].values(), *record["ground"],
                         *(first for first, _, _ in record["coupled"]),
                         *(item for first, second, _ in record["own"] for item in (first, second))]:
                nodes.setdefault(name, f"n{len(nodes) + 1}")

            def node(name):
                return nodes[name]

            observed_names = [node(record["driver"])] + [node(pin_node) for pin_node in inputs]
            for number, receiver in enumerate(receivers):
                observed_names += [f"r{number}_{port.lower()}" for port in receiver["outputs"]]
            used = {driver["cell"].name: driver["cell"], LOAD: netlists.cell(LOAD)}
            for receiver in receivers:
                used[receiver["cell"].name] = receiver["cell"]
            late = cuts.get(net, float(row["late_ps"]))
            plans.append(({
                "net": net, "label": re.sub(r"[^A-Za-z0-9_]", "_", net), "pdk": pdk, "work": arguments.work,
                "supply": supply, "record": record, "nodes": nodes, "driver": driver, "faster": faster,
                "receivers": receivers, "pin_caps": pin_caps, "cells": list(used.values()),
                "observed": list(dict.fromkeys(observed_names)), "inputs": [node(name) for name in inputs],
                "input_only": {node(name): True for name in input_only}, "driver_node": node(record["driver"]),
                "slew": slew, "share": float(row["share"]), "late_model": late,
                "early_model": float(row["early_ps"]), "late_kind": row["late_kind"],
                "early_kind": row["early_kind"], "ramp": max(faster.values()) / LN9 if faster else 0.0,
                "delay_guess": 2.0 * slew, "driver_cell": cells[instance_of(record["driver"])[0]],
                "cut": net in cuts, "held_caps": held_caps, "driver_port": port,
                "window_late": window_late, "window_early": window_early}, corner))
    return plans


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Extracted victims with the largest shifts against the model")
    parser.add_argument("--si", required=True, help="folder of the crosstalk check's outputs")
    parser.add_argument("--layout", required=True, help="DEF of the layout that was extracted")
    parser.add_argument("--grade", default="ntd")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--cut", action="append", help="NET=PS: a victim's late figure replaced, for a test")
    parser.add_argument("--only", help="pattern of the victims simulated, for a look at a few")
    arguments = parser.parse_args()
    pdk = os.environ.get("PDK_ROOT")
    platform = os.environ.get("PLATFORM_DIR")
    if not pdk or not platform:
        print("FAIL si_victim_sim: PDK_ROOT and PLATFORM_DIR must be set")
        return 1
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    osdi = os.path.join(pdk, "asap7", "models", "osdi", "bsimcmg.osdi")
    with open(os.path.join(arguments.work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\n")
        handle.write("set num_threads=1\n")
    try:
        plans = plan_victims(arguments, pdk, platform)
    except (Failure, ScreenFailure) as error:
        print(f"FAIL si_victim_sim: {error}")
        return 1
    if arguments.only:
        plans = [task for task in plans if re.search(arguments.only, f"{task[1]}:{task[0]['net']}")]

    # Each driver's largest chord up to half the supply, by corner and level
    needs = {}
    for plan, corner in plans:
        for level in ("low", "high"):
            needs[(plan["driver"]["cell"].name, plan["driver_port"], level, corner)] = plan["driver"]["cell"]

    def chord(key):
        cell_name, port, level, corner = key
        voltage, temperature = noise_limit.corner_supply(platform, corner)
        cell = needs[key]
        return noise_limit.holding_resistance(cell, cell.pin(port), level, corner, voltage, temperature, pdk,
                                              arguments.work)["half_kohm"]

    chords, failures = noise_limit.run_pool(list(needs), chord, arguments.jobs)
    if failures or len(chords) != len(needs):
        for failure in failures:
            print(f"FAIL si_victim_sim: {failure}")
        print(f"FAIL si_victim_sim: {len(chords)} of {len(needs)} holding chords")
        return 1
    for plan, corner in plans:
        plan["chord"] = {level: chords[(plan["driver"]["cell"].name, plan["driver_port"], level, corner)]
                         for level in ("low", "high")}

    rows = []
    failures = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(guarded, task): task for task in plans}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            if isinstance(result, str):
                failures.append(result)
            else:
                rows.extend(result)

    order = {(plan["net"], corner): index for index, (plan, corner) in enumerate(plans)}
    rows.sort(key=lambda row: (order[(row["net"], row["corner"])], row["side"] != "late", row["edge"]))
    columns = ("corner", "net", "victim_edge", "side", "kind", "slew_timer_ps", "slew_sim_ps", "simulated_ps",
               "input_ps", "output_ps", "at_ps", "model_ps", "margin_ps", "runs", "noise_runs", "noise_shift_ps",
               "verdict", "held_p", "held_model_ps", "held_verdict")
    slews = {(plan["net"], corner): plan["slew"] for plan, corner in plans}
    with open(arguments.out, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            if math.isnan(row["simulated"]):
                verdict = "noise"
            elif row["simulated"] > row["model"]:
                verdict = "below"
            else:
                verdict = "noise" if row["noise"] else "ok"
            row["verdict"] = verdict
            if math.isinf(row["held_model"]):
                row["held_verdict"] = "none"
            elif row["simulated"] > row["held_model"]:
                row["held_verdict"] = "below"
            else:
                row["held_verdict"] = "above"
            values = (row["corner"], row["net"], row["edge"], row["side"], row["kind"],
                      slews[(row["net"], row["corner"])], row["slew_sim"], row["simulated"], row["input"],
                      row["output"], row["at"], row["model"], row["model"] - row["simulated"], row["runs"],
                      row["noise"], row["noise_shift"], verdict, row["held"], row["held_model"], row["held_verdict"])
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value)
                                   for value in values) + "\n")
    for row in rows:
        print(f"{row['corner']} {row['net']:10} {row['edge']:4} {row['side']:5} {row['kind']:6}: simulated "
              f"{row['simulated']:7.1f} ps (input {row['input']:7.1f}, output {row['output']:7.1f}, at "
              f"{row['at']:+7.1f}), model {row['model']:7.1f} ps, {row['runs']} runs, {row['noise']} noise  "
              f"{row['verdict']}, held p {row['held']:.3f}, its row {row['held_model']:.1f} ps")
        if row["verdict"] == "below":
            failures.append(f"{row['corner']} {row['net']} {row['edge']} {row['side']}: simulated "
                            f"{row['simulated']:.1f} ps above the model's {row['model']:.1f} ps")
    expected = 4 * len(plans)
    if len(rows) != expected and not failures:
        failures.append(f"{len(rows)} rows of {expected}")
    for failure in failures:
        print(f"FAIL si_victim_sim: {failure}")
    print("si_victim_sim: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def guarded(task):
    try:
        return simulate_victim(task)
    except Failure as error:
        return f"{task[0]['net']} at {task[1]}: {error}"


if __name__ == "__main__":
    sys.exit(main())
