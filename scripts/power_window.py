#!/usr/bin/env python3
# ============================================================================
# power_window.py : sustained window of the workload run
# ============================================================================
import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
KEYS = ["config_end_ns", "first_accept_ns", "last_result_ns", "results", "fill_beats"]


def fail(message):
    print(f"FAIL power_window: {message}")
    sys.exit(1)


def load(path):
    """A sign-off configuration with its included files merged."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    merged = {}
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load(ROOT / name).items():
            merged.setdefault(key, value)
            if isinstance(value, dict):
                merged[key] = {**merged[key], **value}
    for key, value in config.items():
        merged[key] = {**merged.get(key, {}), **value} if isinstance(value, dict) else value
    return merged


def core_period_ns(config, path):
    periods = {mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in config.get("mode", [])}
    if len(periods) != 1 or None in periods:
        fail(f"{path}: the modes give core periods {sorted(map(str, periods))}, not one")
    return int(periods.pop()) / 1000.0


# ----------------------------------------------------------------------------
# Simulation of the workload run
# ----------------------------------------------------------------------------
def simulate(period_ns, work):
    work.mkdir(parents=True, exist_ok=True)
    sources = []
    for line in (ROOT / "rtl/ntd.f").read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if line:
            sources.append(line)
    sources += sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb/cells").glob("*.sv"))
    sources += sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb/macros").glob("*.sv"))
    sources += ["tb/ntd_tb_pkg.sv", "tb/ntd_tb.sv", "tb/power/ntd_window_monitor.sv"]
    files = work / "files.f"
    files.write_text("\n".join(sources) + "\n")

    log = work / f"workload_{int(round(period_ns * 1000))}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["tools/simulate.sh", str(files), "ntd_tb", str(work / "cache"),
                                 "+test=workload", f"+period_ns={period_ns}"],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"workload run at {period_ns} ns ended with status {status} and without BENCH PASS, see {log}")

    found = {}
    for key, value in re.findall(r"^WINDOW (\w+) (\S+)$", text, re.M):
        found[key] = float(value)
    missing = [key for key in KEYS if key not in found]
    if missing:
        fail(f"{log} gives no {', '.join(missing)}")
    if not 0.0 < found["config_end_ns"] < found["first_accept_ns"] < found["last_result_ns"]:
        fail(f"window times out of order in {log}: {found}")
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("configs", nargs="+", help="sign-off configurations with a [power] window")
parser.add_argument("--work", default="build/ntd/power_window")
parser.add_argument("--check", action="store_true", help="fail unless each configuration holds the window")
args = parser.parse_args()

mismatches = 0
for name in args.configs:
    path = ROOT / name
    config = load(path)
    period = core_period_ns(config, name)
    window = simulate(period, ROOT / args.work / path.stem)
    power = config.get("power", {})

    print(f"{name}: core period {period:.3f} ns, {int(window['results'])} results, "
          f"{int(window['fill_beats'])} fill beats")
    print(f"  last configuration beat {window['config_end_ns']:10.3f} ns")
    print(f"  first accepted request  {window['first_accept_ns']:10.3f} ns")
    print(f"  last result             {window['last_result_ns']:10.3f} ns")
    print(f"  [power] from_ns = {window['config_end_ns']:.3f}, to_ns = {window['last_result_ns']:.3f}")

    if args.check:
        for key, value in (("from_ns", window["config_end_ns"]), ("to_ns", window["last_result_ns"])):
            held = power.get(key)
            if not isinstance(held, (int, float)) or abs(held - value) > 0.0005:
                print(f"FAIL {name}: power.{key} is {held}, the run gives {value:.3f}")
                mismatches += 1

if args.check:
    if mismatches:
        sys.exit(1)
    print("PASS power window: every configuration holds the run's sustained window")
