#!/usr/bin/env python3
# ============================================================================
# check_si.py : crosstalk bound on the final layout, judged
# ============================================================================
import argparse
import json
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import si_windows

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
KINDS = ("so", "f1", "xt", "f0", "rf", "r0")

# Kinds of shift that are a figure, not the period written for none
FIGURE_KINDS = ("edge", "held", "noise")
NO_BOUND_KINDS = ("unbounded", "unsettled")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def read_spef(path):
    """Ground and coupling capacitance in fF and wire resistance in ohm of
    every net, with the coupling kept by neighbour."""
    names = {}
    nets = {}
    pin_net = {}
    section = None
    net = None
    c_scale = None
    pending = []
    if not Path(path).exists():
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = {"ground": 0.0, "coupling": 0.0, "resistance": 0.0,
                             "neighbours": defaultdict(float)}
                section = "net"
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "map":
                if fields[0].startswith("*") and len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "conn":
                if fields[0] in ("*I", "*P"):
                    pin_net[fields[1]] = net
            elif section == "cap":
                if len(fields) == 3:
                    nets[net]["ground"] += float(fields[2]) * c_scale
                elif len(fields) == 4:
                    value = float(fields[3]) * c_scale
                    nets[net]["coupling"] += value
                    pending.append((net, fields[2], value))
                else:
                    raise CheckError(f"{path}: unread capacitor line: {line.strip()}")
            elif section == "res":
                if len(fields) != 4:
                    raise CheckError(f"{path}: unread resistor line: {line.strip()}")
                nets[net]["resistance"] += float(fields[3])
    if c_scale is None or not nets:
        raise CheckError(f"{path}: no capacitance unit or no nets")

    # The far node of a coupling capacitor is a node of another net, or a pin
    # that another net's connections list.
    for net, node, value in pending:
        other = names.get(node.split(":")[0])
        if other is None or other not in nets:
            other = pin_net.get(node)
        if other is None:
            raise CheckError(f"{path}: coupling node {node} of net {net} belongs to no net")
        nets[net]["neighbours"][other] += value
    return nets


def coupling_ratio(nets, name):
    net = nets.get(name)
    if net is None:
        return float("nan")
    total = net["ground"] + net["coupling"]
    return net["coupling"] / total if total > 0 else 0.0


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_routing(path, wanted):
    """Wire length by layer of the wanted nets, and which nets carry a
    non-default rule, from the DEF."""
    lengths = {name: defaultdict(float) for name in wanted}
    rules = set()
    in_nets = False
    net = None
    layer = None
    previous = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                layer = None
            if "NONDEFAULTRULE" in stripped and net is not None:
                rules.add(net)
            if stripped.startswith("- "):
                continue
            if net not in lengths:
                continue
            if not re.search(r"\b(ROUTED|NEW|FIXED)\b", stripped) and layer is None:
                continue
            for match in re.finditer(r"\b(?:ROUTED|NEW|FIXED)\s+(\S+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", stripped):
                if match.group(1):
                    layer = match.group(1)
                    previous = None
                    continue
                x, y = match.group(2), match.group(3)
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                else:
                    x = float(x)
                    y = float(y)
                previous = (x, y)
    return lengths, rules


def main_layer(lengths):
    if not lengths:
        return "-"
    return max(lengths.items(), key=lambda item: item[1])[0]


# ----------------------------------------------------------------------------
# Analysis tables
# ----------------------------------------------------------------------------
def read_table(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}: unread line: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if math.isinf(value) or abs(value) > 1e6:
        raise CheckError(f"{where}: '{text}' is no slack, nothing was timed")
    return value


