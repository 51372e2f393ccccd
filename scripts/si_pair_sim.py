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

# The shift model of the plan (section 10.4.2), kept here so that the check
# does not move with the analysis it checks
LN9 = math.log(9.0)
RAMP = LN9 / 0.8
SMALL = 0.5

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


def noise_share(victim_slew, pairs, total):
    """The share n: each faster neighbour a ramp as steep as its fastest
    edge into the victim's single pole"""
    tau = victim_slew / LN9
    share = 0.0
    for coupling, aggressor_slew in pairs:
        ramp = aggressor_slew / LN9
        gain = 1.0 if ramp <= 0.0 else (tau / ramp) * (1.0 - math.exp(-ramp / tau))
        share += coupling / total * gain
    return share


def edge_rows(tau, noise, tail_only=False):
    """Late and early shift over factor 1 from a noise share, infinite from
    half the supply on"""
    ramp = 0.0 if tail_only else RAMP
    if noise >= SMALL:
        return math.inf, math.inf
    return (tau * max(ramp * noise, -math.log(1.0 - 2.0 * noise)),
            tau * max(ramp * noise, math.log(1.0 + 2.0 * noise)))


def deck(cells, corner, voltage, temperature, pdk, share, victim_edge, aggressor_edge, aggressor_at, load=False,
         stop=STOP, hold=None, ramp_ps=None, victim_at=VICTIM_INPUT_AT, loose=False):
    """One run: the victim wire's edge from an input edge at VICTIM_INPUT_AT,
    the aggressor's input edge at aggressor_at (or none). The aggressor
    driver is a buffer, the victim's an inverter. A held run replaces the
    victim's driver by a resistor to a rail (hold, as ohm and rail node)
    and the aggressor by an ideal ramp of ramp_ps at every coupling node."""
    coupling = WIRE_FF * share
    ground = WIRE_FF - coupling
    lines = noise_limit.deck_header(f"faster neighbour {share:g} at {corner}", corner, voltage, temperature, pdk,
                                    cells[0])
    for cell in cells[1:]:
        lines[2:2] = cell.text
    high = voltage
    start, end = (high, 0.0) if victim_edge == "rise" else (0.0, high)
    begin = victim_at - INPUT_SLEW / 2
    lines.append(f"VIN vin 0 PWL(0 {start:g} {begin:g}p {start:g} {begin + INPUT_SLEW:g}p {end:g})")
    if aggressor_at is None:
        level = 0.0 if aggressor_edge == "rise" else high
        lines.append(f"VAG ain 0 {level:g}")
    else:
        first, last = (0.0, high) if aggressor_edge == "rise" else (high, 0.0)
        lines.append(f"VAG ain 0 PWL(0 {first:g} {aggressor_at:g}p {first:g} {aggressor_at + 2.0:g}p {last:g})")
    if hold is None:
        lines.append(f"XD vin vdd 0 v0 {VICTIM_DRIVER}")
        lines.append(f"XA ain vdd 0 a0 {AGGRESSOR_DRIVER}")
    else:
        ohm, rail = hold
        first, last = (0.0, high) if aggressor_edge == "rise" else (high, 0.0)
        lines.append(f"RH v0 {rail} {ohm:g}")
        lines.append(f"VRAMP ramp 0 PWL(0 {first:g} {aggressor_at:g}p {first:g} "
                     f"{aggressor_at + ramp_ps:g}p {last:g})")
    for index in range(SEGMENTS):
        neighbour = "ramp" if hold else f"a{index + 1}"
        lines.append(f"RV{index} v{index} v{index + 1} {WIRE_OHM / SEGMENTS:g}")
        lines.append(f"CG{index} v{index + 1} 0 {ground / SEGMENTS:g}f")
        lines.append(f"CC{index} v{index + 1} {neighbour} {coupling / SEGMENTS:g}f")
        if hold is None:
            lines.append(f"RA{index} a{index} a{index + 1} {NEIGHBOUR_OHM / SEGMENTS:g}")
            lines.append(f"CA{index} a{index + 1} 0 {NEIGHBOUR_GROUND_FF / SEGMENTS:g}f")
    lines.append(f"XR v{SEGMENTS} vdd 0 out {RECEIVER}")
    saved = f"v(v{SEGMENTS}) v(v0) v(out)" + ("" if hold else " v(a0)")
    if load:
        lines.append(f"XL out vdd 0 load {RECEIVER}")
    lines.append(f".save {saved}")
    if loose:
        lines.append(f".option reltol={LOOSE_RELTOL:g}")
    lines.append(f".tran 0.2p {stop:g}p 0 {LOOSE_STEP_PS if loose else 1:g}p")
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
    tau = victim_slew / LN9
    noise = noise_share(victim_slew, [(share * WIRE_FF, aggressor_slew)], WIRE_FF)
    late_model, early_model = edge_rows(tau, noise, TAIL_ONLY)
    early_model = tau * max((0.0 if TAIL_ONLY else RAMP) * noise, math.log(1.0 + 2.0 * noise))
    factor_two = math.log(2.0) * tau * share
    return (corner, share, victim_edge, victim_slew, aggressor_slew, noise, latest - quiet, latest_out - quiet_out,
            late_model, quiet - earliest, quiet_out - earliest_out, early_model, factor_two)


