#!/usr/bin/env python3
# ============================================================================
# power_report.py : sign-off power by kind, unit and clock gate
# ============================================================================
import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

# ----------------------------------------------------------------------------
# Kinds of cell
# ----------------------------------------------------------------------------
ABOVE    = "tree buffers above the gates"
GATED    = "gated tree buffers"
SRAM     = "SRAMs from Liberty"
ESTIMATE = "SRAM estimates"
KINDS    = [ABOVE, GATED, "clock gates", "registers", "hold buffers", "port buffers", "repair buffers",
            "other logic", "spares, taps and fillers", SRAM, ESTIMATE]
NAMED_KINDS = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|load_slew|remap|split)\d+$"), "repair buffers"),
]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE     = re.compile(r"^ICG")
BUFFER   = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO    = re.compile(r"^fakeram")
OUTPUTS  = ("Y", "GCLK")
GROUPS   = [name for name, _ in unit_map.GROUPS]

# Names, columns and figures of the inputs
TOP         = "ntd_tb.dut"
CLOCKS      = ("clk_core", "clk_fill")
COLUMNS     = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES     = ["power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns"]
CLOSURE_MW  = 0.01
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")
PERIOD_ITEM = re.compile(r"runs clk_core at ([\d.]+) ns")
NUMBER      = re.compile(r"^-?[\d.]+%?$|^-$")


def fail(message):
    sys.exit(f"power_report: {message}")


# ----------------------------------------------------------------------------
# Sign-off configuration and run
# ----------------------------------------------------------------------------
# Included files add up and override nothing, so their tables merge one
# level deep.
def read_config(path):
    if not os.path.isfile(path):
        fail(f"no configuration {path}")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(name).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config.setdefault(key, value)
    return config