def read_groups(path):
    """Worst slack of each path group of a report_checks -format end file."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    groups = {}
    kind = None
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+) group (.+)$", line.strip())
        if match:
            kind = f"{match.group(1)} {match.group(2)}"
            continue
        fields = line.split()
        if kind and len(fields) >= 4 and fields[-1] in ("(MET)", "(VIOLATED)"):
            value = float(fields[-2])
            groups[kind] = min(value, groups.get(kind, value))
    return groups


PIN_LINE = re.compile(r"^\s+((?:-?[\d.]+\s+)+)([\^v]) (\S+) \((\S+)\)$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")


def read_stages(path):
    """Largest delay of each stage (driver output pin to load pin) over the
    paths of a report_checks -format full_clock_expanded file with the
    fields slew, cap and net, and the driving cell and net of each."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    stages = {}
    driver = None
    for block in path.read_text().split("\nStartpoint: "):
        previous = None
        for line in block.splitlines():
            net_match = NET_LINE.match(line)
            if net_match and previous is not None:
                driver = (previous[0], previous[1], net_match.group(1), previous[2])
                continue
            match = PIN_LINE.match(line)
            if not match:
                if "data arrival time" in line or line.strip().startswith("clock "):
                    driver = None
                continue
            numbers = [float(value) for value in match.group(1).split()]
            delay = numbers[-2]
            pin, cell = match.group(3), match.group(4)
            if driver is not None and pin != driver[0]:
                key = (driver[0], pin)
                total = driver[3] + delay
                if key not in stages or total > stages[key][0]:
                    stages[key] = (total, driver[1], driver[2])
                driver = None
            previous = (pin, cell, delay)
    return stages