# ----------------------------------------------------------------------------
# Large shares: the neighbour's edge swept over the victim's tail
# ----------------------------------------------------------------------------
# The receiver drives a further INVx1, and the neighbour's edge is swept
# from before the victim's transition to TAIL_TAUS time constants past its
# crossing (one for the early side), in COARSE_PS steps and then FINE_PS
# steps around the largest shift. The held run puts the ramp HELD_AT_PS after the start, once the
# victim sits at its rail through the chord.
TAIL_SHARES = (0.4, 0.5, 0.6, 0.7)
TAIL_VICTIM_AT = 800.0
TAIL_TAUS = 5.0
LEAD_PS = 150.0
COARSE_PS = 15.0
FINE_PS = 1.0
FINE_SPAN_PS = 10.0
HELD_AT_PS = 3000.0
HELD_STOP_PS = 6000.0
SETTLE_SHARE = 0.1

# The sweeps run at three times the default relative tolerance with the
# step capped at 5 ps, three times as fast. At SS, share 0.5, the largest
# shift moved by 0.3 ps at the output and 4 ps at the input, where the last
# crossing jumps with the neighbour's time.
LOOSE_RELTOL = 0.003
LOOSE_STEP_PS = 5.0


def held_peak(work, name, cells, corner, voltage, temperature, pdk, share, level, aggressor_edge, ohm, ramp_ps):
    """Peak move of the held victim at the receiver's input and output, over
    the supply, with the driver as its chord to the held rail"""
    rail = "0" if level == "low" else "vdd"
    lines = deck(cells, corner, voltage, temperature, pdk, share, "rise", aggressor_edge, HELD_AT_PS,
                 load=True, stop=HELD_STOP_PS, hold=(ohm, rail), ramp_ps=ramp_ps)
    times, waves = run(work, name, lines)
    far = waves[f"v(v{SEGMENTS})"]
    out = waves["v(out)"]
    before = max(index for index, time in enumerate(times) if time <= HELD_AT_PS)
    if abs(far[before] - (0.0 if level == "low" else voltage)) > 0.01 * voltage:
        raise noise_limit.Failure(f"{name}: the held victim is not at its rail before the ramp")
    peak = max(abs(value - far[before]) for value in far[before:])
    moved = max(abs(value - out[before]) for value in out[before:])
    return peak / voltage, moved / voltage


