#!/usr/bin/env python3
# ============================================================================
# si_windows.py : switching windows, faster-neighbour shifts, refined factors
# ============================================================================
import argparse
import math
import pickle
import sys
from collections import defaultdict
from pathlib import Path

LN9 = math.log(9.0)

# Noise, as a share of the supply, below which the victim's own edge
# bounds the shift, and the ramp that a 10-90% slew allows
SMALL_LATE = 0.5
SMALL_EARLY = 0.40
RAMP = LN9 / 0.8

# Later cycles of an aggressor that a held victim may still meet
CYCLES = 3

# Held noise, as a share of the supply, at and above which the neighbours
# can carry a settled victim back across its midpoint: a noise failure
HELD_LIMIT = 0.5


class WindowError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def read_pairs(path):
    """Total capacitance (fF) of every net and its coupling by neighbour.
    Each capacitor is listed in both nets' sections, in either node order,
    so the node of the section's own net is found first."""
    names = {}
    pin_net = {}
    total = {}
    pending = []
    net = None
    own = None
    section = None
    connected = set()
    scale = None
    if not Path(path).exists():
        raise WindowError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                fields = line.split()
                keyword = fields[0]
                if keyword == "*C_UNIT":
                    scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
                elif keyword == "*D_NET":
                    own = fields[1]
                    net = names.get(own, own)
                    total[net] = float(fields[2]) * scale
                    section = "conn"
                    connected = set()
                elif keyword == "*CONN":
                    section = "conn"
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*RES", "*INDUC"):
                    section = "res"
                elif keyword == "*END":
                    section = None
                elif section == "conn" and keyword in ("*I", "*P"):
                    connected.add(fields[1])
                    pin_net[fields[1]] = net
                elif section is None and len(fields) == 2 and keyword[1:].isdigit():
                    names[keyword] = fields[1]
                continue
            if section != "cap":
                continue
            fields = line.split()
            if len(fields) == 4:
                first, second = fields[1], fields[2]
                if first.split(":")[0] == own or first in connected:
                    other = second
                elif second.split(":")[0] == own or second in connected:
                    other = first
                else:
                    raise WindowError(f"{path}: no node of {net} in {line.strip()}")
                pending.append((net, other, float(fields[3]) * scale))
            elif len(fields) != 3:
                raise WindowError(f"{path}: unread capacitor line: {line.strip()}")
    if scale is None or not total:
        raise WindowError(f"{path}: no capacitance unit or no nets")
    pairs = defaultdict(lambda: defaultdict(float))
    for net, node, value in pending:
        other = names.get(node.split(":")[0]) if ":" in node else None
        if other is None or other not in total:
            other = pin_net.get(node)
        if other is None:
            raise WindowError(f"{path}: coupling node {node} of net {net} belongs to no net")
        pairs[net][other] += value
    return total, {net: dict(neighbours) for net, neighbours in pairs.items()}


def load_pairs(path, cache):
    """The pairs of one extraction, kept beside the session's tables"""
    if cache and Path(cache).exists() and Path(cache).stat().st_mtime >= Path(path).stat().st_mtime:
        with open(cache, "rb") as handle:
            return pickle.load(handle)
    found = read_pairs(path)
    if cache:
        with open(cache, "wb") as handle:
            pickle.dump(found, handle)
    return found