# ----------------------------------------------------------------------------
# Judging one grade
# ----------------------------------------------------------------------------
def judge_grade(grade, folder, report, nets, coupling, arguments, out, pending):
    failures = []
    listed = []
    if not report.exists():
        raise CheckError(f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    out.append(f"Grade {grade}")
    out.append("")

    # Reproduction and capacitance
    out.append("Worst slack (ps): factor 1 on sign-off's extraction and on the zero threshold, factors 2 and 0")
    out.append("alone, the bound with the faster neighbours' shifts, and the bound refined by switching windows,")
    out.append("both adjusted for the setup credit")
    out.append(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'own rc':>9} {'zero thr':>9} {'factors':>9} "
               f"{'bound':>9} {'refined':>9}")
    bound_rows = []
    refined_rows = []
    for corner in CORNERS:
        base = folder / corner
        slack = {row["scene"]: row for row in read_table(base / "slack.tsv")}
        factors_only = {row["scene"]: row for row in read_table(base / "slack_factors.tsv")}
        capacitance = {row["scene"]: row for row in read_table(base / "capacitance.tsv")}
        endpoints = read_table(base / "endpoints.tsv")
        for mode in MODES:
            for row in read_table(folder / f"{corner}_refine" / mode / "passes.tsv"):
                if row["settled"] != "1":
                    failures.append(f"{grade} {mode} {corner}: the faster neighbours' shifts still grew after "
                                    f"{row['passes']} passes, so the bound rests on windows that they moved")
        for mode in MODES:
            for kind in KINDS:
                if f"{mode}_{kind}" not in slack or f"{mode}_{kind}" not in capacitance:
                    raise CheckError(f"{base}: scene {mode}_{kind} is missing")
            if f"{mode}_xt" not in factors_only:
                raise CheckError(f"{base}: no slack of factors 2 and 0 alone in {mode}")
            for side in ("setup", "hold"):
                name = f"{side}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    raise CheckError(f"{report} gives no {name}")
                theirs = figures[name] * 1e3
                ours = number(slack[f"{mode}_so"][side], f"{base} {mode}_so {side}")
                zero = number(slack[f"{mode}_f1"][side], f"{base} {mode}_f1 {side}")
                plain = number(factors_only[f"{mode}_xt"][side], f"{base} factors {mode} {side}")
                delay = "max" if side == "setup" else "min"
                figures_by_kind = {}
                for kind in ("xt", "rf"):
                    timed = number(slack[f"{mode}_{kind}"][side], f"{base} {mode}_{kind} {side}")
                    rows = [row for row in endpoints if row["scene"] == f"{mode}_{kind}" and row["delay"] == delay]
                    adjusted = min([number(row["adjusted_ps"], base) for row in rows], default=float("inf"))
                    adjusted = min(adjusted, timed) if side == "hold" else adjusted
                    if side == "setup" and not rows:
                        adjusted = timed
                    figures_by_kind[kind] = (adjusted, rows)
                bound, rows = figures_by_kind["xt"]
                refined, refined_endpoints = figures_by_kind["rf"]
                out.append(f"{mode:6} {corner:6} {side:6} {theirs:9.2f} {ours:9.2f} {zero:9.2f} {plain:9.2f} "
                           f"{bound:9.2f} {refined:9.2f}")
                # Refined against the bound, on the adjusted figure and the timer's own
                bound_timed = number(slack[f"{mode}_xt"][side], f"{base} {mode}_xt {side}")
                refined_timed = number(slack[f"{mode}_rf"][side], f"{base} {mode}_rf {side}")
                for label, first, second in (("adjusted", bound, refined), ("timed", bound_timed, refined_timed)):
                    if second < first - arguments.order_ps:
                        failures.append(f"{grade} {mode} {corner} {side}: refined worse than the bound, {label} "
                                        f"{second:.2f} ps against {first:.2f} ps")
                if abs(ours - theirs) > arguments.match_ps:
                    failures.append(f"{grade} {mode} {corner} {side}: factor 1 on sign-off's extraction gives "
                                    f"{ours:.2f} ps against sign-off's {theirs:.2f} ps, over {arguments.match_ps} ps apart")
                judged = side == "hold" or corner == "SS"
                if judged and refined < 0:
                    key = f"crosstalk-{side}-{grade}-{mode}-{corner}"
                    count = sum(1 for row in refined_endpoints if float(row["adjusted_ps"]) < 0)
                    message = (f"{key}: {mode} {corner} {side} refined: {refined:.2f} ps, "
                               f"{count} endpoints below zero (bound {bound:.2f} ps)")
                    (listed if key in pending else failures).append(message)
                bound_rows.append((mode, corner, side, rows))
                refined_rows.append((mode, corner, side, refined_endpoints))

            # The refined copies' sums come from the script that wrote them.
            summary = read_table(folder / f"{corner}_refine" / mode / "refined.tsv")
            if len(summary) != 1:
                raise CheckError(f"{folder}/{corner}_refine/{mode}/refined.tsv holds no summary")
            refined_late = number(summary[0]["late_ff"], base)
            refined_early = number(summary[0]["early_ff"], base)
            reference = capacitance[f"{mode}_f1"]
            for kind, late_due, early_due, label in (
                    ("xt", (arguments.late - 1.0) * coupling, (arguments.early - 1.0) * coupling, "the bound's factors"),
                    ("f0", (arguments.early - 1.0) * coupling, (arguments.early - 1.0) * coupling, "the bound's factors"),
                    ("rf", refined_late, refined_early, "the refined factors"),
                    ("r0", refined_early, refined_early, "the refined factors")):
                row = capacitance[f"{mode}_{kind}"]
                for side, due in (("late", late_due), ("early", early_due)):
                    shift = number(row[f"{side}_ff"], base) - number(reference[f"{side}_ff"], base)
                    if abs(shift - due) > 1e-3 * coupling:
                        failures.append(f"{grade} {mode} {corner} scene {mode}_{kind} {side} side holds "
                                        f"{shift:+.1f} fF over factor 1, not the {due:+.1f} fF of {label}")
                    elif mode == "func":
                        out.append(f"    capacitance {corner} {kind} {side}: {shift:+.1f} fF over factor 1, "
                                   f"due {due:+.1f} fF")

            # Refined factors within the bound's
            late_bound = number(capacitance[f"{mode}_xt"]["late_ff"], base)
            early_bound = number(capacitance[f"{mode}_xt"]["early_ff"], base)
            late_refined = number(capacitance[f"{mode}_rf"]["late_ff"], base)
            early_refined = number(capacitance[f"{mode}_rf"]["early_ff"], base)
            if late_refined > late_bound + 1e-3 or early_refined < early_bound - 1e-3:
                failures.append(f"{grade} {mode} {corner}: refined scene holds {late_refined:.1f} fF late and "
                                f"{early_refined:.1f} fF early, outside the bound's {late_bound:.1f} and "
                                f"{early_bound:.1f} fF")
    out.append("")

    # Path groups
    out.append("Worst slack by path group (ps), with the timer's credit: factor 1 on sign-off's extraction, the bound,")
    out.append("the refined bound")
    for corner in CORNERS:
        base = folder / corner
        for mode in MODES:
            for delay in ("max", "min"):
                groups = [read_groups(base / f"groups_{mode}_{kind}_{delay}.rpt") for kind in ("so", "xt", "rf")]
                names = set()
                for found in groups:
                    names |= set(found)
                for group in sorted(names):
                    values = " ".join(f"{found.get(group, float('nan')):9.2f}" for found in groups)
                    out.append(f"    {mode:6} {corner:3} {group:40} {values}")
                    group_bound = groups[1].get(group)
                    group_refined = groups[2].get(group)
                    if group_bound is None or group_refined is None:
                        continue
                    if group_refined < group_bound - arguments.order_ps:
                        failures.append(f"{grade} {mode} {corner} {group}: refined worse than the bound, "
                                        f"{group_refined:.2f} ps against {group_bound:.2f} ps")
    out.append("")

    # Worst endpoints, and what each step gave them
    for title, found in (("at the bound", bound_rows), ("refined", refined_rows)):
        out.append(f"Worst endpoints {title} (ps): slack with the timer's credit, adjusted, credit taken off at setup")
        for mode, corner, side, rows in found:
            if side == "setup" and corner != "SS":
                continue
            ordered = sorted(rows, key=lambda row: float(row["adjusted_ps"]))[:5]
            for row in ordered:
                credit = f"{float(row['credit_ps']):6.2f}" if side == "setup" else "     -"
                out.append(f"    {mode:6} {corner:3} {side:5} {float(row['slack_ps']):8.2f} "
                           f"{float(row['adjusted_ps']):8.2f} {credit} {row['endpoint']} from {row['startpoint']}")
        out.append("")
    steps(grade, folder, bound_rows, refined_rows, out)
    return failures, listed