def sweep_run(work, name, cells, corner, voltage, temperature, pdk, share, victim_edge, edge, at, stop):
    # A run whose step collapses at the loose tolerance is taken again at
    # the default one.
    try:
        times, waves = run(work, name, deck(cells, corner, voltage, temperature, pdk, share, victim_edge, edge, at,
                                            load=True, stop=stop, victim_at=TAIL_VICTIM_AT, loose=True))
    except noise_limit.Stalled:
        times, waves = run(work, name + "_tight", deck(cells, corner, voltage, temperature, pdk, share, victim_edge,
                                                       edge, at, load=True, stop=stop, victim_at=TAIL_VICTIM_AT))
    far = crossings(times, waves[f"v(v{SEGMENTS})"], voltage / 2)
    out = crossings(times, waves["v(out)"], voltage / 2)
    neighbour = crossings(times, waves["v(a0)"], voltage / 2)
    if not far or not out or not neighbour:
        raise noise_limit.Failure(f"{name}: no crossing with the aggressor at {at:g} ps")
    return far, out, neighbour[-1]


def chords(work, pdk, platform):
    """The victim driver's largest chord up to half the supply, by corner
    and held level"""
    netlists = noise_limit.Netlists(pdk)
    cell = netlists.cell(VICTIM_DRIVER)
    found = {}
    for corner in ("SS", "FF"):
        voltage, temperature = noise_limit.corner_supply(platform, corner)
        for level in ("low", "high"):
            found[(corner, level)] = noise_limit.holding_resistance(cell, cell.pin("Y"), level, corner, voltage,
                                                                    temperature, pdk, work)["half_kohm"]
    return found