def read_signoff(folder):
    report_path, table_path = os.path.join(folder, "report.json"), os.path.join(folder, "power", "instances.tsv")
    for path in [path for path in (report_path, table_path) if not os.path.isfile(path)]:
        fail(f"no {path}")
    with open(report_path) as source:
        report = json.load(source)
    power = report.get("checks", {}).get("power")
    missing = [name for name in FIGURES if name not in report.get("figures", {})]
    if not power or missing:
        fail(f"{report_path} holds no power check or no {', '.join(missing)}")
    figures = {name: float(report["figures"][name]) for name in FIGURES}
    with open(table_path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{table_path} has no column {', '.join(missing)}")
        try:
            rows = [(row["instance"], row["cell"], *(float(row[column]) for column in COLUMNS[2:])) for row in reader]
        except (TypeError, ValueError):
            fail(f"{table_path} line {reader.line_num} unread")
    if not rows:
        fail(f"{table_path} has no instance")
    periods = [float(match.group(1)) for match in
               (PERIOD_ITEM.search(item.get("text", "")) for item in power.get("items", [])) if match]
    noted = [tuple(map(float, match.groups())) for match in map(WINDOW_NOTE.search, power.get("notes", [])) if match]
    return figures, periods, noted, rows, report.get("inputs", {})


# The layout and the sources of the RTL run must be those that the sign-off
# run read, as its input sums give them.
def check_inputs(inputs, def_file):
    sources = {path: path for path in inputs if path.startswith(("rtl/", "tb/")) or path == "design.json"}
    sources.update({def_file: path for path in inputs if path.endswith(".def")})
    if len(sources) < 3:
        fail("report.json gives no sums of the layout and the RTL")
    for local, path in sources.items():
        if not os.path.isfile(local):
            fail(f"no {local}")
        with open(local, "rb") as source:
            if hashlib.sha256(source.read()).hexdigest() != inputs[path]:
                fail(f"{local} is not the {path} that the sign-off run read")


# The sign-off run must have counted its activity over the same span.
def window_of(config, figures, noted, span, folder):
    if span == "whole":
        if noted:
            fail(f"{folder} counted activity from {noted[0][0]} to {noted[0][1]} ns, not over the whole run")
        return 0.0, figures["workload_ns"]
    power = config.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        fail("the configuration gives no power.from_ns and power.to_ns")
    start, end = float(power["from_ns"]), float(power["to_ns"])
    if end <= start:
        fail(f"empty window from {start} to {end} ns")
    if not noted or abs(noted[0][0] - start) > 0.006 or abs(noted[0][1] - end) > 0.006:
        fail(f"{folder} counted activity over {noted[0] if noted else 'the whole run'}, not {start} to {end} ns")
    return start, end


# ----------------------------------------------------------------------------
# Clock network of the DEF
# ----------------------------------------------------------------------------
def read_net_pins(path):
    pins_of = collections.defaultdict(dict)
    members, port_net = [], {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = open_net = False
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not section:
                section = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                members.append([])
                open_net = True
                stripped = stripped[2:].split(None, 1)[1] if len(stripped.split(None, 1)) > 1 else ""
            if not open_net:
                continue
            for instance, pin in connection.findall(stripped.split("+", 1)[0]):
                instance = instance.replace("\\", "")
                if instance == "PIN":
                    port_net[pin] = len(members) - 1
                else:
                    pins_of[instance][pin] = len(members) - 1
                    members[-1].append((instance, pin))
            if ";" in stripped or "+" in stripped:
                open_net = False
    if not members:
        fail(f"no nets read from {path}")
    return pins_of, members, port_net


# A buffer is above the gates when no clock gate lies between it and the
# clock port. Any other sink of a clock net ends the walk.
def walk_clocks(cells, pins_of, members, port_net):
    tree, registers, gates, other = {}, {}, {}, collections.Counter()
    for root in CLOCKS:
        if root not in port_net:
            fail(f"no net on port {root}")
        stack = [(port_net[root], None)]
        while stack:
            net, gate = stack.pop()
            for instance, pin in members[net] if net is not None else []:
                master = cells[instance][0]
                if pin in OUTPUTS:
                    continue
                if BUFFER.match(master) and pin == "A":
                    tree[instance] = gate is not None
                    stack.append((pins_of[instance].get("Y"), gate))
                elif GATE.match(master) and pin == "CLK":
                    gates[instance] = root
                    stack.append((pins_of[instance].get("GCLK"), instance))
                elif REGISTER.match(master) and pin == "CLK":
                    registers[instance] = (root, gate)
                else:
                    other[master] += 1
    return tree, registers, gates, other


def kind_of(name, master, tree):
    if name in tree:
        return GATED if tree[name] else ABOVE
    tests = [(MACRO.match(master), SRAM), (GATE.match(master), "clock gates"),
             (unit_map.SKIPPED_MASTERS.match(master) or unit_map.SPARE_NAME.match(name), "spares, taps and fillers"),
             (REGISTER.match(master), "registers")] + [(pattern.match(name), kind) for pattern, kind in NAMED_KINDS]
    return next((kind for test, kind in tests if test), "other logic")


# ----------------------------------------------------------------------------
# Registers and gates in the RTL run
# ----------------------------------------------------------------------------
# A synthesized register is named after its RTL word and bit. A register
# instanced by hand (synchronizer stages) holds its value in its model's QN.
def register_signal(name):
    base = re.sub(r"\$_\w+_$", "", name)
    if base == name:
        return f"{TOP}.{name}.QN", None
    stem, indices = re.match(r"^(.*?)((?:\[\d+\])*)$", base).groups()
    indices = re.findall(r"\d+", indices)
    if not indices:
        return f"{TOP}.{base}", None
    return f"{TOP}.{stem}" + "".join(f"[{index}]" for index in indices[:-1]), int(indices[-1])


def gate_scope(name):
    return f"{TOP}.{re.sub(r'[.]u_icg$', '', name)}"


def write_dump(arguments):
    cells = {name: entry[0] for name, entry in unit_map.read_def(arguments.def_file)[2].items()}
    words = sorted({register_signal(name)[0] for name, master in cells.items()
                    if REGISTER.match(master) and not unit_map.SPARE_NAME.match(name)})
    scopes = sorted(gate_scope(name) for name, master in cells.items() if GATE.match(master))
    os.makedirs(arguments.dump, exist_ok=True)
    module = os.path.join(arguments.dump, "power_dump.sv")
    rule = "// " + "=" * 76 + "\n"
    lines = [f"    $dumpvars(0, {TOP}.{clock});" for clock in CLOCKS]
    lines += [f"    $dumpvars(1, {scope});" for scope in scopes] + [f"    $dumpvars(0, {word});" for word in words]
    with open(module, "w") as source:
        source.write(f"{rule}// power_dump.sv : registers and clock gates of the workload\n{rule}"
                     "module power_dump;\n\n  string path;\n\n  initial begin\n"
                     '    if (!$value$plusargs("power_vcd=%s", path))\n      path = "power.vcd";\n'
                     "    $dumpfile(path);\n" + "\n".join(lines) + "\n  end\n\nendmodule\n\n"
                     "bind ntd_tb power_dump u_power_dump ();\n")
    with open(arguments.design) as source:
        design = json.load(source)
    models = sorted(os.path.join("tb", "cells", name) for name in os.listdir(os.path.join("tb", "cells")))
    with open(os.path.join(arguments.dump, "files.f"), "w") as files:
        files.write("\n".join(design["files"] + models + design["bench"]["files"] + [module]) + "\n")
    print(f"power_report: {len(words)} register words and {len(scopes)} clock gates to dump in {module}")


# ----------------------------------------------------------------------------
# VCD
# ----------------------------------------------------------------------------
def read_vcd(path):
    if not os.path.isfile(path):
        fail(f"no VCD {path}")
    variables, changes, scope, scale, time = {}, {}, [], None, 0
    with open(path) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        for keyword, body in re.findall(r"\$(\w+)(.*?)\$end", "".join(header), re.S):
            words = body.split()
            if keyword == "timescale":
                number, unit = re.match(r"(\d+)\s*([fpnu]s)", "".join(words)).groups()
                scale = int(number) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit]
            elif keyword == "scope":
                scope.append(words[1])
            elif keyword == "upscope":
                scope.pop()
            elif keyword == "var":
                bits = [int(bit) for bit in re.findall(r"-?\d+", words[4])] if len(words) > 4 else [0]
                variables[".".join(scope + [words[3]])] = (words[2], int(words[1]), bits[0], bits[-1])
                changes[words[2]] = []
        if scale is None or not variables:
            fail(f"{path} has no timescale or no variable")
        for line in vcd:
            kind = line[:1]
            if kind == "#":
                time = int(line[1:])
            elif kind in ("b", "B"):
                value, identifier = line[1:].split()
                changes[identifier].append((time, value))
            elif kind in ("0", "1", "x", "X", "z", "Z"):
                changes[line[1:].strip()].append((time, kind))
            elif kind not in ("r", "R", "$", "\n"):
                fail(f"{path}: unread line {line.strip()[:60]}")
    return variables, changes, scale, time * scale


def rising_edges(history, scale, start, end):
    edges = [time for (time, value), (_, last) in zip(history[1:], history) if value == "1" and last == "0"]
    return numpy.array([time for time in edges if start <= time * scale <= end], dtype=numpy.int64)


# Bits whose value after a clocked edge is the one before it
def kept_bits(history, width, edges):
    times = numpy.array([time for time, _ in history], dtype=numpy.int64)
    values = numpy.full((len(history) + 1, width), ord("x"), dtype=numpy.uint8)
    for row, (_, value) in enumerate(history, 1):
        value = value.lower()
        value = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
        values[row] = numpy.frombuffer(value.encode(), dtype=numpy.uint8)
    before = numpy.searchsorted(times, edges, "left")
    after = numpy.searchsorted(times, edges, "right")
    return (values[before] == values[after]).sum(axis=0)


# Each gate's duty, and clocked and kept edges by unit, by gate and for
# registers without a gate
def activity(path, start, end, periods, register_clock, gate_clock, unit):
    variables, changes, scale, last = read_vcd(path)
    if last < end - 1.0:
        fail(f"{path} ends at {last:.3f} ns, before the window's end at {end} ns")

    def edges_of(signal, first=start, final=end):
        if signal not in variables:
            fail(f"{path} holds no {signal}")
        return rising_edges(changes[variables[signal][0]], scale, first, final)

    core = edges_of(f"{TOP}.clk_core", 0.0, last)
    period = float(core[-1] - core[0]) / (len(core) - 1) * scale if len(core) > 1 else 0.0
    if not periods or abs(period - periods[0]) > 0.01 * periods[0]:
        fail(f"{path} runs clk_core at {period:.4f} ns, the sign-off workload at {periods or 'no period'}")
    duty = {}
    for gate, root in gate_clock.items():
        clocked = len(edges_of(gate_scope(gate) + ".clk"))
        if clocked == 0:
            fail(f"no {root} edge at {gate} from {start} to {end} ns")
        duty[gate] = len(edges_of(gate_scope(gate) + ".gated_clk")) / clocked
    by_word = collections.defaultdict(list)
    for name, (root, gate) in register_clock.items():
        if not unit_map.SPARE_NAME.match(name):
            word, bit = register_signal(name)
            by_word[(word, gate_scope(gate) + ".gated_clk" if gate else f"{TOP}.{root}")].append((name, bit, gate))
    kept = collections.defaultdict(lambda: numpy.zeros(3))
    for (word, clock), registers in by_word.items():
        if word not in variables:
            fail(f"{path} holds no {word}")
        identifier, width, msb, lsb = variables[word]
        edges = edges_of(clock)
        same = kept_bits(changes[identifier], width, edges)
        for name, bit, gate in registers:
            column = 0 if bit is None else (msb - bit if msb >= lsb else bit - msb)
            if not 0 <= column < width:
                fail(f"bit {bit} of {word} lies outside [{msb}:{lsb}]")
            for key in (unit_map.group_of(unit[name]), gate or "ungated"):
                kept[key] += (1, len(edges), same[column])
    return period, duty, kept


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in [[str(text) for text in row] for row in rows]:
        lines.append("  ".join(text.rjust(width) if column and NUMBER.match(text) else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines + [rule, ""])


def mw(value):
    return f"{value * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(arguments):
    config = read_config(arguments.config)
    figures, periods, noted, rows, inputs = read_signoff(arguments.signoff)
    check_inputs(inputs, arguments.def_file)
    macro_mw = config.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{arguments.config} gives no power.macro_mw")
    start, end = window_of(config, figures, noted, arguments.span, arguments.signoff)

    # Layout
    _, _, cells, nets = unit_map.read_def(arguments.def_file)
    unit = unit_map.assign_units(cells, nets)
    tree, register_clock, gate_clock, other_sinks = walk_clocks(cells, *read_net_pins(arguments.def_file))
    unknown = [name for name, *_ in rows if name not in cells]
    unclocked = [name for name, (master, *_) in cells.items() if REGISTER.match(master)
                 and not unit_map.SPARE_NAME.match(name) and name not in register_clock]
    if unclocked:
        fail(f"{len(unclocked)} registers take no clock from {' or '.join(CLOCKS)}, such as {unclocked[0]}")
    if unknown or len(rows) != len(cells):
        fail(f"{len(rows)} instances in sign-off and {len(cells)} in the DEF, {len(unknown)} not there {unknown[:3]}")

    # Power by kind and unit
    by_kind = {kind: numpy.zeros(4) for kind in KINDS}
    by_group = {group: numpy.zeros(3) for group in GROUPS + ["clock", "spares and no unit"]}
    count = collections.Counter()
    for name, master, *watts in rows:
        kind = kind_of(name, master, tree)
        found = unit.get(name) or unit_map.unit_of(name)
        group = "clock" if kind in (ABOVE, GATED) else unit_map.group_of(found) if found else "spares and no unit"
        by_kind[kind] += watts
        by_group[group][int(kind == SRAM)] += watts[3]
        count[kind] += 1
        if kind == SRAM:
            if master not in macro_mw:
                fail(f"{arguments.config} gives no power.macro_mw for {master}")
            by_kind[ESTIMATE][3] += macro_mw[master] * 1e-3
            by_group[group][2] += macro_mw[master] * 1e-3
            count[ESTIMATE] += 1
    total = sum(by_kind.values())
    macros = by_kind[SRAM][3] + by_kind[ESTIMATE][3]
    for label, ours, theirs in (("kinds", total[3], "power_mw"), ("SRAM rows", macros, "macro_power_mw")):
        if abs(ours * 1e3 - figures[theirs]) > CLOSURE_MW:
            fail(f"the {label} add up to {ours * 1e3:.3f} mW, report.json gives {theirs} {figures[theirs]:.3f} mW")

    # Activity of the RTL run
    period, duty, kept = activity(arguments.vcd, start, end, periods, register_clock, gate_clock, unit)
    behind = collections.Counter(gate for _, gate in register_clock.values() if gate)

    # Tables
    span = "whole run" if arguments.span == "whole" else "sustained window"
    kind_rows = [(kind, count[kind], *(["-"] * 3 if kind == ESTIMATE else map(mw, by_kind[kind][:3])),
                  mw(by_kind[kind][3]), share(by_kind[kind][3], total[3])) for kind in KINDS]
    kind_rows.append(("total", sum(count.values()) - count[ESTIMATE], *map(mw, total), "100.0%"))
    group_rows = [(group, *map(mw, values), mw(values.sum()), share(values.sum(), total[3]))
                  for group, values in by_group.items()]
    edge_rows = [(group, f"{kept[group][0]:.0f}", f"{kept[group][1]:.0f}", share(kept[group][2], kept[group][1]))
                 for group in GROUPS]
    gate_rows = [(gate_scope(gate)[len(TOP) + 1:], unit_map.group_of(unit[gate]), gate_clock[gate], behind[gate],
                  share(duty[gate], 1.0), share(kept[gate][2], kept[gate][1])) for gate in sorted(gate_clock)]
    ungated = kept["ungated"]
    others = ", ".join(f"{number} {master}" for master, number in sorted(other_sinks.items())) or "no other pin"
    grade = os.path.basename(arguments.config)[:-5]
    text = f"""Power of {grade} at {period:.3f} ns, {span} from {start:.3f} to {end:.3f} ns

Sign-off run {arguments.signoff}, layout {arguments.def_file} and activity of the RTL run {arguments.vcd}.

1 Power by kind

The following table gives the power of each kind of cell in mW.

{table(("Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"), kind_rows)}
The total of report.json is {figures['power_mw']:.3f} mW. Standard cells take \
{figures['power_mw'] - figures['macro_power_mw']:.3f} mW of it (power_mw less macro_power_mw) and \
{(total[3] - macros) * 1e3:.3f} mW by the table. Leakage is {figures['leakage_power_mw']:.3f} mW.

2 Power by unit

The following table gives the power of each unit in mW.

{table(("Unit", "Standard cells", "SRAMs", "SRAM estimates", "Total", "Share"), group_rows)}
3 Register clock edges

The following table gives the clock edges that reach each unit's registers through their gates, and the \
share of them on which a register keeps its value.

{table(("Unit", "Registers", "Clocked edges", "Kept value"), edge_rows)}
The {ungated[0]:.0f} registers without a gate take {ungated[1]:.0f} clocked edges and keep their value on \
{share(ungated[2], ungated[1])} of them. Beside buffers, gates and registers, the clock nets reach {others}.

4 Clock gates

The following table gives each clock gate's enable duty and the share of its registers' clocked edges on \
which they keep their value.

{table(("Gate", "Unit", "Clock", "Registers", "Duty", "Kept value"), gate_rows)}"""
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as report:
        report.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind, unit and clock gate")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--dump", help="folder of the dump module and file list of the workload run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--signoff")
    parser.add_argument("--config")
    parser.add_argument("--vcd")
    parser.add_argument("--span", choices=("window", "whole"), default="window")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF {arguments.def_file}")
    if arguments.dump:
        write_dump(arguments)
    elif None in (arguments.signoff, arguments.config, arguments.vcd, arguments.out):
        parser.error("a report takes --signoff, --config, --vcd and --out")
    else:
        write_report(arguments)


if __name__ == "__main__":
    main()
