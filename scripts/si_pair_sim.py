#!/usr/bin/env python3
# ============================================================================
# si_pair_sim.py : faster-neighbour shift model against circuit simulation
# ============================================================================
import argparse
import concurrent.futures
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import noise_limit  # noqa: E402
import si_windows  # noqa: E402

# Victim stage: an x1 inverter of the repair on a long wire, a receiver at
# the far end, and a neighbour wire beside it driven by a strong SLVT buffer
VICTIM_DRIVER = "INVx1_ASAP7_75t_R"
RECEIVER = "INVx1_ASAP7_75t_R"
AGGRESSOR_DRIVER = "BUFx12f_ASAP7_75t_SL"
SEGMENTS = 6
WIRE_OHM = 1200.0
NEIGHBOUR_OHM = 300.0
WIRE_FF = 14.0
NEIGHBOUR_GROUND_FF = 6.0
SHARES = (0.1, 0.2, 0.3, 0.4)

# Stimulus, in ps, after the supply has ramped. The aggressor's input edge is stepped across the victim's
# transition, and the worst crossing of each direction is kept.
VICTIM_INPUT_AT = 400.0
INPUT_SLEW = 20.0
OFFSETS = [step * 10.0 for step in range(-12, 31)]
SETTLED = 300.0

# A test of the check: the model with the victim's exponential tail alone
TAIL_ONLY = False
STOP = 1300.0


def deck(cells, corner, voltage, temperature, pdk, share, victim_edge, aggressor_edge, aggressor_at):
    """One run: the victim wire's edge from an input edge at VICTIM_INPUT_AT,
    the aggressor's input edge at aggressor_at (or none). The aggressor
    driver is a buffer, the victim's an inverter."""
    coupling = WIRE_FF * share
    ground = WIRE_FF - coupling
    lines = noise_limit.deck_header(f"faster neighbour {share:g} at {corner}", corner, voltage, temperature, pdk,
                                    cells[0])
    for cell in cells[1:]:
        lines[2:2] = cell.text
    high = voltage
    start, end = (high, 0.0) if victim_edge == "rise" else (0.0, high)
    begin = VICTIM_INPUT_AT - INPUT_SLEW / 2
    lines.append(f"VIN vin 0 PWL(0 {start:g} {begin:g}p {start:g} {begin + INPUT_SLEW:g}p {end:g})")
    if aggressor_at is None:
        level = 0.0 if aggressor_edge == "rise" else high
        lines.append(f"VAG ain 0 {level:g}")
    else:
        first, last = (0.0, high) if aggressor_edge == "rise" else (high, 0.0)
        lines.append(f"VAG ain 0 PWL(0 {first:g} {aggressor_at:g}p {first:g} {aggressor_at + 2.0:g}p {last:g})")
    lines.append(f"XD vin vdd 0 v0 {VICTIM_DRIVER}")
    lines.append(f"XA ain vdd 0 a0 {AGGRESSOR_DRIVER}")
    for index in range(SEGMENTS):
        lines.append(f"RV{index} v{index} v{index + 1} {WIRE_OHM / SEGMENTS:g}")
        lines.append(f"RA{index} a{index} a{index + 1} {NEIGHBOUR_OHM / SEGMENTS:g}")
        lines.append(f"CG{index} v{index + 1} 0 {ground / SEGMENTS:g}f")
        lines.append(f"CA{index} a{index + 1} 0 {NEIGHBOUR_GROUND_FF / SEGMENTS:g}f")
        lines.append(f"CC{index} v{index + 1} a{index + 1} {coupling / SEGMENTS:g}f")
    lines.append(f"XR v{SEGMENTS} vdd 0 out {RECEIVER}")
    lines.append(f".save v(v{SEGMENTS}) v(a0) v(v0) v(out)")
    lines.append(f".tran 0.2p {STOP:g}p 0 1p")
    return lines


def crossings(times, values, level):
    """Times at which a wave crosses a level, once the supply has settled"""
    found = []
    for index in range(1, len(values)):
        if times[index - 1] < SETTLED:
            continue
        low, high = values[index - 1] - level, values[index] - level
        if low == 0.0 or low * high < 0.0:
            fraction = 0.0 if high == low else low / (low - high)
            found.append(times[index - 1] + fraction * (times[index] - times[index - 1]))
    return found


def slew(times, values, voltage, rising):
    """10-90% time of the last edge in the given direction"""
    low = crossings(times, values, 0.1 * voltage)
    high = crossings(times, values, 0.9 * voltage)
    if not low or not high:
        raise noise_limit.Failure("an edge does not reach 10% and 90%")
    return abs(high[-1] - low[-1])


def run(work, label, lines):
    waves = noise_limit.simulate(work, label, lines)
    return [value * 1e12 for value in waves["time"]], waves