def steps(grade, folder, bound_rows, refined_rows, out):
    """Slack of the bound's ten worst endpoints with factors 2 and 0 alone,
    with the faster neighbours' shifts, and refined by windows"""
    out.append(f"Worst endpoints of the bound by step, {grade} (ps, timer's credit kept): factors 2 and 0 alone, "
               f"with the faster neighbours' shifts, refined")
    refined = {}
    for mode, corner, side, rows in refined_rows:
        for row in rows:
            refined[(mode, corner, side, row["endpoint"])] = float(row["slack_ps"])
    for mode, corner, side, rows in bound_rows:
        if side == "setup" and corner != "SS":
            continue
        plain = {row["endpoint"]: float(row["slack_ps"])
                 for row in read_table(folder / corner / "endpoints_factors.tsv")
                 if row["scene"] == f"{mode}_xt" and row["delay"] == ("max" if side == "setup" else "min")}
        for row in sorted(rows, key=lambda row: float(row["slack_ps"]))[:10]:
            before = plain.get(row["endpoint"], float("nan"))
            after = refined.get((mode, corner, side, row["endpoint"]), float("nan"))
            out.append(f"    {mode:6} {corner:3} {side:5} {before:9.2f} {float(row['slack_ps']):9.2f} {after:9.2f} "
                       f"{row['endpoint']}")
    out.append("")


def victims(folder, nets, def_path, out):
    """The stages that the bound slows or speeds most on the worst paths."""
    changes = []
    for corner, delay, sign in (("SS", "max", 1.0), ("FF", "min", -1.0)):
        for mode in MODES:
            before = read_stages(folder / corner / f"paths_{mode}_f1_{delay}.rpt")
            after = read_stages(folder / corner / f"paths_{mode}_xt_{delay}.rpt")
            for key, (value, cell, net) in after.items():
                if key in before:
                    changes.append((sign * (value - before[key][0]), corner, mode, net, cell, key))
    wanted = {change[3] for change in changes}
    lengths, _ = read_routing(def_path, wanted)
    for title, corner in (("slowed at SS (late side)", "SS"), ("sped up at FF (early side)", "FF")):
        out.append(f"Victims {title}: change of stage delay (ps), coupling ratio, driver, main layer")
        best = {}
        for change in changes:
            if change[1] != corner:
                continue
            if change[3] not in best or change[0] > best[change[3]][0]:
                best[change[3]] = change
        for change in sorted(best.values(), key=lambda item: -item[0])[:20]:
            out.append(f"    {change[0]:7.2f} {coupling_ratio(nets, change[3]):5.2f} {change[4]:26} "
                       f"{main_layer(lengths.get(change[3], {})):4} {change[3]}")
        out.append("")