def tail_case(arguments):
    work, pdk, platform, corner, share, victim_edge, tail_only, chord_kohm = arguments
    voltage, temperature = noise_limit.corner_supply(platform, corner)
    netlists = noise_limit.Netlists(pdk)
    cells = [netlists.cell(name) for name in (VICTIM_DRIVER, AGGRESSOR_DRIVER)]
    if RECEIVER not in (VICTIM_DRIVER, AGGRESSOR_DRIVER):
        cells.append(netlists.cell(RECEIVER))
    far = f"v(v{SEGMENTS})"
    late_edge = "fall" if victim_edge == "rise" else "rise"
    name = f"tail_{corner}_{share:g}_{victim_edge}"

    # Quiet neighbour: the crossings, the slew, and when the victim has
    # started and when it has settled (10% of the swing from either rail)
    times, waves = run(work, f"{name}_quiet", deck(cells, corner, voltage, temperature, pdk, share, victim_edge,
                                                   late_edge, None, load=True, stop=STOP + TAIL_VICTIM_AT,
                                                   victim_at=TAIL_VICTIM_AT))
    quiet = crossings(times, waves[far], voltage / 2)
    quiet_out = crossings(times, waves["v(out)"], voltage / 2)
    if len(quiet) != 1 or len(quiet_out) != 1:
        raise noise_limit.Failure(f"{name}: the quiet victim does not switch once")
    quiet, quiet_out = quiet[0], quiet_out[0]
    victim_slew = slew(times, waves[far], voltage, victim_edge == "fall")
    near, settled = (crossings(times, waves[far], level * voltage)[-1]
                     for level in ((1 - SETTLE_SHARE, SETTLE_SHARE) if victim_edge == "fall"
                                   else (SETTLE_SHARE, 1 - SETTLE_SHARE)))
    tau = victim_slew / LN9

    # The neighbour's fastest edge at its driver, both directions
    aggressor_slew = math.inf
    for edge in ("rise", "fall"):
        times, waves = run(work, f"{name}_edge_{edge}", deck(cells, corner, voltage, temperature, pdk, share,
                                                             victim_edge, edge, 1000.0))
        aggressor_slew = min(aggressor_slew, slew(times, waves["v(a0)"], voltage, edge == "rise"))

    # Held noise with the driver's chord up to half the supply, at the
    # victim's level after its edge (late) and before it (early)
    final_level = "low" if victim_edge == "fall" else "high"
    first_level = "high" if victim_edge == "fall" else "low"
    chord = {}
    held = {}
    for side, level, edge in (("late", final_level, late_edge), ("early", first_level, victim_edge)):
        chord[side] = chord_kohm[(corner, level)]
        held[side] = held_peak(work, f"{name}_held_{side}", cells, corner, voltage, temperature, pdk, share, level,
                               edge, 1000.0 * chord[side], aggressor_slew / LN9)

    # The neighbour's input edge swept from before the victim's transition
    # to past its tail, then finely around the largest shift
    stop = quiet + (TAIL_TAUS + 4.0) * tau + 200.0
    results = {}
    for side, edge in (("late", late_edge), ("early", victim_edge)):
        runs = {}

        def trial(at):
            if at in runs:
                return
            far_x, out_x, neighbour = sweep_run(work, f"{name}_{side}_{at:g}", cells, corner, voltage, temperature,
                                                pdk, share, victim_edge, edge, at, stop)
            # A run whose receiver output is carried across its switching
            # point by a neighbour that switches while the victim is held
            # is noise, not delay.
            held_then = neighbour > settled if side == "late" else neighbour < near
            noise = held_then and len(out_x) > 1
            if side == "late":
                runs[at] = (far_x[-1] - quiet, out_x[-1] - quiet_out, noise, neighbour)
            else:
                runs[at] = (quiet - far_x[0], quiet_out - out_x[0], noise, neighbour)

        # A neighbour that switches with the victim's edge after its crossing
        # cannot make that crossing earlier.
        first = near - LEAD_PS
        last = quiet + (TAIL_TAUS if side == "late" else 1.0) * tau
        coarse = [first + COARSE_PS * step for step in range(int((last - first) / COARSE_PS) + 1)]
        for at in coarse:
            trial(round(at, 1))
        delays = {at: value for at, value in runs.items() if not value[2]}
        if not delays:
            raise noise_limit.Failure(f"{name}: every {side} run is noise")
        best = max(delays, key=lambda at: max(delays[at][:2]))
        for step in range(-int(FINE_SPAN_PS / FINE_PS), int(FINE_SPAN_PS / FINE_PS) + 1):
            trial(round(best + step * FINE_PS, 1))
        delays = {at: value for at, value in runs.items() if not value[2]}
        noisy = sorted(at for at, value in runs.items() if value[2])
        worst = max(delays, key=lambda at: max(delays[at][:2]))
        results[side] = {"input": max(value[0] for value in delays.values()),
                         "output": max(value[1] for value in delays.values()),
                         "at": delays[worst][3] - quiet, "runs": len(runs), "noise": len(noisy),
                         "noise_from": (runs[noisy[0]][3] - quiet) if noisy else None}

    noise = noise_share(victim_slew, [(share * WIRE_FF, aggressor_slew)], WIRE_FF)
    late_n, early_n = edge_rows(tau, noise, tail_only)
    late_p, _ = edge_rows(tau, held["late"][0], tail_only)
    _, early_p = edge_rows(tau, held["early"][0], tail_only)
    return {"corner": corner, "share": share, "edge": victim_edge, "victim_slew": victim_slew,
            "aggressor_slew": aggressor_slew, "noise": noise, "voltage": voltage,
            "chord_late": chord["late"], "chord_early": chord["early"],
            "p_late": held["late"][0], "p_early": held["early"][0],
            "out_late": held["late"][1], "out_early": held["early"][1],
            "late": results["late"], "early": results["early"],
            "late_model": late_p, "early_model": early_p, "late_n": late_n, "early_n": early_n}


def tail_verdict(row, side):
    """below where a delay run exceeds the model, noise where a run was
    noise, unbounded where the model gives no figure, ok otherwise"""
    result = row[side]
    if max(result["input"], result["output"]) > row[f"{side}_model"]:
        return "below"
    if result["noise"]:
        return "noise"
    return "unbounded" if math.isinf(row[f"{side}_model"]) else "ok"


def tail_guarded(arguments):
    try:
        return tail_case(arguments)
    except noise_limit.Failure as error:
        return str(error)


