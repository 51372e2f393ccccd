#!/usr/bin/env python3
# ============================================================================
# si_causes.py : crosstalk bound misses by cause, and slowed stages
# ============================================================================
import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_si import CheckError, read_routing, read_spef, read_table  # noqa: E402

MODES = ("func", "shift")
CLASSES = ("port", "scan", "gate", "clock", "weak", "other")


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
LINE = re.compile(r"^\s*((?:-?[\d.]+\s+){2,4})([\^v]) (\S+) \((\S+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
VALUE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+)$")


def read_paths(path, arcs=None):
    """Each path of a report_checks -format full_clock_expanded file with the
    fields slew, cap, input_pins and net, by endpoint pin: slack, launch and
    capture clock arrival at the register pins, the reconvergence line and
    the data stages (driver pin, cell, net, load, slew, cell and wire delay)."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    paths = {}
    for block in path.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        record = {"startpoint": start, "stages": [], "launch": None, "capture": None, "crpr": 0.0,
                  "launch_pin": None, "capture_pin": None,
                  "slack": None, "endpoint": None, "end_cell": "-", "group": "-", "arrival": None}
        section = "launch"
        stage = None
        last_pin = None
        for line in lines:
            if line.startswith("Path Group: "):
                record["group"] = line[len("Path Group: "):].strip()
                continue
            if line.rstrip().endswith("data arrival time") and section == "data":
                record["arrival"] = float(line.split()[0])
                section = "capture"
                stage = None
                continue
            if line.rstrip().endswith(("(VIOLATED)", "(MET)")):
                record["slack"] = float(line.split()[0])
                continue
            net = NET.match(line)
            if net:
                if stage is not None:
                    stage["net"] = net.group(1)
                continue
            match = LINE.match(line)
            if match:
                numbers = [float(value) for value in match.group(1).split()]
                pin, cell = match.group(3), match.group(4)
                has_cap = len(numbers) == 4
                slew, delay, time = numbers[-3], numbers[-2], numbers[-1]
                if section == "launch":
                    if not has_cap:
                        record["launch_pin"] = pin
                    if pin.startswith(start + "/") and not has_cap:
                        record["launch"] = time
                        section = "data"
                        last_pin = pin
                        continue
                    if pin != start:
                        continue
                    section = "data"
                if section == "data":
                    if has_cap:
                        stage = {"pin": pin, "from": last_pin, "edge": match.group(2), "cell": cell, "net": None,
                                 "cap": numbers[0], "slew": slew, "cell_delay": delay, "wire_delay": 0.0,
                                 "load": None, "load_slew": slew}
                        record["stages"].append(stage)
                    else:
                        if stage is not None and stage["load"] is None:
                            stage["wire_delay"] = delay
                            stage["load"] = pin
                            stage["load_slew"] = slew
                        record["endpoint"] = pin
                        record["end_cell"] = cell
                    last_pin = pin
                elif section == "capture" and not has_cap:
                    record["capture"] = time
                    record["capture_pin"] = pin
                continue
            value = VALUE.match(line)
            if value:
                label = re.sub(r"^[\^v] ", "", value.group(3).strip())
                if section == "launch" and label == "input external delay":
                    record["launch"] = float(value.group(2))
                elif section == "capture" and label == "clock reconvergence pessimism":
                    record["crpr"] = float(value.group(1))
        if record["endpoint"] is None or record["slack"] is None or record["arrival"] is None:
            raise CheckError(f"{path}: path from {start} has no endpoint, arrival or slack")
        if arcs is not None:
            for stage in record["stages"]:
                arcs.setdefault((stage["from"], stage["pin"], stage["edge"], stage["load"]), stage)

        # An endpoint can head several paths, one in each path group, and the worst stands.
        known = paths.get(record["endpoint"])
        if known is None or record["slack"] < known["slack"]:
            paths[record["endpoint"]] = record
    return paths


# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
def drive_strength(cell):
    """The xN of a kit cell name, xp33 as 0.33"""
    match = re.search(r"x(p?\d+)f?_ASAP7", cell)
    if not match:
        return float("nan")
    text = match.group(1)
    return float("0." + text[1:]) if text.startswith("p") else float(text)


def is_repeater(cell):
    return cell.startswith(("INV", "BUF"))


def endpoint_group(endpoint, startpoint, end_cell):
    """Bus, unit and pin of an endpoint, indices taken out"""
    def bare(name):
        return re.sub(r"\[\d+\]", "", name)
    if "/" not in startpoint:
        return f"from {bare(startpoint)}"
    if "/" not in endpoint:
        return f"to {bare(endpoint)}"
    instance, pin = endpoint.rsplit("/", 1)
    if end_cell.startswith("fakeram"):
        return f"SRAM {bare(pin)}"
    unit = bare(instance).split("$")[0]
    parts = unit.split(".")
    return f"{'.'.join(parts[:-1]) if len(parts) > 1 else parts[0]} {pin}"


# ----------------------------------------------------------------------------
# Stages of one path at factor 1 and at the bound
# ----------------------------------------------------------------------------
def stage_changes(arcs_f1, path_xt):
    """Change of each stage (driver cell and its wire to the path's load)
    from factor 1 to the bound, with the change of the slew at the driver's
    input. The worst path to an endpoint can differ between the factors, so
    each arc is looked up among every factor-1 path. The driver's arc
    carries its own load and the slew that the wire before it hands on, so
    the changes of a path add up to its arrival change."""
    changes = []
    previous = None
    for index, stage in enumerate(path_xt["stages"]):
        other = arcs_f1.get((stage["from"], stage["pin"], stage["edge"], stage["load"]))
        if other is not None and stage["net"] is not None:
            change = (stage["cell_delay"] + stage["wire_delay"]) - (other["cell_delay"] + other["wire_delay"])
            slew_in = 0.0 if previous is None else previous[1]["load_slew"] - previous[0]["load_slew"]
            changes.append({"change": change, "before": other, "after": stage, "index": index,
                            "slew_in": slew_in})
            previous = (other, stage)
        else:
            previous = None
    return changes


def read_clock_pins(path):
    """Late and early rising arrival of every clock tree pin by scene"""
    arrivals = defaultdict(dict)
    for row in read_table(path):
        arrivals[row["pin"]][row["scene"]] = (float(row["late_ps"]), float(row["early_ps"]))
    return arrivals


def clock_change(arrivals, path_xt, common, mode, check):
    """What the clock paths take from the slack between factor 1 and the
    bound: the launch and capture arrivals of the path at the bound, and the
    reconvergence credit at their common pin, each at both factors"""
    def shift(pin, side):
        if pin is None:
            return 0.0
        scenes = arrivals.get(pin, {})
        if f"{mode}_f1" not in scenes or f"{mode}_xt" not in scenes:
            raise CheckError(f"no clock arrival at {pin} in {mode}_f1 and {mode}_xt")
        return scenes[f"{mode}_xt"][side] - scenes[f"{mode}_f1"][side]
    if path_xt["launch_pin"] is None and path_xt["capture_pin"] is None:
        return None
    credit = 0.0
    if common not in ("", "-"):
        credit = shift(common, 0) - shift(common, 1)
    if check == "max":
        return shift(path_xt["capture_pin"], 1) - shift(path_xt["launch_pin"], 0) + credit
    return shift(path_xt["launch_pin"], 1) - shift(path_xt["capture_pin"], 0) + credit


# ----------------------------------------------------------------------------
# Failing endpoints by cause
# ----------------------------------------------------------------------------
def classify(row, path_f1, path_xt, arcs_f1, arrivals, check, mode, lengths, arguments):
    """Cause of one endpoint's miss, by the first rule that holds"""
    adjusted = float(row["adjusted_ps"])
    credit = float(row["credit_ps"]) if check == "max" else 0.0
    sign = 1.0 if check == "max" else -1.0
    clock = clock_change(arrivals, path_xt, row["common_pin"], mode, check)
    changes = stage_changes(arcs_f1, path_xt)
    by_index = {item["index"]: item["change"] for item in changes}
    counted = set()
    for item in changes:
        stage = item["after"]
        if drive_strength(stage["cell"]) <= arguments.weak_drive and \
                sum(lengths.get(stage["net"], {}).values()) >= arguments.long_wire:
            counted.update((item["index"], item["index"] + 1))
    weak = sum(sign * by_index.get(index, 0.0) for index in counted)
    same = None
    if clock is not None and path_f1["startpoint"] == path_xt["startpoint"] and \
            [(stage["pin"], stage["edge"]) for stage in path_f1["stages"]] == \
            [(stage["pin"], stage["edge"]) for stage in path_xt["stages"]] and \
            None not in (path_f1["launch"], path_f1["capture"], path_xt["launch"], path_xt["capture"]):
        timer = (path_xt["launch"] - path_f1["launch"]) - (path_xt["capture"] - path_f1["capture"]) \
            - (path_xt["crpr"] - path_f1["crpr"])
        same = clock - (-timer if check == "max" else timer)
    found = {"adjusted": adjusted, "f1": path_f1["slack"], "xt": path_xt["slack"], "same": same,
             "clock": float("nan") if clock is None else clock - credit, "weak": weak}
    endpoint, startpoint = row["endpoint"], row["startpoint"]
    pin = endpoint.rsplit("/", 1)[-1]
    if "/" not in startpoint or "/" not in endpoint:
        cause = "port"
    elif mode == "func" and pin in ("SI", "SE"):
        cause = "scan"
    elif path_xt["end_cell"].startswith("ICG"):
        cause = "gate"
    elif clock is not None and adjusted - (clock - credit) >= 0.0:
        cause = "clock"
    elif weak >= -adjusted:
        cause = "weak"
    else:
        cause = "other"
    found["cause"] = cause
    found["both"] = clock is not None and weak - (clock - credit) >= -adjusted
    return found


def failing_rows(folder, corner):
    rows = []
    for row in read_table(folder / "endpoints.tsv"):
        mode = row["scene"].split("_")[0]
        if row["delay"] == "max" and corner != "SS":
            continue
        if float(row["adjusted_ps"]) < 0.0:
            rows.append((mode, row))
    return rows


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def least_squares(columns, target):
    """Coefficients of target on columns through the origin"""
    size = len(columns)
    matrix = [[sum(a * b for a, b in zip(columns[i], columns[j])) for j in range(size)] for i in range(size)]
    vector = [sum(a * b for a, b in zip(columns[i], target)) for i in range(size)]
    for i in range(size):
        pivot = matrix[i][i]
        if abs(pivot) < 1e-12:
            raise CheckError("stage fit is singular")
        for j in range(i + 1, size):
            factor = matrix[j][i] / pivot
            for k in range(i, size):
                matrix[j][k] -= factor * matrix[i][k]
            vector[j] -= factor * vector[i]
    result = [0.0] * size
    for i in reversed(range(size)):
        result[i] = (vector[i] - sum(matrix[i][k] * result[k] for k in range(i + 1, size))) / matrix[i][i]
    return result


def correlation(first, second):
    if len(first) < 3:
        return float("nan")
    mean_a, mean_b = statistics.mean(first), statistics.mean(second)
    cov = sum((a - mean_a) * (b - mean_b) for a, b in zip(first, second))
    spread = math.sqrt(sum((a - mean_a) ** 2 for a in first) * sum((b - mean_b) ** 2 for b in second))
    return cov / spread if spread else float("nan")


def main_layer(layers):
    return max(layers.items(), key=lambda item: item[1])[0] if layers else "-"


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
COLUMNS = [("max", "SS", "func"), ("max", "SS", "shift"), ("min", "SS", "func"), ("min", "SS", "shift"),
           ("min", "FF", "func"), ("min", "FF", "shift")]


def column_name(column):
    check, corner, mode = column
    return f"{'setup' if check == 'max' else 'hold'} {corner} {mode}"


def report_classes(results, grades, arguments, out):
    out.append("Rules, first that holds: port = a port starts or ends the path; scan = an SI or SE pin in the")
    out.append("func mode; gate = a clock-gate pin; clock = the endpoint meets once the clock paths' change")
    out.append("from factor 1 (and at setup the shared clock path's credit) is given back; weak = the stages")
    out.append(f"driven by cells of x{arguments.weak_drive:g} or less on {arguments.long_wire:g} um of wire or more, "
               f"with the stages that they feed,")
    out.append("change by at least the miss; other = the rest. Rows below the table count again, in the columns'")
    out.append("order, the endpoints of other classes that the weak stages alone would free, and the other")
    out.append("endpoints that giving back both the clock's change and the weak stages' change would free.")
    out.append("")
    for grade, period in grades:
        out.append(f"Failing endpoints by cause, {grade} at {period:g} ps (count, worst adjusted slack ps)")
        header = f"    {'cause':7}" + "".join(f"{column_name(column):>22}" for column in COLUMNS)
        out.append(header)
        for cause in CLASSES:
            line = f"    {cause:7}"
            for check, corner, mode in COLUMNS:
                items = [item for item in results if item["grade"] == grade and item["cause"] == cause
                         and item["check"] == check and item["corner"] == corner and item["mode"] == mode]
                worst = min((item["adjusted"] for item in items), default=float("nan"))
                line += f"{len(items):>12d} {worst:9.2f}" if items else f"{0:>12d} {'-':>9}"
            out.append(line)
        line = f"    {'all':7}"
        for check, corner, mode in COLUMNS:
            items = [item for item in results if item["grade"] == grade and item["check"] == check
                     and item["corner"] == corner and item["mode"] == mode]
            line += f"{len(items):>12d} {min((item['adjusted'] for item in items), default=float('nan')):9.2f}"
        out.append(line)
        out.append("    medians by class at setup SS and hold FF, func mode: endpoints, adjusted slack, factor-1 slack,")
        out.append("    clock part, weak stages' part, rest of the data path (ps)")
        for check, corner in (("max", "SS"), ("min", "FF")):
            for cause in CLASSES:
                items = [item for item in results if item["grade"] == grade and item["cause"] == cause
                         and item["check"] == check and item["corner"] == corner and item["mode"] == "func"]
                if not items:
                    continue
                rest = [item["adjusted"] - item["f1"] - item["clock"] + item["weak"] for item in items
                        if math.isfinite(item["clock"])]
                out.append(f"      {'setup' if check == 'max' else 'hold':5} {corner} {cause:6} {len(items):5d} "
                           f"{statistics.median(i['adjusted'] for i in items):8.1f} "
                           f"{statistics.median(i['f1'] for i in items):8.1f} "
                           f"{statistics.median(i['clock'] for i in items if math.isfinite(i['clock'])) if rest else float('nan'):8.1f} "
                           f"{statistics.median(-i['weak'] for i in items):8.1f} "
                           f"{statistics.median(rest) if rest else float('nan'):8.1f}")
        for label, test in (("weak too", lambda item: item["cause"] != "weak" and item["weak"] >= -item["adjusted"]),
                            ("other, met by clock and weak together",
                             lambda item: item["cause"] == "other" and item["both"])):
            line = f"    {label}:"
            for check, corner, mode in COLUMNS:
                count = sum(1 for item in results if item["grade"] == grade and item["check"] == check
                            and item["corner"] == corner and item["mode"] == mode and test(item))
                line += f" {count}"
            out.append(line)
        out.append("")


def collect_stages(work, arcs, nets, lengths, arguments):
    """Each stage on a failing setup path at SS, once, with its figures at
    factor 1 and at the bound"""
    stages = {}
    for grade, period, corner, mode, check, row, path_f1, path_xt in work:
        if check != "max":
            continue
        for item in stage_changes(arcs[corner, mode, check], path_xt):
            change, before, after = item["change"], item["before"], item["after"]
            key = (after["from"], after["pin"], after["edge"], after["load"])
            if key in stages and stages[key]["change"] >= change:
                continue
            net = nets.get(after["net"])
            if net is None:
                raise CheckError(f"net {after['net']} is not in the extraction")
            coupling, ground = net["coupling"], net["ground"]
            layers = lengths.get(after["net"], {})
            stages[key] = {
                "change": change, "slew_in": item["slew_in"], "cell": after["cell"], "strength": drive_strength(after["cell"]),
                "net": after["net"], "slew_f1": before["slew"], "slew_xt": after["slew"],
                "load_slew_f1": before["load_slew"], "load_slew_xt": after["load_slew"],
                "cap_f1": before["cap"], "cap_xt": after["cap"], "length": sum(layers.values()),
                "layer": main_layer(layers), "coupling": coupling, "ground": ground,
                "resistance": net["resistance"],
                "ratio_f1": coupling / (coupling + ground) if coupling + ground > 0 else 0.0,
                "ratio_xt": arguments.late * coupling / (arguments.late * coupling + ground)
                            if coupling + ground > 0 else 0.0}
    if not stages:
        raise CheckError("no stage of a failing setup path was found at both factors")
    return list(stages.values())


def usable_stages(stages):
    return [stage for stage in stages if stage["slew_f1"] > 0 and stage["length"] > 0
            and math.isfinite(stage["strength"]) and stage["strength"] > 0]


def fit_stages(stages):
    """Change of each stage on its own coupling, through the driver and the
    wire, and on the change of the slew that reaches its input"""
    usable = usable_stages(stages)
    driver = [stage["coupling"] / stage["strength"] for stage in usable]
    wire = [stage["resistance"] / 1e3 * stage["coupling"] for stage in usable]
    slew_in = [stage["slew_in"] for stage in usable]
    coefficients = least_squares([driver, wire, slew_in], [stage["change"] for stage in usable])
    for stage in stages:
        stage["own"] = stage["change"] - coefficients[2] * stage["slew_in"]
    return coefficients


def drive_kind(stage, arguments):
    if stage["strength"] <= arguments.weak_drive:
        return "weak repeater" if is_repeater(stage["cell"]) else "weak logic"
    return "x3 and up"


def report_stages(stages, arguments, out):
    slowed = [stage for stage in stages if stage["change"] >= arguments.slowed]
    out.append(f"Stages on the failing setup paths at SS: {len(stages)}, slowed by {arguments.slowed:g} ps or more: "
               f"{len(slowed)}")
    out.append("Slowed stages by driver (count; medians of change ps, slew at the driver f1 and bound ps,")
    out.append("slew at the load f1 and bound ps, wire um, coupling ratio f1 and bound, load fF f1 and bound)")
    for kind in ("weak repeater", "weak logic", "x3 and up"):
        items = [stage for stage in slowed if drive_kind(stage, arguments) == kind]
        if not items:
            out.append(f"    {kind:14} 0")
            continue

        def median(name):
            return statistics.median(stage[name] for stage in items)
        out.append(f"    {kind:14} {len(items):5d} {median('change'):7.1f} {median('slew_f1'):7.1f} "
                   f"{median('slew_xt'):7.1f} {median('load_slew_f1'):7.1f} {median('load_slew_xt'):7.1f} "
                   f"{median('length'):7.1f} {median('ratio_f1'):5.2f} {median('ratio_xt'):5.2f} "
                   f"{median('cap_f1'):6.2f} {median('cap_xt'):6.2f}")
    out.append("")
    out.append("Slowed stages by wire length (count, of which x1 or x2 drivers, median and largest change ps)")
    edges = [0, 10, 20, 40, 60, 80, 120, 1e9]
    for low, high in zip(edges, edges[1:]):
        items = [stage for stage in slowed if low <= stage["length"] < high]
        weak = sum(1 for stage in items if stage["strength"] <= arguments.weak_drive)
        label = f"{low:g}-{high:g}" if high < 1e9 else f"{low:g} and up"
        if items:
            out.append(f"    {label:>10} um {len(items):5d} {weak:5d} {statistics.median(s['change'] for s in items):7.1f} "
                       f"{max(s['change'] for s in items):7.1f}")
        else:
            out.append(f"    {label:>10} um {0:5d} {0:5d}")
    out.append("")
    out.append("Worst 15 stages by own change (the input slew's part taken off): own and whole change ps,")
    out.append("driver, drive, slew at driver f1 bound, slew at load f1 bound, load fF f1 bound, wire um, layer,")
    out.append("coupling ratio f1 bound, net")
    worst = {}
    for stage in slowed:
        if stage["net"] not in worst or stage["own"] > worst[stage["net"]]["own"]:
            worst[stage["net"]] = stage
    for stage in sorted(worst.values(), key=lambda item: -item["own"])[:15]:
        out.append(f"    {stage['own']:7.2f} {stage['change']:7.2f} {stage['cell']:22} {stage['strength']:5g} "
                   f"{stage['slew_f1']:7.1f} "
                   f"{stage['slew_xt']:7.1f} {stage['load_slew_f1']:7.1f} {stage['load_slew_xt']:7.1f} "
                   f"{stage['cap_f1']:6.2f} {stage['cap_xt']:6.2f} {stage['length']:7.1f} {stage['layer']:4} "
                   f"{stage['ratio_f1']:5.2f} {stage['ratio_xt']:5.2f} {stage['net']}")
    out.append("")


def report_derivation(stages, grades, depth, arguments, out):
    """Change per stage against slew and wire, and the limits that keep it
    inside the budget"""
    period = min(period for _, period in grades)
    budget = arguments.stage_budget / 100.0 * period
    usable = usable_stages(stages)
    change = [stage["change"] for stage in usable]

    # Own coupling and the slew handed on from the stage before
    driver = [stage["coupling"] / stage["strength"] for stage in usable]
    wire = [stage["resistance"] / 1e3 * stage["coupling"] for stage in usable]
    slew_in = [stage["slew_in"] for stage in usable]
    per_drive, per_wire, per_slew = fit_stages(stages)
    fitted = [per_drive * a + per_wire * b + per_slew * c for a, b, c in zip(driver, wire, slew_in)]
    out.append(f"Change per stage, {len(usable)} stages on the failing setup paths:")
    out.append(f"    change = {per_drive:.2f} ps/fF x coupling / drive + {per_wire:.3f} x wire kohm x coupling fF "
               f"+ {per_slew:.3f} x input slew change (r = {correlation(fitted, change):.2f})")

    # Own change against the driver's slew
    own = [value - per_slew * delta for value, delta in zip(change, slew_in)]
    slew_ratio = [stage["slew_f1"] * stage["ratio_f1"] for stage in usable]
    (slope,) = least_squares([slew_ratio], own)
    ratio_soft = percentile([stage["ratio_f1"] for stage in usable], 0.9)
    ratio_hard = percentile([stage["ratio_f1"] for stage in usable], 0.99)
    out.append(f"    own change, input slew term taken off = {slope:.3f} x slew at the driver at factor 1 x coupling "
               f"ratio (r = {correlation(slew_ratio, own):.2f})")
    long_stages = [stage for stage in usable if stage["length"] >= arguments.long_wire]
    coupling_um = percentile([stage["coupling"] / stage["length"] for stage in long_stages], 0.9)
    resistance_um = percentile([stage["resistance"] / stage["length"] for stage in long_stages], 0.9)
    out.append(f"    wires of {arguments.long_wire:g} um or more, 90%: {coupling_um:.3f} fF of coupling and "
               f"{resistance_um:.1f} ohm a um")
    out.append("")
    out.append("Change by slew at the driver at factor 1 (count, mean, 90%, largest ps)")
    edges = [0, 25, 50, 75, 100, 150, 200, 1e9]
    for low, high in zip(edges, edges[1:]):
        items = [stage["change"] for stage in usable if low <= stage["slew_f1"] < high]
        label = f"{low:g}-{high:g}" if high < 1e9 else f"{low:g} and up"
        if items:
            out.append(f"    {label:>10} ps {len(items):5d} {statistics.mean(items):7.1f} {percentile(items, 0.9):7.1f} "
                       f"{max(items):7.1f}")
    out.append("Change by wire length, x1 and x2 drivers apart (count, mean, 90%, largest ps)")
    edges = [0, 10, 20, 40, 60, 80, 120, 1e9]
    for weak in (True, False):
        for low, high in zip(edges, edges[1:]):
            items = [stage["change"] for stage in usable if low <= stage["length"] < high
                     and (stage["strength"] <= arguments.weak_drive) == weak]
            label = f"{low:g}-{high:g}" if high < 1e9 else f"{low:g} and up"
            if items:
                out.append(f"    {'x1, x2' if weak else 'x3 up':6} {label:>10} um {len(items):5d} "
                           f"{statistics.mean(items):7.1f} {percentile(items, 0.9):7.1f} {max(items):7.1f}")
    out.append("")

    # Limits. Table ranges are held at the 99th percentile, the budget at the 90th.
    slew_target = budget / (slope * ratio_soft)
    growth = percentile([stage["load_slew_xt"] / stage["load_slew_f1"] for stage in usable
                         if stage["load_slew_f1"] > 0], 0.99)
    fast_growth = 1.0 + (arguments.fast_factor - 1.0) / (arguments.late - 1.0) * (growth - 1.0)
    slew_limit = 5.0 * math.floor(arguments.table_slew / fast_growth / 5.0)
    slew_margin = 5.0 * math.ceil(100.0 * (1.0 - slew_target / slew_limit) / 5.0)
    cap_margin = 5.0 * math.ceil(100.0 * (arguments.late - 1.0) * ratio_hard /
                                 (1.0 + (arguments.late - 1.0) * ratio_hard) / 5.0)
    elmore = 0.5 * resistance_um / 1e3 * coupling_um
    wire_limit = 5.0 * math.floor(math.sqrt(budget / 2.0 / elmore) / 5.0)
    out.append(f"Derived at {period:g} ps, stage budget {arguments.stage_budget:g}% = {budget:.1f} ps; "
               f"the failing setup paths hold a median of {depth:g} data stages")
    out.append(f"    coupling ratio 90%: {ratio_soft:.2f}, 99%: {ratio_hard:.2f}; slew at the load, bound over "
               f"factor 1, 99%: {growth:.2f}, at a faster neighbour's factor {arguments.fast_factor:g}: "
               f"{fast_growth:.2f}")
    out.append(f"    repair slew aim, at which a stage of ratio {ratio_soft:.2f} changes by the budget: "
               f"{slew_target:.1f} ps")
    out.append(f"    data slew limit, {arguments.table_slew:g} ps / {fast_growth:.2f}, down to 5 ps: {slew_limit:.0f} ps")
    out.append(f"    repair slew margin, 1 - {slew_target:.1f} / {slew_limit:.0f}, up to 5%: {slew_margin:.0f}%")
    out.append(f"    repair capacitance margin, the bound's added load at ratio {ratio_hard:.2f}, up to 5%: "
               f"{cap_margin:.0f}%")
    out.append(f"    repair wire length, wire term 0.5 r c L^2 = {elmore:.5f} ps/um^2 x L^2 at half the budget, "
               f"down to 5 um: {wire_limit:.0f} um")
    for strength in (1.0, 2.0):
        drivers = [stage for stage in usable if stage["strength"] == strength and is_repeater(stage["cell"])
                   and stage["cap_f1"] > 0]
        if drivers:
            per_ff = statistics.median(stage["slew_f1"] / stage["cap_f1"] for stage in drivers)
            reach = budget * strength / (per_drive * coupling_um)
            out.append(f"    x{strength:g} repeater: {per_ff:.1f} ps of slew a fF of load at factor 1, so the slew aim "
                       f"allows {slew_target / per_ff:.1f} fF; its own term reaches the budget at {reach:.1f} um of "
                       f"90% coupling")
    out.append("")
    return {"budget": budget, "slew_limit": slew_limit, "slew_margin": slew_margin,
            "cap_margin": cap_margin, "wire_limit": wire_limit}


def report_hold(results, arguments, out):
    """Early shift of each endpoint group that misses hold at the bound, and
    the hold margin that the repair would need there at factor 1"""
    groups = defaultdict(list)
    for item in results:
        if item["check"] == "min":
            groups[item["group"]].append(item)
    out.append("Hold misses by endpoint group, both grades and modes: by corner the endpoints, worst slack at the")
    out.append("bound, and the largest shift from factor 1 to the bound, of the clock paths and of the data path (ps).")
    out.append("Margins: the largest whole shift, and the largest data path shift, up to 1 ps")
    ordered = sorted(groups.items(), key=lambda entry: min(item["adjusted"] for item in entry[1]))
    rows = []
    for group, items in ordered:
        line = f"    {group:32}"
        whole = 0.0
        data = 0.0
        for corner in ("SS", "FF"):
            chosen = [item for item in items if item["corner"] == corner]
            if not chosen:
                line += f" {corner} {0:4d} {'-':>7} {'-':>6} {'-':>6} {'-':>6}"
                continue
            shifts = [item["f1"] - item["xt"] for item in chosen]
            clocks = [-item["clock"] for item in chosen]
            if any(math.isnan(value) for value in clocks):
                raise CheckError(f"hold group {group}: a path without clock arrivals")
            datas = [shift - clock for shift, clock in zip(shifts, clocks)]
            whole = max(whole, max(shifts))
            data = max(data, max(datas))
            line += (f" {corner} {len({item['endpoint'] for item in chosen}):4d} "
                     f"{min(item['adjusted'] for item in chosen):7.2f} {max(shifts):6.1f} {max(clocks):6.1f} "
                     f"{max(datas):6.1f}")
        out.append(f"{line}  {math.ceil(whole):4d} {math.ceil(data):4d}")
        rows.append((group, whole, data))
    out.append(f"The flow repairs hold on extracted wires to {arguments.routed_hold_margin:g} ps everywhere.")
    out.append("")
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sorts the endpoints that miss the crosstalk bound by cause")
    parser.add_argument("--si-dir", required=True, help="check-si folder")
    parser.add_argument("--causes-dir", required=True, help="si_stages.tcl output, one folder a grade and corner")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--grades", nargs="+", required=True, help="NAME:PERIOD_PS")
    parser.add_argument("--late", type=float, default=2.0)
    parser.add_argument("--weak-drive", type=float, default=2.0, help="largest drive counted weak")
    parser.add_argument("--long-wire", type=float, default=20.0, help="um of wire counted long")
    parser.add_argument("--slowed", type=float, default=10.0, help="ps of change that marks a slowed stage")
    parser.add_argument("--stage-budget", type=float, default=2.0, help="percent of the period a stage may change")
    parser.add_argument("--table-slew", type=float, default=320.0, help="largest characterized input slew, ps")
    parser.add_argument("--fast-factor", type=float, default=3.9, help="late factor of a faster neighbour")
    parser.add_argument("--routed-hold-margin", type=float, default=2.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    out = []
    try:
        si_dir = Path(arguments.si_dir)
        causes_dir = Path(arguments.causes_dir)
        nets = read_spef(si_dir / "coupled.spef")
        grades = []
        for text in arguments.grades:
            name, _, period = text.partition(":")
            if not period:
                raise CheckError(f"grade {text} is not NAME:PERIOD_PS")
            grades.append((name, float(period)))

        # Paths of every failing endpoint
        work = []
        arcs = defaultdict(dict)
        arrivals = {}
        for grade, period in grades:
            for corner in ("SS", "FF"):
                folder = causes_dir / grade / corner
                arrivals[grade, corner] = read_clock_pins(si_dir / grade / corner / "clock_pins.tsv")
                sessions = {(row["mode"], row["delay"]): row for row in read_table(folder / "stages.tsv")}
                rows = failing_rows(si_dir / grade / corner, corner)
                for mode in MODES:
                    for check in ("max", "min"):
                        wanted = [row for row_mode, row in rows if row_mode == mode and row["delay"] == check]
                        if not wanted:
                            continue
                        session = sessions.get((mode, check))
                        if session is None or int(session["found"]) != len({row["endpoint"] for row in wanted}):
                            raise CheckError(f"{folder}: {mode} {check} timed "
                                             f"{session['found'] if session else 'no'} of "
                                             f"{len({row['endpoint'] for row in wanted})} failing endpoints")
                        paths_f1 = read_paths(folder / session["report_f1"], arcs[corner, mode, check])
                        paths_xt = read_paths(folder / session["report_xt"])
                        for row in wanted:
                            for paths, kind in ((paths_f1, "f1"), (paths_xt, "xt")):
                                if row["endpoint"] not in paths:
                                    raise CheckError(f"{folder}: no {kind} path to {row['endpoint']}")
                            work.append((grade, period, corner, mode, check, row,
                                         paths_f1[row["endpoint"]], paths_xt[row["endpoint"]]))
        if not work:
            raise CheckError("no endpoint fails at the bound, nothing to sort")
        wanted_nets = {stage["net"] for item in work for path in item[6:8] for stage in path["stages"]}
        lengths, _ = read_routing(arguments.def_path, wanted_nets)

        # Classes
        results = []
        for grade, period, corner, mode, check, row, path_f1, path_xt in work:
            found = classify(row, path_f1, path_xt, arcs[corner, mode, check], arrivals[grade, corner],
                             check, mode, lengths, arguments)
            found.update(grade=grade, corner=corner, mode=mode, check=check, endpoint=row["endpoint"],
                         startpoint=row["startpoint"],
                         group=endpoint_group(row["endpoint"], row["startpoint"], path_xt["end_cell"]))
            results.append(found)
        report_classes(results, grades, arguments, out)
        checked = [abs(item["same"]) for item in results if item["same"] is not None]
        out.append("Clock part from the clock arrivals against the report's own launch, capture and credit, where")
        out.append(f"both factors take the same path: {sum(1 for value in checked if value < 0.01)} of {len(checked)} "
                   f"within 0.01 ps, largest difference {max(checked, default=float('nan')):.2f} ps")
        out.append("")

        # Stages of the setup misses
        stages = collect_stages(work, arcs, nets, lengths, arguments)
        fit_stages(stages)
        report_stages(stages, arguments, out)
        depth = statistics.median(len(item[7]["stages"]) for item in work if item[4] == "max")
        derived = report_derivation(stages, grades, depth, arguments, out)
        report_hold(results, arguments, out)
        clock_nets = {row["net"] for row in read_table(si_dir / grades[0][0] / "SS" / "clock_nets.tsv")}
        every, _ = read_routing(arguments.def_path, set(nets) - clock_nets)
        totals = [sum(layers.values()) for layers in every.values()]
        out.append(f"Signal nets by routed length: {len(totals)} in all, "
                   + ", ".join(f"{sum(1 for value in totals if value > limit)} over {limit:g} um"
                               for limit in (derived["wire_limit"], 50.0, 80.0)))
        out.append("")

        with open(arguments.table, "w") as handle:
            handle.write("grade\tcorner\tmode\tcheck\tendpoint\tstartpoint\tgroup\tcause\tslack_f1_ps\t"
                         "slack_bound_ps\tadjusted_ps\tclock_ps\tweak_ps\n")
            for item in results:
                handle.write(f"{item['grade']}\t{item['corner']}\t{item['mode']}\t{item['check']}\t"
                             f"{item['endpoint']}\t{item['startpoint']}\t{item['group']}\t{item['cause']}\t"
                             f"{item['f1']:.3f}\t{item['xt']:.3f}\t{item['adjusted']:.3f}\t"
                             f"{item['clock']:.3f}\t{item['weak']:.3f}\n")
    except CheckError as error:
        out.append(f"FAIL: {error}")
        Path(arguments.report).write_text("\n".join(out) + "\n")
        print("\n".join(out))
        print("si-causes: FAIL")
        return 1
    Path(arguments.report).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print("si-causes: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