def clock_levels(folder, nets, def_path, out):
    """Coupling and the bound's stage delay change of the clock nets by level."""
    tree = read_table(folder / "SS" / "clock_nets.tsv")
    _, rules = read_routing(def_path, set())
    for corner, side in (("SS", "late"), ("FF", "early")):
        arrivals = defaultdict(dict)
        for row in read_table(folder / corner / "clock_pins.tsv"):
            if row["scene"].startswith("func_"):
                arrivals[row["pin"]][row["scene"]] = float(row[f"{side}_ps"])
        loads = defaultdict(list)
        for row in read_table(folder / corner / "clock_pins.tsv"):
            if row["scene"] == "func_f1" and row["role"] != "driver":
                loads[row["net"]].append(row["pin"])
        levels = defaultdict(list)
        for row in tree:
            net = row["net"]
            if net in rules:
                level = "trunk"
            elif row["gated"] == "1":
                level = "gated"
            elif int(row["sinks"]) > 0:
                level = "leaf"
            else:
                level = "branch"
            driver = row["driver"]
            source = None
            if "/" in driver:
                instance = driver.rsplit("/", 1)[0]
                for pin_name in ("A", "CLK"):
                    if f"{instance}/{pin_name}" in arrivals:
                        source = f"{instance}/{pin_name}"
            change = float("nan")
            if source and loads[net]:
                stage = {}
                for kind in ("f1", "xt"):
                    scene = f"func_{kind}"
                    values = [arrivals[pin][scene] for pin in loads[net] if scene in arrivals[pin]]
                    if values and scene in arrivals[source]:
                        stage[kind] = (max(values) if side == "late" else min(values)) - arrivals[source][scene]
                if len(stage) == 2:
                    change = stage["xt"] - stage["f1"]
            levels[level].append((coupling_ratio(nets, net), change))
        out.append(f"Clock nets by level, func mode, {side} side at {corner}: count, coupling ratio mean and "
                   f"largest, stage delay change at the bound mean and largest (ps)")
        for level in ("trunk", "branch", "leaf", "gated"):
            items = levels.get(level, [])
            ratios = [item[0] for item in items if not math.isnan(item[0])]
            moves = [item[1] for item in items if not math.isnan(item[1])]
            if not items:
                out.append(f"    {level:7} none")
                continue
            extreme = max(moves, key=abs) if moves else float("nan")
            out.append(f"    {level:7} {len(items):5d} {statistics.mean(ratios) if ratios else float('nan'):6.2f} "
                       f"{max(ratios) if ratios else float('nan'):6.2f} "
                       f"{statistics.mean(moves) if moves else float('nan'):7.2f} {extreme:7.2f}")
        out.append("")


def clock_figures(grade, folder, out):
    """Port-register skew about the mean register arrival of each clock, and
    the largest sink slew, at factor 1 and at the bound."""
    for corner in CORNERS:
        base = folder / corner
        root = {row["net"]: row.get("clock", "-") for row in read_table(base / "clock_nets.tsv")}
        sinks = defaultdict(dict)
        clock_of = {}
        for row in read_table(base / "clock_pins.tsv"):
            if row["role"] == "sink" and row["pin"].endswith("/CLK") and row["scene"].startswith("func_"):
                sinks[row["pin"]][row["scene"]] = float(row["late_ps"])
                clock_of[row["pin"]] = root.get(row["net"], "-")
        registers = {row["register_clock_pin"] for row in read_table(base / "port_registers.tsv")}
        slews = defaultdict(float)
        for row in read_table(base / "clock_slew.tsv"):
            if row["scene"].startswith("func_"):
                slews[row["scene"]] = max(slews[row["scene"]], float(row["slew_ps"]))
        for clock in ("clk_core", "clk_fill"):
            pins = [pin for pin in sinks if clock_of[pin] == clock]
            ports = [pin for pin in pins if pin in registers]
            for kind in ("so", "xt"):
                scene = f"func_{kind}"
                late = [sinks[pin][scene] for pin in pins if scene in sinks[pin]]
                mean = statistics.mean(late) if late else float("nan")
                spread = max((abs(sinks[pin][scene] - mean) for pin in ports if scene in sinks[pin]),
                             default=float("nan"))
                out.append(f"    {grade:8} {corner:3} {clock:9} {kind:3} mean {mean:7.2f} ps, {len(ports):4d} port "
                           f"registers within {spread:6.2f} ps, largest sink slew {slews.get(scene, float('nan')):6.2f} ps")
    out.append("")


def port_shifts(grade, folder, rows, out):
    """What the refined bound takes from each port's worst setup and hold
    slack, by mode and corner, for the parent constraints to carry."""
    largest = {}
    for corner in CORNERS:
        for row in read_table(folder / corner / "ports.tsv"):
            if row["direction"] not in ("input", "output"):
                continue
            shifts = {}
            for check in ("setup", "hold"):
                before, after = row[f"so_{check}"], row[f"rf_{check}"]
                if before == "-" or after == "-":
                    shifts[check] = 0.0
                    continue
                shifts[check] = max(0.0, float(before) - float(after))
                key = (row["mode"], corner, check)
                if key not in largest or shifts[check] > largest[key][0]:
                    largest[key] = (shifts[check], row["port"])
            rows.append((grade, row["mode"], corner, row["port"], row["direction"], shifts["setup"], shifts["hold"]))
    out.append(f"Largest port shift at the refined bound, {grade} (ps)")
    for (mode, corner, check), (value, port) in sorted(largest.items()):
        out.append(f"    {mode:6} {corner:3} {check:5} {value:7.2f} {port}")
    out.append("")