def main():
    parser = argparse.ArgumentParser(description="Checks the faster-neighbour shift model against simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="table of the shares 0.1 to 0.4")
    parser.add_argument("--tail-out", required=True, help="table of the large shares, edge swept over the tail")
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
        handle.write("set num_threads=1\n")
    cases = [(arguments.work, pdk, platform, corner, share, edge, TAIL_ONLY)
             for corner in ("SS", "FF") for share in SHARES for edge in ("fall", "rise")]
    try:
        chord_kohm = chords(arguments.work, pdk, platform)
    except noise_limit.Failure as error:
        print(f"FAIL si_pair_sim: {error}")
        return 1
    tail_cases = [(arguments.work, pdk, platform, corner, share, edge, TAIL_ONLY, chord_kohm)
                  for corner in ("SS", "FF") for share in TAIL_SHARES for edge in ("fall", "rise")]
    rows = []
    tail_rows = []
    failures = []

    # Largest sweeps first, so that the pool ends together
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        tail_futures = [pool.submit(tail_guarded, item) for item in tail_cases]
        futures = [pool.submit(case_guarded, item) for item in cases]
        for future in futures:
            result = future.result()
            if isinstance(result, str):
                failures.append(result)
            else:
                rows.append(result)
        for future in tail_futures:
            result = future.result()
            if isinstance(result, str):
                failures.append(result)
            else:
                tail_rows.append(result)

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

    # Large shares: the model from the held noise p, with n's row beside
    columns = ("corner", "share", "victim_edge", "victim_slew_ps", "aggressor_slew_ps", "n", "chord_late_kohm",
               "p_late", "p_early", "held_output_late", "held_output_early", "late_input_ps", "late_output_ps",
               "late_model_ps", "late_margin_ps", "late_at_ps", "late_noise_runs", "late_noise_from_ps",
               "early_input_ps", "early_output_ps", "early_model_ps", "early_margin_ps", "early_noise_runs",
               "runs", "late_verdict", "early_verdict")
    with open(arguments.tail_out, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in tail_rows:
            late, early = row["late"], row["early"]
            values = (row["corner"], row["share"], row["edge"], row["victim_slew"], row["aggressor_slew"],
                      row["noise"], row["chord_late"], row["p_late"], row["p_early"], row["out_late"],
                      row["out_early"], late["input"], late["output"], row["late_model"],
                      row["late_model"] - max(late["input"], late["output"]), late["at"], late["noise"],
                      "-" if late["noise_from"] is None else late["noise_from"], early["input"], early["output"],
                      row["early_model"], row["early_model"] - max(early["input"], early["output"]),
                      early["noise"], late["runs"] + early["runs"], tail_verdict(row, "late"),
                      tail_verdict(row, "early"))
            handle.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value)
                                   for value in values) + "\n")
    for row in tail_rows:
        late, early = row["late"], row["early"]
        verdicts = [tail_verdict(row, side) for side in ("late", "early")]
        noise_note = f", noise from {late['noise_from']:+.0f} ps" if late["noise_from"] is not None else ""
        print(f"{row['corner']} coupling {row['share']:.1f} victim {row['edge']:4}: slew {row['victim_slew']:6.1f} ps, "
              f"n {row['noise']:.3f}, p {row['p_late']:.3f} / {row['p_early']:.3f}, late {late['input']:6.1f} / "
              f"{late['output']:6.1f} ps (model {row['late_model']:6.1f}{noise_note}), early {early['input']:6.1f} / "
              f"{early['output']:6.1f} ps (model {row['early_model']:6.1f})  {' / '.join(verdicts)}")
        for side, verdict in zip(("late", "early"), verdicts):
            if verdict == "below":
                failures.append(f"{row['corner']} {row['share']} {row['edge']} {side}: simulated shift "
                                f"{max(row[side]['input'], row[side]['output']):.1f} ps above the model "
                                f"{row[side + '_model']:.1f} ps")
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