def case(arguments):
    work, pdk, platform, corner, share, victim_edge, tail_only = arguments
    global TAIL_ONLY
    TAIL_ONLY = tail_only
    voltage, temperature = noise_limit.corner_supply(platform, corner)
    netlists = noise_limit.Netlists(pdk)
    cells = [netlists.cell(name) for name in (VICTIM_DRIVER, AGGRESSOR_DRIVER)]
    if RECEIVER not in (VICTIM_DRIVER, AGGRESSOR_DRIVER):
        cells.append(netlists.cell(RECEIVER))
    far = f"v(v{SEGMENTS})"
    late_edge = "fall" if victim_edge == "rise" else "rise"
    name = f"{corner}_{share:g}_{victim_edge}"

    # Quiet neighbour, then its own fastest edge
    times, waves = run(work, f"{name}_quiet", deck(cells, corner, voltage, temperature, pdk, share,
                                                   victim_edge, late_edge, None))
    quiet = crossings(times, waves[far], voltage / 2)
    if not quiet:
        raise noise_limit.Failure(f"{name}: the victim does not switch")
    quiet = quiet[-1]
    quiet_out = crossings(times, waves["v(out)"], voltage / 2)[-1]
    victim_slew = slew(times, waves[far], voltage, victim_edge == "fall")
    times, waves = run(work, f"{name}_edge", deck(cells, corner, voltage, temperature, pdk, share,
                                                  victim_edge, late_edge, 1000.0))
    aggressor_slew = slew(times, waves["v(a0)"], voltage, late_edge == "rise")

    # Aggressor edge stepped across the victim's transition
    latest = quiet
    earliest = quiet
    latest_out = quiet_out
    earliest_out = quiet_out
    for offset in OFFSETS:
        at = quiet - 60.0 + offset
        for edge, side in ((late_edge, "late"), (victim_edge, "early")):
            times, waves = run(work, f"{name}_{side}_{offset:g}",
                               deck(cells, corner, voltage, temperature, pdk, share, victim_edge, edge, at))
            found = crossings(times, waves[far], voltage / 2)
            output = crossings(times, waves["v(out)"], voltage / 2)
            if not found or not output:
                raise noise_limit.Failure(f"{name}: no crossing with the aggressor at {at:g} ps")
            if side == "late":
                latest = max(latest, found[-1])
                latest_out = max(latest_out, output[-1])
            else:
                earliest = min(earliest, found[0])
                earliest_out = min(earliest_out, output[0])

    # The model as the analysis takes it
    tau = victim_slew / si_windows.LN9
    noise = si_windows.noise_share(victim_slew, [(share * WIRE_FF, aggressor_slew)], WIRE_FF)
    ramp = 0.0 if TAIL_ONLY else si_windows.RAMP
    late_model = tau * max(ramp * noise, -math.log(1.0 - 2.0 * noise)) if noise < 0.5 else float("inf")
    early_model = tau * max(ramp * noise, math.log(1.0 + 2.0 * noise))
    factor_two = math.log(2.0) * tau * share
    return (corner, share, victim_edge, victim_slew, aggressor_slew, noise, latest - quiet, latest_out - quiet_out,
            late_model, quiet - earliest, quiet_out - earliest_out, early_model, factor_two)


def main():
    parser = argparse.ArgumentParser(description="Checks the faster-neighbour shift model against simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tail-only", action="store_true", help="the model without the ramp, for a test")
    arguments = parser.parse_args()
    global TAIL_ONLY
    TAIL_ONLY = arguments.tail_only
    pdk = os.environ.get("PDK_ROOT")
    platform = os.environ.get("PLATFORM_DIR")
    if not pdk or not platform:
        print("FAIL si_pair_sim: PDK_ROOT and PLATFORM_DIR must be set")
        return 1
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    osdi = os.path.join(pdk, "asap7", "models", "osdi", "bsimcmg.osdi")
    with open(os.path.join(arguments.work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\n")
    cases = [(arguments.work, pdk, platform, corner, share, edge, TAIL_ONLY)
             for corner in ("SS", "FF") for share in SHARES for edge in ("fall", "rise")]
    rows = []
    failures = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for item, result in zip(cases, pool.map(case_guarded, cases)):
            if isinstance(result, str):
                failures.append(result)
            else:
                rows.append(result)
    with open(arguments.out, "w") as handle:
        handle.write("corner\tshare\tvictim_edge\tvictim_slew_ps\taggressor_slew_ps\tnoise\tlate_sim_ps\t"
                     "late_receiver_ps\tlate_model_ps\tearly_sim_ps\tearly_receiver_ps\tearly_model_ps\t"
                     "factor_two_ps\n")
        for row in rows:
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    for row in rows:
        (corner, share, edge, victim_slew, aggressor_slew, noise, late, late_out, late_model, early, early_out,
         early_model, two) = row
        # The receiver's output must move no more than the shift, since the
        # timer keeps the victim's slew.
        verdict = "ok" if max(late, late_out) <= late_model and max(early, early_out) <= early_model \
            else "MODEL BELOW SIMULATION"
        print(f"{corner} coupling {share:.1f} victim {edge:4}: slews {victim_slew:6.1f} / {aggressor_slew:5.1f} ps, "
              f"noise {noise:.3f}, late {late:6.1f} / {late_out:6.1f} ps (model {late_model:6.1f}, factor 2 "
              f"{two:5.1f}), early {early:6.1f} / {early_out:6.1f} ps (model {early_model:6.1f})  {verdict}")
        if verdict != "ok":
            failures.append(f"{corner} {share} {edge}: simulated shift above the model")
    for failure in failures:
        print(f"FAIL si_pair_sim: {failure}")
    print("si_pair_sim: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def case_guarded(arguments):
    try:
        return case(arguments)
    except noise_limit.Failure as error:
        return str(error)


if __name__ == "__main__":
    sys.exit(main())
