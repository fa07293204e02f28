#!/usr/bin/env python3
"""Client sweeps and fits against the bench's plant"""

import argparse
import json
import math
import os
import re
import sys

import numpy as np

import plant_model as pm

U = 131071
SAMPLE_RATE = 40e6
FREQUENCY_STEP = 2.0**-12
COLUMNS = ["m", "f_x", "F", "N", "drive_count", "detect_i", "detect_q", "drive_i", "drive_q", "h_start", "h_end",
           "frequency_start", "frequency_end", "f_rev_start", "f_rev_end", "status", "flags", "saturated",
           "harmonic", "response_re", "response_im", "magnitude", "phase_deg", "loop_re", "loop_im"]
SETUP_KEYS = ["excite", "detect", "amplitude", "k", "settle", "loop", "harmonic", "external_delay", "loop_phase",
              "direct_gain", "comb_feedback", "comb_gain"]

# limits, derived in the verification section (Plant from the DAC pins to the ADC pins)
POINT_RELATIVE = 5e-3
POINT_SIGMAS = 5.0
DELAY_LIMIT = 0.25e-9
PHASE_LIMIT = 1.0
RESIDUAL_BAND = 0.25e-9
CLOSED_RELATIVE = 0.02
MINIMUM_POINTS = 9


class CheckError(Exception):
    pass