# ----------------------------------------------------------------------------
# Windows and faster neighbours
# ----------------------------------------------------------------------------
def read_windows(path):
    """Folded windows by grade, mode and corner, then net and clock"""
    rows = read_table(Path(path))
    found = defaultdict(lambda: defaultdict(list))
    for row in rows:
        key = (row["grade"], row["mode"], row["corner"])
        found[key][row["net"]].append((row["clock"], number(row["start_ps"], path), number(row["end_ps"], path)))
    return found


def as_windows(rows, periods):
    """A net's rows of the windows file in the form that the refinement uses"""
    clocks = {clock for clock, _, _ in rows}
    if "quiet" in clocks:
        return "quiet"
    if "all" in clocks:
        return "all"
    found = {}
    for clock, start, end in rows:
        if clock not in periods:
            return "all"
        if found.get(clock) == "all":
            continue
        if start <= 0.0 and end >= periods[clock]:
            found[clock] = "all"
        else:
            found.setdefault(clock, []).append((start, end))
    return found


def inside(interval, intervals):
    low, high = interval
    return any(start - 1e-3 <= low and high <= end + 1e-3 for start, end in intervals)


def check_windows(grade, folder, windows, pairs, fast_override, out, held=None, finite=None):
    """Every net's window in the file must contain the timer's at the bound,
    the refined copies must hold exactly the coupling that the file leaves
    switching, and every victim must carry the shift of each faster
    neighbour that the file lets switch with it."""
    failures = []
    total, neighbours = pairs
    for corner in CORNERS:
        for mode in MODES:
            base = folder / f"{corner}_refine" / mode
            periods = {row["clock"]: number(row["period_ps"], base) for row in read_table(base / "clocks.tsv")}
            if (grade, mode, corner) not in windows:
                raise CheckError(f"the windows file has no rows of {grade} {mode} {corner}")
            filed = windows[(grade, mode, corner)]
            nets = si_windows.read_nets(base / "nets_xt.tsv")
            cut = []
            for name, net in nets.items():
                if name not in filed:
                    cut.append(f"{name} has no window")
                    continue
                given = as_windows(filed[name], periods)
                timed = si_windows.windows_of(net, periods)
                if given == "all" or timed == "quiet":
                    continue
                if given == "quiet" or timed == "all":
                    cut.append(f"{name} switches but is filed as {given if given == 'quiet' else 'windowed'}")
                    continue
                for clock, intervals in timed.items():
                    if clock not in given:
                        cut.append(f"{name} has no window of {clock}")
                    elif given[clock] == "all":
                        continue
                    elif intervals == "all":
                        cut.append(f"{name} switches all through the {clock} period, filed shorter")
                    else:
                        for interval in intervals:
                            if not inside(interval, given[clock]):
                                cut.append(f"{name} switches over {interval[0]:.1f} to {interval[1]:.1f} ps of {clock}, "
                                           f"outside its filed window")
            for item in cut[:5]:
                failures.append(f"{grade} {mode} {corner}: {item}")
            if len(cut) > 5:
                failures.append(f"{grade} {mode} {corner}: {len(cut) - 5} more nets whose timed window the file cuts")

            # The coupling that keeps the bound's factors
            filed_windows = {name: as_windows(filed.get(name, [("all", 0.0, 0.0)]), periods) for name in nets}
            applied = si_windows.read_shifts(base / "shifts_rf.tsv")
            switching = 0.0
            for name, others in neighbours.items():
                victim = nets[name]
                for other, coupling in others.items():
                    if not si_windows.overlap(filed_windows[name], filed_windows[other]):
                        continue
                    faster = (not victim["constant"] and not nets[other]["constant"]
                              and nets[other]["fast_slew"] < victim["late_slew"] and name in applied)
                    if not faster:
                        switching += coupling
            summary = read_table(base / "refined.tsv")[0]
            late = number(summary["late_ff"], base)
            if abs(late - switching) > 1e-3 * max(switching, 1.0):
                failures.append(f"{grade} {mode} {corner}: the windows file leaves {switching:.1f} fF switching at "
                                f"the bound's factors, the refined copies {late:.1f} fF")

            # Shifts of the faster neighbours
            override = {pair: slew for pair, slew in fast_override.items()}
            required = si_windows.shifts(nets, total, neighbours, periods, filed_windows, override, held=held)
            bound = si_windows.read_shifts(base / "shifts_xt.tsv")
            short = []
            for name, row in required.items():
                cap = si_windows.period_of(nets[name], periods)
                late_needed = cap if row[0] is None else row[0]
                early_needed = cap if row[1] is None else row[1]

                # Where the bound has no figure, the refined pass writes the
                # period as the bound does: always if the victim was still
                # growing, since its figure reads the same unsettled windows.
                limit = bound.get(name)
                if limit is not None:
                    if limit[3] == "unsettled":
                        late_needed = cap
                    elif limit[3] not in FIGURE_KINDS:
                        late_needed = min(late_needed, cap)
                    if limit[4] == "unsettled":
                        early_needed = cap
                    elif limit[4] not in FIGURE_KINDS:
                        early_needed = min(early_needed, cap)
                late_given, early_given = applied.get(name, (0.0, 0.0))[:2]
                if late_needed > late_given + 0.01 or early_needed > early_given + 0.01:
                    short.append(f"victim {name} with {row[5]} faster neighbours needs {late_needed:.2f} ps late and "
                                 f"{early_needed:.2f} ps early past factor 1, and carries {late_given:.2f} and "
                                 f"{early_given:.2f} ps")
            for item in short[:5]:
                failures.append(f"{grade} {mode} {corner}: {item}")
            if len(short) > 5:
                failures.append(f"{grade} {mode} {corner}: {len(short) - 5} more victims short of their shift")

            # Refined shifts within the bound's
            over = []
            for name, row in applied.items():
                limit = bound.get(name)
                if limit is None:
                    over.append(f"victim {name} has a refined shift and none at the bound")
                elif row[0] > limit[0] + 0.01 or row[1] > limit[1] + 0.01:
                    over.append(f"victim {name} carries {row[0]:.2f} ps late and {row[1]:.2f} ps early refined "
                                f"({row[3]}, {row[4]}), over the bound's {limit[0]:.2f} and {limit[1]:.2f} ps "
                                f"({limit[3]}, {limit[4]})")
            for item in over[:5]:
                failures.append(f"{grade} {mode} {corner}: {item}")
            if len(over) > 5:
                failures.append(f"{grade} {mode} {corner}: {len(over) - 5} more victims over the bound's shift")
            kinds = defaultdict(int)
            early_kinds = defaultdict(int)
            for row in applied.values():
                kinds[row[3]] += 1
                early_kinds[row[4]] += 1
            largest = max(applied.items(), key=lambda item: item[1][0], default=None)
            out.append(f"    {grade} {corner} {mode}: {len(nets)} nets, {len(applied)} victims with a faster "
                       f"neighbour that can switch with them, late shift by kind {dict(sorted(kinds.items()))}, "
                       f"early by kind {dict(sorted(early_kinds.items()))}, "
                       f"largest {largest[1][0]:.1f} ps on {largest[0]}" if largest else "")

            # A finite bound: every victim a finite shift, or a noise failure
            if finite is not None:
                finite[(grade, mode, corner)] = sum(
                    1 for row in applied.values() if row[3] in NO_BOUND_KINDS or row[4] in NO_BOUND_KINDS)
                finite[(grade, mode, corner, "noise")] = sum(
                    1 for row in applied.values() if "noise_failure" in (row[3], row[4]))
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Judges the crosstalk bound of the final layout")
    parser.add_argument("--spef", required=True, help="extraction with every coupling capacitor kept")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--grade", action="append", required=True,
                        help="NAME=ANALYSIS_FOLDER=SIGNOFF_REPORT, once for each speed grade")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--late", type=float, default=2.0)
    parser.add_argument("--early", type=float, default=0.0)
    parser.add_argument("--match-ps", type=float, default=0.5)
    parser.add_argument("--order-ps", type=float, default=0.01,
                        help="rounding allowed between the refined and the bound's worst slack")
    parser.add_argument("--report", required=True)
    parser.add_argument("--shifts", required=True, help="table of each port's shift at the bound, written")
    parser.add_argument("--windows", required=True, help="switching windows of every grade, mode and corner")
    parser.add_argument("--held", required=True, help="held noise of every net (rc_noise.py)")
    parser.add_argument("--fast-pair", action="append", default=[],
                        help="VICTIM:NEIGHBOUR:PS, a neighbour's fastest edge taken as given, for a test")
    arguments = parser.parse_args()

    failures = []
    listed = []
    out = []
    try:
        pending = set()
        for line in Path(arguments.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
        nets = read_spef(arguments.spef)
        coupling = sum(net["coupling"] for net in nets.values())
        ground = sum(net["ground"] for net in nets.values())
        out.append(f"Parasitics: {len(nets)} nets, {coupling / 1e3:.3f} pF of coupling listed over all nets, "
                   f"{ground / 1e3:.3f} pF to ground")
        out.append(f"Bound: coupling factor {arguments.late:g} late, {arguments.early:g} early")
        out.append("")
        for grade in arguments.grade:
            parts = grade.split("=")
            if len(parts) != 3:
                raise CheckError(f"--grade {grade} is not NAME=FOLDER=REPORT")
            name, folder, report = parts
            failed, open_items = judge_grade(name, Path(folder), Path(report), nets, coupling, arguments, out, pending)
            failures += failed
            listed += open_items
        # Windows and faster neighbours
        fast_override = {}
        for item in arguments.fast_pair:
            victim, neighbour, slew = item.rsplit(":", 2)
            fast_override[(victim, neighbour)] = float(slew)
        windows = read_windows(arguments.windows)
        pairs = si_windows.load_pairs(arguments.spef, str(Path(arguments.windows).with_name("pairs.pickle")))
        for victim, neighbour in fast_override:
            if neighbour not in pairs[1].get(victim, {}):
                raise CheckError(f"--fast-pair: {neighbour} is no neighbour of {victim}")
        out.append("Faster neighbours")
        held = si_windows.read_held(arguments.held)
        finite = {}
        for grade in arguments.grade:
            name, folder = grade.split("=")[:2]
            failures += check_windows(name, Path(folder), windows, pairs, fast_override, out, held, finite)
        out.append("")
        out.append("Finite bound: victims without a finite shift that is no noise failure, and noise failures")
        for key in sorted(item for item in finite if len(item) == 3):
            grade_name, mode, corner = key
            count = finite[key]
            line = (f"    {grade_name} {mode} {corner}: {count} without a finite shift, "
                    f"{finite[key + ('noise',)]} noise failures")
            pending_key = f"crosstalk-finite-{grade_name}-{mode}-{corner}"
            if count and pending_key in pending:
                listed.append(f"{pending_key}: {count} victims without a finite shift")
                line += f" (listed as {pending_key})"
            elif count:
                failures.append(f"{grade_name} {mode} {corner}: {count} victims without a finite shift")
            elif pending_key in pending:
                failures.append(f"{pending_key} is listed, but every victim of the scene has a finite shift")
            out.append(line)
        out.append("")

        first = Path(arguments.grade[0].split("=")[1])
        victims(first, nets, arguments.def_path, out)
        clock_levels(first, nets, arguments.def_path, out)
        shifts = []
        for grade in arguments.grade:
            port_shifts(grade.split("=")[0], Path(grade.split("=")[1]), shifts, out)
        with open(arguments.shifts, "w") as handle:
            handle.write("grade\tmode\tcorner\tport\tdirection\tsetup_ps\thold_ps\n")
            for row in shifts:
                handle.write("\t".join(row[:5]) + f"\t{row[5]:.2f}\t{row[6]:.2f}\n")
        out.append("Clock arrival at the registers (late) and sink slew, func mode")
        for grade in arguments.grade:
            clock_figures(grade.split("=")[0], Path(grade.split("=")[1]), out)
    except (CheckError, si_windows.WindowError) as error:
        failures.append(str(error))

    # A listed row with nothing failing under it must go.
    for key in sorted(key for key in pending if key.startswith(("crosstalk-setup-", "crosstalk-hold-"))):
        if not any(item.startswith(f"{key}:") for item in listed):
            failures.append(f"{key} is listed in {arguments.pending}, but nothing fails under it")

    out += [f"LISTED in signoff/pending: {item}" for item in listed]
    out += [f"FAIL: {item}" for item in failures]
    Path(arguments.report).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    if failures:
        print("check-si: FAIL")
        return 1
    print("check-si: PASS" + (" with listed items" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