# ----------------------------------------------------------------------------
# Net tables of the timer
# ----------------------------------------------------------------------------
def read_nets(path):
    """Slews, arrivals and raw windows of every net in one scene, as
    si_timing.tcl writes them"""
    if not Path(path).exists():
        raise WindowError(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("net\t"):
        raise WindowError(f"{path} has no header")
    nets = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 9:
            raise WindowError(f"{path}: unread line: {line}")
        name, drivers, constant, late_slew, fast_slew, late, early, windows = fields[:8]
        raw = []
        words = windows.split()
        if len(words) % 3:
            raise WindowError(f"{path}: unread windows of {name}")
        for index in range(0, len(words), 3):
            raw.append((words[index], float(words[index + 1]), float(words[index + 2])))
        nets[name] = {
            "drivers": int(drivers),
            "constant": constant == "1",
            "late_slew": float(late_slew),
            "fast_slew": float(fast_slew),
            "late": float(late),
            "early": float(early),
            "raw": raw,
            "read": fields[8] == "1",
        }
    return nets


def read_periods(text):
    periods = {}
    for item in text:
        clock, value = item.split("=")
        periods[clock] = float(value)
    return periods


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def fold(start, end, period):
    """A window in [0, period), as one or two intervals, or None for one
    that covers the whole period"""
    if end - start >= period:
        return None
    low = start % period
    high = low + (end - start)
    if high <= period:
        return [(low, high)]
    return [(low, period), (0.0, high - period)]


def windows_of(net, periods):
    """Folded windows by clock. 'all' stands for a net that may switch at
    any time, 'quiet' for one that the mode holds."""
    if net["constant"]:
        return "quiet"
    if not net["raw"] or not net["read"]:
        return "all"
    found = {}
    for clock, start, end in net["raw"]:
        if clock not in periods:
            return "all"
        if found.get(clock) == "all":
            continue
        folded = fold(start, end, periods[clock])
        if folded is None:
            found[clock] = "all"
        else:
            found.setdefault(clock, []).extend(folded)
    return found


def overlap(first, second):
    if first == "quiet" or second == "quiet":
        return False
    if first == "all" or second == "all":
        return True
    if set(first) != set(second) or len(first) > 1:
        return True
    clock = next(iter(first))
    if first[clock] == "all" or second[clock] == "all":
        return True
    for low, high in first[clock]:
        for other_low, other_high in second[clock]:
            if low <= other_high and other_low <= high:
                return True
    return False


def unfolded(net):
    """Earliest start and latest end of a net's transitions by clock"""
    found = {}
    for clock, start, end in net["raw"]:
        low, high = found.get(clock, (start, end))
        found[clock] = (min(low, start), max(high, end))
    return found


# ----------------------------------------------------------------------------
# Faster neighbours
# ----------------------------------------------------------------------------
def noise_share(victim_slew, pairs, total):
    """Peak noise over the supply that the faster neighbours can put on the
    victim, each a ramp as steep as its fastest edge into a single pole"""
    tau = victim_slew / LN9
    share = 0.0
    for coupling, aggressor_slew in pairs:
        ramp = aggressor_slew / LN9
        gain = 1.0 if ramp <= 0.0 else (tau / ramp) * (1.0 - math.exp(-ramp / tau))
        share += coupling / total * gain
    return share


def late_shift(tau, share, victim, aggressors, periods, held=None):
    """Largest delay of the victim's last 50% crossing over factor 1, and
    whether it rests on its own edge, the neighbours' windows or its held
    noise, or is unbounded. Once the victim is further from its midpoint
    than the held noise peak, no neighbour can carry it back across."""
    bounds = []
    if share < SMALL_LATE:
        bounds.append((tau * max(RAMP * share, -math.log(1.0 - 2.0 * share)), "edge"))
    if held is not None and held < HELD_LIMIT:
        bounds.append((tau * max(RAMP * held, -math.log(1.0 - 2.0 * held)), "noise"))
    recovery = tau * math.log(1.0 + 2.0 * share)
    victim_clocks = unfolded(victim)
    holding = None
    if len(victim_clocks) == 1 and all(not aggressor["constant"] for aggressor in aggressors):
        clock = next(iter(victim_clocks))
        arrival = victim["late"]
        crossing = arrival + recovery
        bounded = True
        ends = []
        for aggressor in aggressors:
            spans = unfolded(aggressor)
            if set(spans) != {clock} or not aggressor["read"]:
                bounded = False
                break
            ends.append(spans[clock])
        if bounded:
            crossing = max([arrival] + [end for _, end in ends]) + recovery
            for cycle in range(1, CYCLES + 1):
                later = [end + cycle * periods[clock] for start, end in ends
                         if start + cycle * periods[clock] <= crossing]
                if later:
                    crossing = max(crossing, max(later) + recovery)
            if all(start + (CYCLES + 1) * periods[clock] > crossing for start, _ in ends):
                holding = crossing - arrival
    if holding is not None:
        bounds.append((holding, "held"))
    if not bounds:
        return None, "noise_failure" if held is not None else "unbounded"
    return min(bounds)


def early_shift(tau, share, victim, aggressors, periods, held=None):
    """Largest advance of the victim's first 50% crossing over factor 1"""
    bounds = []
    if share < SMALL_EARLY:
        bounds.append((tau * max(RAMP * share, math.log(1.0 + 2.0 * share)), "edge"))
    if held is not None and held < HELD_LIMIT:
        bounds.append((tau * max(RAMP * held, math.log(1.0 + 2.0 * held)), "noise"))
    victim_clocks = unfolded(victim)
    if len(victim_clocks) == 1:
        clock = next(iter(victim_clocks))
        starts = []
        for aggressor in aggressors:
            spans = unfolded(aggressor)
            if set(spans) != {clock} or not aggressor["read"]:
                starts = None
                break
            start, end = spans[clock]
            starts.append(0.0 if end - periods[clock] >= 0.0 else start)
        if starts is not None:
            bounds.append((max(0.0, victim["early"] - min(starts)), "held"))
    if not bounds:
        return None, "noise_failure" if held is not None else "unbounded"
    return min(bounds)


def window_free(victim, share, held):
    """The late and early rows of the victim's own edge and its held noise,
    which need no window: (shift, kind) a side, or (None, 'unsettled')"""
    tau = victim["late_slew"] / LN9
    late = []
    early = []
    if share < SMALL_LATE:
        late.append((tau * max(RAMP * share, -math.log(1.0 - 2.0 * share)), "edge"))
    if share < SMALL_EARLY:
        early.append((tau * max(RAMP * share, math.log(1.0 + 2.0 * share)), "edge"))
    if held is not None and held < HELD_LIMIT:
        late.append((tau * max(RAMP * held, -math.log(1.0 - 2.0 * held)), "noise"))
        early.append((tau * max(RAMP * held, math.log(1.0 + 2.0 * held)), "noise"))
    none = (None, "noise_failure" if held is not None and held >= HELD_LIMIT else "unsettled")
    return (min(late) if late else none), (min(early) if early else none)


def shifts(nets, total, pairs, periods, windows, fast_override=None, held=None):
    """Further shift of every victim with a faster neighbour that can switch
    with it. Returns rows of net, late and early shift, share, kinds and the
    count of faster neighbours."""
    rows = {}
    for name, neighbours in pairs.items():
        victim = nets.get(name)
        if victim is None or victim["constant"] or total.get(name, 0.0) <= 0.0:
            continue
        slew = victim["late_slew"]
        faster = []
        aggressors = []
        for other, coupling in neighbours.items():
            aggressor = nets.get(other)
            if aggressor is None:
                raise WindowError(f"neighbour {other} of {name} is not in the timer's table")
            if aggressor["constant"] or coupling <= 0.0:
                continue
            fast = aggressor["fast_slew"]
            if fast_override and (name, other) in fast_override:
                fast = fast_override[(name, other)]
            if fast >= slew:
                continue
            if windows is not None and not overlap(windows[name], windows[other]):
                continue
            faster.append((coupling, fast))
            aggressors.append(aggressor)
        if not faster:
            continue
        tau = slew / LN9
        share = noise_share(slew, faster, total[name])
        noise = None if held is None else held.get(name)
        late, late_kind = late_shift(tau, share, victim, aggressors, periods, noise)
        early, early_kind = early_shift(tau, share, victim, aggressors, periods, noise)
        rows[name] = (late, early, share, late_kind, early_kind, len(faster))
    return rows


def read_held(path):
    """Held noise share of every net, over all its receivers, as
    rc_noise.py writes it"""
    if not path:
        return None
    if not Path(path).exists():
        raise WindowError(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "net" not in header or "share" not in header:
        raise WindowError(f"{path} has no net and share columns")
    held = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise WindowError(f"{path}: unread line: {line}")
        held[fields[header.index("net")]] = float(fields[header.index("share")])
    return held


def period_of(net, periods):
    clocks = {clock for clock, _, _ in net["raw"]}
    return max([periods[clock] for clock in clocks if clock in periods] or [max(periods.values())])


def write_shifts(path, rows, nets, periods):
    """Unbounded shifts are written as one period of the victim's clock, so
    that every path through the victim fails."""
    with open(path, "w") as handle:
        handle.write("net\tlate_ps\tearly_ps\tshare\tlate_kind\tearly_kind\tfaster\n")
        for name in sorted(rows):
            late, early, share, late_kind, early_kind, count = rows[name]
            cap = period_of(nets[name], periods)
            late = cap if late is None else late
            early = cap if early is None else early
            handle.write(f"{name}\t{late:.3f}\t{early:.3f}\t{share:.4f}\t{late_kind}\t{early_kind}\t{count}\n")


def read_shifts(path):
    if not Path(path).exists():
        raise WindowError(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise WindowError(f"{path}: unread line: {line}")
        rows[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]), fields[4], fields[5], int(fields[6]))
    return rows


# ----------------------------------------------------------------------------
# Refined copies
# ----------------------------------------------------------------------------
def side_factors(pairs, nets, windows, nets_faster):
    """Late and early factor of each net's listing of each neighbour: 2 and
    0 where the windows overlap, 1 where they cannot. A faster neighbour
    keeps factor 1 on the victim's side, since its whole shift goes onto the
    victim's arcs."""
    factors = {}
    for name, neighbours in pairs.items():
        for other in neighbours:
            if name not in nets or other not in nets:
                raise WindowError(f"pair {name} {other} is not in the timer's table")
            if (name, other) in nets_faster or not overlap(windows[name], windows[other]):
                continue
            factors[(name, other)] = True
    return factors


def write_copies(source, targets, switching, nets):
    """One pass over the extraction writes the late and early copy: each
    capacitor line in a net's section takes that net's factor for the
    neighbour at its far node."""
    names = {}
    pin_net = {}
    total_index = {}
    # The far node's net needs every connection first, so the file is read twice.
    with open(source) as handle:
        net = None
        section = None
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                total_index[fields[1]] = net
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                pin_net[line.split()[1]] = net
            elif net is None and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    outputs = {kind: open(path, "w") for kind, path in targets.items()}
    sums = {kind: 0.0 for kind in targets}
    scale = None
    try:
        with open(source) as handle:
            section = None
            net_lines = None
            added = {}
            for line in handle:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
                if line.startswith("*D_NET"):
                    fields = line.split()
                    own = fields[1]
                    net = names.get(own, own)
                    net_lines = {kind: [] for kind in targets}
                    header = fields
                    added = {kind: 0.0 for kind in targets}
                    connected = set()
                    section = "net"
                    continue
                if net_lines is None:
                    for output in outputs.values():
                        output.write(line)
                    continue
                if line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    for kind, output in outputs.items():
                        fields = list(header)
                        fields[2] = f"{float(header[2]) + added[kind]:.6g}"
                        output.write(" ".join(fields) + "\n")
                        output.writelines(net_lines[kind])
                        output.write(line)
                    net_lines = None
                    continue
                elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                    connected.add(line.split()[1])
                elif section == "cap":
                    fields = line.split()
                    if len(fields) == 4:
                        first, second = fields[1], fields[2]
                        far = second if (first.split(":")[0] == own or first in connected) else first
                        other = names.get(far.split(":")[0]) if ":" in far else None
                        if other is None or other not in nets:
                            other = pin_net.get(far, other)
                        value = float(fields[3])
                        both = (net, other) in switching
                        for kind in targets:
                            factor = (2.0 if kind == "late" else 0.0) if both else 1.0
                            added[kind] += value * (factor - 1.0)
                            sums[kind] += value * (factor - 1.0)
                            scaled = list(fields)
                            scaled[3] = f"{value * factor:.6g}"
                            net_lines[kind].append(" ".join(scaled) + "\n")
                        continue
                for kind in targets:
                    net_lines[kind].append(line)
    finally:
        for output in outputs.values():
            output.close()
    return {kind: value * scale for kind, value in sums.items()}


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_shifts(arguments):
    """Shifts of the faster neighbours with every window overlapping"""
    total, pairs = load_pairs(arguments.spef, arguments.cache)
    nets = read_nets(arguments.nets)
    periods = read_periods(arguments.period)
    held = read_held(arguments.held)
    rows = shifts(nets, total, pairs, periods, None, held=held)
    previous = read_shifts(arguments.previous) if arguments.previous else {}

    # The shifts rest on windows read before they were applied, so they stand
    # only once they no longer grow.
    grown = 0
    for name, row in rows.items():
        before = previous.get(name)
        cap = period_of(nets[name], periods)
        late = cap if row[0] is None else row[0]
        early = cap if row[1] is None else row[1]
        if before is None or late > before[0] + arguments.tolerance or early > before[1] + arguments.tolerance:
            grown += 1
            if arguments.last:
                # The rows that no window moves still bound a victim whose
                # windows have not settled.
                late_free, early_free = window_free(nets[name], row[2], held.get(name) if held else None)
                rows[name] = (late_free[0], early_free[0], row[2], late_free[1], early_free[1]) + row[5:]
                continue
        if before is not None:
            rows[name] = (max(late, before[0]), max(early, before[1])) + row[2:]
    write_shifts(arguments.out, rows, nets, periods)
    kinds = defaultdict(int)
    for row in rows.values():
        kinds[row[3]] += 1
    print(f"si_windows: {len(rows)} victims with a faster neighbour, late shift by {dict(kinds)}, "
          f"{grown} grown since the last pass")
    # On the last pass a victim that still grows has no bound, and takes
    # one period like the unbounded ones.
    if arguments.last:
        return 0
    return 0 if grown == 0 else 3


def within_bound(rows, bound, nets, periods):
    """Refined shifts held to the bound's of the same pass, side by side.
    The refined neighbours are a subset of the bound's on the same table,
    so where the bound has a figure the refined one is no larger and the
    cap only makes that hold by construction. Where the bound has none, the
    period that it writes is no bound. A victim still growing on the last
    pass keeps none in the refined pass either, because its figure reads
    the same windows that had not settled. A refined figure of a period or
    more is written as none, as the bound's is."""
    held = {}
    for name, row in rows.items():
        limit = bound.get(name)
        if limit is None:
            raise WindowError(f"victim {name} of the refined pass has no row in the bound")
        period = period_of(nets[name], periods)
        sides = []
        for value, kind, limit_value, limit_kind in ((row[0], row[3], limit[0], limit[3]),
                                                     (row[1], row[4], limit[1], limit[4])):
            if limit_kind in ("edge", "held", "noise"):
                if value is None or value > limit_value:
                    value, kind = limit_value, limit_kind
            elif limit_kind == "unsettled":
                value, kind = None, limit_kind
            elif value is not None and value >= period:
                value, kind = None, limit_kind
            sides.append((value, kind))
        held[name] = (sides[0][0], sides[1][0], row[2], sides[0][1], sides[1][1], row[5])
    return held


def command_refine(arguments):
    """Windows, refined copies and the shifts of the faster neighbours that
    can still switch with their victims"""
    total, pairs = load_pairs(arguments.spef, arguments.cache)
    nets = read_nets(arguments.nets)
    periods = read_periods(arguments.period)
    windows = {name: windows_of(net, periods) for name, net in nets.items()}
    rows = shifts(nets, total, pairs, periods, windows, held=read_held(arguments.held))
    rows = within_bound(rows, read_shifts(arguments.bound), nets, periods)
    write_shifts(arguments.out, rows, nets, periods)

    # Pairs that keep the bound's factors
    switching = set()
    faster = set()
    for name, neighbours in pairs.items():
        victim = nets[name]
        for other in neighbours:
            if other not in nets:
                raise WindowError(f"neighbour {other} of {name} is not in the timer's table")
            if not overlap(windows[name], windows[other]):
                continue
            if not victim["constant"] and not nets[other]["constant"] and nets[other]["fast_slew"] < victim["late_slew"] \
                    and name in rows:
                faster.add((name, other))
                continue
            switching.add((name, other))
    sums = write_copies(arguments.spef, {"late": arguments.late, "early": arguments.early}, switching, total)

    # Folded windows, one row an interval. A net of no clock spans the core
    # clock's period.
    core = periods.get("clk_core", max(periods.values()))
    with open(arguments.windows, "w") as handle:
        for name in sorted(nets):
            found = windows[name]
            if found in ("quiet", "all"):
                handle.write(f"{arguments.label}\t{name}\t{found}\t0.000\t{core:.3f}\n")
            else:
                for clock, intervals in sorted(found.items()):
                    if intervals == "all":
                        handle.write(f"{arguments.label}\t{name}\t{clock}\t0.000\t{periods[clock]:.3f}\n")
                        continue
                    for low, high in intervals:
                        handle.write(f"{arguments.label}\t{name}\t{clock}\t{low:.3f}\t{high:.3f}\n")

    listed = sum(len(neighbours) for neighbours in pairs.values())
    with open(arguments.summary, "w") as handle:
        handle.write("listings\tswitching\tfaster\tlate_ff\tearly_ff\n")
        handle.write(f"{listed}\t{len(switching)}\t{len(faster)}\t{sums['late']:.4f}\t{sums['early']:.4f}\n")
    print(f"si_windows: {listed} listings, {len(switching)} switching with their neighbour, {len(faster)} faster pairs "
          f"on {len(rows)} victims; late copy {sums['late']:+.1f} fF, early {sums['early']:+.1f} fF over factor 1")
    return 0


def command_cut(arguments):
    """A test of the check: one net's latest transition cut in every row"""
    net, amount = arguments.net.rsplit(":", 1)
    lines = Path(arguments.windows).read_text().splitlines()
    cut = 0
    for index, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if fields[3] == net and fields[4] not in ("quiet",):
            fields[6] = f"{max(float(fields[5]), float(fields[6]) - float(amount)):.3f}"
            lines[index] = "\t".join(fields)
            cut += 1
    if not cut:
        print(f"si_windows: no window of {net} in {arguments.windows}")
        return 1
    Path(arguments.windows).write_text("\n".join(lines) + "\n")
    print(f"si_windows: latest transition of {net} cut by {amount} ps in {cut} rows")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Switching windows and faster neighbours of one scene")
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("windows")
    cut.add_argument("net", help="NET:PS")
    for name in ("shifts", "refine"):
        command = commands.add_parser(name)
        command.add_argument("--spef", required=True, help="extraction with every coupling capacitor kept")
        command.add_argument("--cache", default="", help="pairs kept between passes")
        command.add_argument("--nets", required=True, help="the timer's table of the scene")
        command.add_argument("--period", action="append", required=True, help="CLOCK=PS")
        command.add_argument("--out", required=True, help="shifts written")
        command.add_argument("--held", default="", help="held noise of every net (rc_noise.py)")
        if name == "shifts":
            command.add_argument("--previous", default="")
            command.add_argument("--tolerance", type=float, default=0.05)
            command.add_argument("--last", action="store_true", help="victims still growing are unbounded")
        else:
            command.add_argument("--bound", required=True, help="the bound's shifts of the same pass")
            command.add_argument("--late", required=True)
            command.add_argument("--early", required=True)
            command.add_argument("--windows", required=True)
            command.add_argument("--summary", required=True)
            command.add_argument("--label", required=True, help="grade, mode and corner, tab-separated")
    arguments = parser.parse_args()
    try:
        if arguments.command == "cut":
            return command_cut(arguments)
        if arguments.command == "shifts":
            return command_shifts(arguments)
        return command_refine(arguments)
    except WindowError as error:
        print(f"si_windows: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