class Checks:
    def __init__(self):
        self.passed = self.failed = 0
        self.failures = []

    def check(self, ok, name, detail):
        print(f"  {name:<52} {'pass' if ok else 'FAIL'}  {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(name)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_table(path):
    """Setup and points of a sweep table of the host client"""
    lines = open(path, encoding="ascii").read().splitlines()
    if not lines or lines[0] != "# otfb_client sweep":
        raise CheckError(f"{path}: not a sweep table")
    setup, points, header = {}, [], None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            parts = line[1:].split()
            if len(parts) != 2 or parts[0] not in SETUP_KEYS:
                raise CheckError(f"{path}:{number}: unparsed setup line")
            setup[parts[0]] = parts[1] if parts[0] == "loop" else int(parts[1], 0)
        elif header is None:
            header = line.split("\t")
            if header != COLUMNS:
                raise CheckError(f"{path}:{number}: header differs from the sweep columns")
        elif line.strip():
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: unparsed row")
            row = dict(zip(COLUMNS, fields))
            try:
                n, drives = int(row["N"]), int(row["drive_count"])
                detect = complex(int(row["detect_i"]), int(row["detect_q"])) / n
                drive = complex(int(row["drive_i"]), int(row["drive_q"])) / drives if drives else 0j
                f_rev = ((int(row["frequency_start"], 16) & 0x3FFFFFFF) + (int(row["frequency_end"], 16) & 0x3FFFFFFF)) \
                    * FREQUENCY_STEP / 2
                points.append({"m": int(row["m"]), "f_x": int(row["F"]) * SAMPLE_RATE / 2**32, "N": n,
                               "detect": detect, "drive": drive, "h": int(row["h_start"]), "f_rev": f_rev,
                               "status": int(row["status"]), "saturated": int(row["saturated"]),
                               "harmonic": int(row["harmonic"])})
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed row")
    missing = [key for key in SETUP_KEYS if key not in setup]
    if missing or not points:
        raise CheckError(f"{path}: setup lacks {', '.join(missing) or 'nothing'}, {len(points)} points")
    tone = setup["amplitude"] * U * U / 2**17
    for p in points:
        p["P"] = p["detect"] / (p["drive"] + tone)
        p["L"] = p["drive"] / (p["drive"] + tone)
    return {"path": path, "setup": setup, "points": points}


FIT_DELAY = re.compile(r"^fit: channel (\d+): delay tau \+ 12\.5 ns = ([-\d.]+) ns")
FIT_EXTERNAL = re.compile(r"^fit: propose EXTERNAL_DELAY 0x([0-9A-F]{4}) \(([-\d.]+) ns\)")
FIT_PHASE = re.compile(r"^fit: channel (\d+): propose LOOP_PHASE 0x([0-9A-F]{8}) \(([-+\d.]+) deg\), residual "
                       r"([-+\d.]+) ns (within|BEYOND) ±([\d.]+) ns")


def read_fit(path):
    """Delays, EXTERNAL_DELAY and loop phases that the client's fit printed"""
    fit = {"delay": {}, "phase": {}, "residual": {}, "beyond": {}, "external": None, "tolerance": None}
    for line in open(path, encoding="utf-8").read().splitlines():
        if m := FIT_DELAY.match(line):
            fit["delay"][int(m[1])] = float(m[2]) * 1e-9
        elif m := FIT_EXTERNAL.match(line):
            fit["external"] = int(m[1], 16) * pm.EXTERNAL_DELAY_STEP
        elif m := FIT_PHASE.match(line):
            c = int(m[1])
            fit["phase"][c] = int(m[2], 16) / 2**32
            fit["residual"][c] = float(m[4]) * 1e-9
            fit["beyond"][c] = m[5] == "BEYOND"
            fit["tolerance"] = float(m[6]) * 1e-9
    if fit["external"] is None or not fit["delay"] or not fit["phase"]:
        raise CheckError(f"{path}: no fit with EXTERNAL_DELAY, delays and loop phases")
    return fit


def noise_sigma(truth, table, gain):
    """Standard deviation of each component of P from the converter's noise and the DAC's rounding"""
    setup = table["setup"]
    converter = pm.DAC_FULL_SCALE / math.sqrt(2) * 10 ** (-truth["converter_snr_db"] / 20) if truth["converter_snr_db"] \
        else math.sqrt(1 / 12)
    rms = math.sqrt(converter**2 + abs(gain) ** 2 / 12)
    samples = 2 * 2 ** setup["k"]
    dac_amplitude = setup["amplitude"] * U * U / 2**37
    return rms * math.sqrt(2 / samples) / dac_amplitude


def expected_path(truth, table, point):
    """P from the analytic response of the DAC channel wired to the detection channel, 0 when none is"""
    setup = table["setup"]
    wired = truth["wiring"][setup["detect"]]
    if wired != setup["excite"]:
        return 0j, None
    channel = pm.Channel.from_truth(truth["channels"][wired])
    carrier = point["h"] * point["f_rev"]
    psi = setup["loop_phase"] / 2**32
    t_ext = setup["external_delay"] * pm.EXTERNAL_DELAY_STEP
    h = pm.response(channel, carrier + point["f_x"], truth["offset_ns"] * 1e-9)
    return complex(h * np.exp(2j * np.pi * (psi + carrier * t_ext)) * np.exp(-2j * np.pi * point["f_x"] * pm.T_REF)), channel


def check_truth(checks, truth):
    worst = 0.0
    offset = truth["offset_ns"] * 1e-9
    for entry in truth["channels"]:
        channel = pm.Channel.from_truth(entry)
        ours = pm.response(channel, np.array(entry["frequency_hz"]), offset)
        worst = max(worst, float(np.max(np.abs(ours - (np.array(entry["re"]) + 1j * np.array(entry["im"]))))))
    checks.check(worst < 1e-8, "bench's response equals the checker's", f"worst difference {worst:.2g}")


def check_points(checks, truth, table):
    setup = table["setup"]
    name = f"points against the analytic response, {setup['excite']} to {setup['detect']}"
    worst, worst_point, bad = 0.0, None, 0
    sigma = None
    for point in table["points"]:
        predicted, channel = expected_path(truth, table, point)
        gain = abs(predicted)
        sigma = noise_sigma(truth, table, gain)
        limit = POINT_RELATIVE * gain + POINT_SIGMAS * math.sqrt(2) * sigma
        error = abs(point["P"] - predicted)
        if error / limit > worst:
            worst, worst_point = error / limit, point
        bad += error > limit
    span = [p["f_x"] for p in table["points"]]
    beside = sum(1 for p in table["points"] if p["f_x"] and abs(p["f_x"] / p["f_rev"] - round(p["f_x"] / p["f_rev"])) * p["f_rev"] < 25e3)
    enough = len(span) >= MINIMUM_POINTS and min(span) <= -0.5e6 and max(span) >= 0.5e6 and beside >= 2
    checks.check(bad == 0 and enough, name,
                 f"{len(span)} points from {min(span) / 1e3:+.1f} to {max(span) / 1e3:+.1f} kHz, {beside} beside harmonics, "
                 f"worst {worst:.3f} of its limit at {worst_point['f_x'] / 1e3:+.1f} kHz, {bad} beyond, "
                 f"noise {sigma:.2g} per component")


def check_fit(checks, truth, tables, fit):
    offset = truth["offset_ns"] * 1e-9
    for table in tables:
        setup = table["setup"]
        c = setup["excite"]
        channel = pm.Channel.from_truth(truth["channels"][c])
        if c not in fit["delay"] or c not in fit["phase"]:
            checks.check(False, f"fitted delay, channel {c}", "the fit gives no delay or loop phase for it")
            continue
        error = fit["delay"][c] - channel.outside_delay
        checks.check(abs(error) <= DELAY_LIMIT, f"fitted delay, channel {c}",
                     f"{fit['delay'][c] * 1e9:.3f} ns against tau + 12.5 ns = {channel.outside_delay * 1e9:.3f} ns, "
                     f"{error * 1e9:+.3f} ns, limit {DELAY_LIMIT * 1e9:.2f} ns")

        # the loop phase that the plant needs with the proposed EXTERNAL_DELAY at the measured f_rev
        f_rev = np.mean([p["f_rev"] for p in table["points"]])
        carrier = table["points"][0]["h"] * f_rev
        ideal = pm.loop_phase(channel, carrier, fit["external"], offset)
        degrees = math.remainder(fit["phase"][c] - ideal, 1.0) * 360
        checks.check(abs(degrees) <= PHASE_LIMIT, f"proposed loop phase, channel {c}",
                     f"{fit['phase'][c] * 360:.3f} deg against {ideal * 360:.3f} deg at {carrier / 1e6:.6f} MHz and "
                     f"EXTERNAL_DELAY {fit['external'] * 1e9:.3f} ns, {degrees:+.3f} deg, limit {PHASE_LIMIT} deg")

        # a residual beyond the tolerance must be reported, one within it must not
        residual = channel.outside_delay - fit["external"]
        tolerance = fit["tolerance"]
        clear = abs(abs(residual) - tolerance) > RESIDUAL_BAND
        expected = abs(residual) > tolerance
        checks.check(not clear or fit["beyond"][c] == expected, f"residual beyond the tolerance reported, channel {c}",
                     f"true residual {residual * 1e9:+.3f} ns, tolerance {tolerance * 1e9:.2f} ns, the fit says "
                     f"{'BEYOND' if fit['beyond'][c] else 'within'}{'' if clear else ' (inside the band, either accepted)'}")


def check_unexcited(checks, truth, table):
    setup = table["setup"]
    sigma = noise_sigma(truth, table, 0.0)
    bound = POINT_SIGMAS * math.sqrt(2) * sigma
    worst = max(abs(p["P"]) for p in table["points"])
    checks.check(worst <= bound and len(table["points"]) >= 3, f"unexcited detection channel, {setup['excite']} to {setup['detect']}",
                 f"largest |P| {worst:.3g} over {len(table['points'])} points, bound {bound:.3g}")


def check_wiring(checks, truth, tables):
    """For each excited channel, the detection channel that carries it must be the one its cable reaches"""
    by_excite = {}
    for table in tables:
        s = table["setup"]
        level = np.mean([abs(p["P"]) for p in table["points"]])
        by_excite.setdefault(s["excite"], []).append((level, s["detect"]))
    for excite, seen in sorted(by_excite.items()):
        if len(seen) < 2:
            checks.check(False, f"cable of channel {excite} found", "one detection channel only, nothing to compare")
            continue
        found = max(seen)[1]
        expected = truth["wiring"].index(excite)
        checks.check(found == expected, f"cable of channel {excite} found",
                     f"strongest at detection channel {found}, the plant wires it to {expected}, levels "
                     + ", ".join(f"{d}: {level:.3g}" for level, d in sorted(seen, key=lambda x: x[1])))


def check_closed(checks, truth, table):
    """Loop gain beside each harmonic against the analytic path times the controller, at the point's carrier"""
    s = table["setup"]
    name = f"closed loop at the revolution harmonics, channel {s['excite']}"
    direct, feedback, comb = signed(s["direct_gain"], 18) / 2**16, signed(s["comb_feedback"], 18) / 2**17, \
        signed(s["comb_gain"], 18) / 2**16
    t_ext = s["external_delay"] * pm.EXTERNAL_DELAY_STEP
    worst, worst_n, compared, saturated = 0.0, 0, 0, 0
    for point in table["points"]:
        saturated += point["saturated"]
        if not point["harmonic"]:
            continue
        f_x, turn = point["f_x"], 1 / point["f_rev"]
        around = direct * np.exp(-2j * np.pi * f_x * pm.T_DIRECT) + comb * np.exp(-2j * np.pi * f_x * (turn - t_ext - pm.T_REF)) \
            / (1 - feedback * np.exp(-2j * np.pi * f_x * turn))
        predicted = expected_path(truth, table, point)[0] * around
        error = abs(point["L"] - predicted) / abs(predicted) if predicted else math.inf
        if error >= worst:
            worst, worst_n = error, point["harmonic"]
        compared += 1
    checks.check(s["loop"] == "closed" and compared >= 2 and worst <= CLOSED_RELATIVE and saturated == 0, name,
                 f"{compared} points beside harmonics, worst {worst:.4f} of the prediction at n {worst_n:+d}, limit "
                 f"{CLOSED_RELATIVE}, {saturated} saturated launches, loop {s['loop']}")


def check_repeat(checks, truth, tables):
    """The same points measured again must agree within the noise of two measurements"""
    first = {p["m"]: p for p in tables[0]["points"]}
    for table in tables[1:]:
        worst, compared = 0.0, 0
        for point in table["points"]:
            if point["m"] not in first:
                continue
            gain = abs(expected_path(truth, table, point)[0])
            limit = POINT_SIGMAS * 2 * max(noise_sigma(truth, table, gain), noise_sigma(truth, tables[0], gain))
            worst = max(worst, abs(point["P"] - first[point["m"]]["P"]) / limit)
            compared += 1
        checks.check(compared > 0 and worst <= 1.0, f"repeated points, {os.path.basename(table['path'])}",
                     f"{compared} points against {os.path.basename(tables[0]['path'])}, worst {worst:.3f} of the limit of "
                     f"two measurements")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--truth", required=True, help="the bench's truth file")
    parser.add_argument("--open", nargs="*", default=[], help="open-loop tables, each against the analytic response")
    parser.add_argument("--fit", help="the client's fit output over the open-loop tables")
    parser.add_argument("--unexcited", nargs="*", default=[], help="tables whose detection channel no cable reaches")
    parser.add_argument("--cross", nargs="*", default=[], help="tables for the wiring, at least two per excited channel")
    parser.add_argument("--closed", nargs="*", default=[], help="closed-loop tables, each against the analytic loop gain")
    parser.add_argument("--repeat", nargs="*", default=[], help="tables of the same points, each against the first")
    args = parser.parse_args()

    checks = Checks()
    try:
        truth = json.load(open(args.truth, encoding="ascii"))
        if truth.get("format") != "otfb plant truth 1":
            raise CheckError(f"{args.truth}: not a plant truth file")
        print(f"response_check: truth of {truth['scenario']}, offset {truth['offset_ns']:.3f} ns", flush=True)
        check_truth(checks, truth)
        tables = [read_table(path) for path in args.open]
        for table in tables:
            check_points(checks, truth, table)
        if args.fit:
            check_fit(checks, truth, tables, read_fit(args.fit))
        for path in args.unexcited:
            check_unexcited(checks, truth, read_table(path))
        cross = [read_table(path) for path in args.cross]
        for table in cross:
            check_points(checks, truth, table)
        if cross:
            check_wiring(checks, truth, cross)
        for path in args.closed:
            check_closed(checks, truth, read_table(path))
        repeated = [read_table(path) for path in args.repeat]
        if repeated:
            check_repeat(checks, truth, repeated)
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        checks.check(False, "inputs read", str(error))
    print(f"response_check: {checks.passed} passed, {checks.failed} failed", flush=True)
    return 0 if checks.failed == 0 and checks.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
