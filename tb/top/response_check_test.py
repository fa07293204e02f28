#!/usr/bin/env python3
"""Response checker on synthetic sweeps, with each check shown to fail on a bad input"""

import json
import math
import os
import subprocess
import sys
import tempfile

import numpy as np

import plant_model as pm
import response_check as rc

HERE = os.path.dirname(os.path.abspath(__file__))
OFFSET = 12.35e-9
F_REV = 150e3
HARMONIC = 64
SNR = 70.0
K = 12
AMPLITUDE = 4096


def plant_set():
    rows = [(1487.3, 0.90, 9.56, 40), (1491.8, -1.10, 9.65, 35), (1489.1, 0.70, 9.48, 50), (1494.6, -0.80, 9.72, 30),
            (1486.2, 1.20, 9.60, 60), (1492.9, -0.60, 9.53, 45), (1490.4, 1.00, 9.68, 25), (1488.7, -1.00, 9.57, 55)]
    return [pm.Channel(d * 1e-9, g, f * 1e6, q) for d, g, f, q in rows]


def truth_file(path, channels, wiring):
    carrier = HARMONIC * F_REV
    entries = []
    for s, c in enumerate(channels):
        frequencies = carrier + np.arange(-6, 7) * F_REV
        h = pm.response(c, frequencies, OFFSET)
        entries.append({"dac": s, "delay_ns": c.delay * 1e9, "gain": c.gain, "centre_hz": c.centre, "quality": c.quality,
                        "outside_delay_ns": c.outside_delay * 1e9, "frequency_hz": list(frequencies),
                        "re": list(h.real), "im": list(h.imag)})
    truth = {"format": "otfb plant truth 1", "scenario": "synthetic", "converter_snr_db": SNR, "wiring": wiring,
             "offset_ns": OFFSET * 1e9, "channels": entries}
    json.dump(truth, open(path, "w"))
    return truth


def table(path, truth, excite, detect, psi, t_ext, closed=None, error=None, random=None):
    """Sweep table as the client writes it, its sums from the analytic response and the converter's noise"""
    setup = {"excite": excite, "detect": detect, "amplitude": AMPLITUDE, "k": K, "settle": 2000,
             "loop": "closed" if closed else "open", "harmonic": HARMONIC, "external_delay": round(t_ext / pm.EXTERNAL_DELAY_STEP),
             "loop_phase": round(psi * 2**32) % 2**32, "direct_gain": 0, "comb_feedback": 0, "comb_gain": 0}
    if closed:
        setup.update(direct_gain=round(closed[2] * 2**16) & 0x3FFFF, comb_feedback=round(closed[0] * 2**17) & 0x3FFFF,
                     comb_gain=round(closed[1] * 2**16) & 0x3FFFF)
    step = 2**31 / 2**K * 40e6 / 2**32
    ms = sorted(set([int(round(f / step)) for f in np.linspace(-0.95e6, 0.95e6, 10)]
                    + [int(round((n * F_REV + d) / step)) for n in range(-6, 7) if n for d in (-step, step)]))
    n_detect = 2**K
    tone = AMPLITUDE * rc.U * rc.U / 2**17
    frequency = round(F_REV / rc.FREQUENCY_STEP)
    lines = ["# otfb_client sweep"] + [f"# {key} {setup[key]}" for key in rc.SETUP_KEYS] + ["\t".join(rc.COLUMNS)]
    for m in ms:
        f_x = m * step
        point = {"h": HARMONIC, "f_rev": F_REV, "f_x": f_x}
        p, _ = rc.expected_path(truth, {"setup": setup}, point)
        sigma = rc.noise_sigma(truth, {"setup": setup}, abs(p))
        p += sigma * complex(random.normal(), random.normal())
        if error:
            p *= error
        harmonic = next((n for n in range(-6, 7) if n and abs(f_x - n * F_REV) < 1.5 * step), 0)
        drive = 0j
        if closed:
            turn = 1 / F_REV
            around = closed[2] * np.exp(-2j * np.pi * f_x * pm.T_DIRECT) + closed[1] * np.exp(
                -2j * np.pi * f_x * (turn - t_ext - pm.T_REF)) / (1 - closed[0] * np.exp(-2j * np.pi * f_x * turn))
            loop = p * around * (closed[3] if len(closed) > 3 else 1)
            drive = loop * tone / (1 - loop)
        detect = p * (drive + tone)
        row = [m, f"{f_x:.6f}", m * 2 ** (31 - K), n_detect, 2 * n_detect, round(detect.real * n_detect), round(detect.imag * n_detect),
               round(drive.real * 2 * n_detect), round(drive.imag * 2 * n_detect), HARMONIC, HARMONIC, f"0x{frequency:08X}",
               f"0x{frequency:08X}", f"{F_REV:.6f}", f"{F_REV:.6f}", 3, "-", 0, harmonic, 0, 0, 0, 0, 0, 0]
        lines.append("\t".join(str(v) for v in row))
    open(path, "w").write("\n".join(lines) + "\n")


def fit_output(path, channels, t_ext, phases, tolerance, delay_error=0.0, phase_error=0.0, beyond=None):
    lines = []
    for c in range(len(channels)):
        lines.append(f"fit: channel {c}: delay tau + 12.5 ns = {(channels[c].outside_delay + delay_error * (c == 1)) * 1e9:.3f} ns "
                     f"(standard error 0.010 ns), f_r 9.60000 MHz, Q 40.000, |G| 1.00000 at +0.00 deg, rms 1e-04, 20 points used in 1 passes")
    lines.append(f"fit: propose EXTERNAL_DELAY 0x{round(t_ext / pm.EXTERNAL_DELAY_STEP):04X} ({t_ext * 1e9:.3f} ns)")
    for c, channel in enumerate(channels):
        residual = channel.outside_delay - t_ext
        says = abs(residual) > tolerance if beyond is None else beyond
        psi = phases[c] + phase_error / 360 * (c == 2)
        lines.append(f"fit: channel {c}: propose LOOP_PHASE 0x{round(psi * 2**32) % 2**32:08X} "
                     f"({math.degrees(math.remainder(psi * 2 * math.pi, 2 * math.pi)):+.3f} deg), residual {residual * 1e9:+.3f} ns "
                     f"{'BEYOND' if says else 'within'} ±{tolerance * 1e9:.2f} ns, drift over 50 kHz of f_rev +0.000 deg")
    open(path, "w").write("\n".join(lines) + "\n")


def run(name, arguments, expect_pass, expect_failing=()):
    result = subprocess.run([sys.executable, os.path.join(HERE, "response_check.py")] + arguments, capture_output=True, text=True)
    failed = [line.split("  ")[1].strip() for line in result.stdout.splitlines() if " FAIL " in line]
    ok = (result.returncode == 0) == expect_pass and all(any(f.startswith(e) for f in failed) for e in expect_failing)
    print(f"  {name:<58} {'pass' if ok else 'FAIL'}  exit {result.returncode}, failed: {', '.join(failed) or 'none'}", flush=True)
    if not ok:
        print(result.stdout)
    return ok


def main():
    random = np.random.default_rng(5)
    channels = plant_set()
    folder = tempfile.mkdtemp(prefix="response_check_")
    path = lambda name: os.path.join(folder, name)
    straight = list(range(8))
    swapped = [1, 0, 2, 3, 4, 5, 6, 7]
    truth = truth_file(path("truth.json"), channels, straight)
    truth_file(path("swapped.json"), channels, swapped)
    t_ext = pm.ideal_external_delay(channels)
    carrier = HARMONIC * F_REV
    phases = [pm.loop_phase(c, carrier, t_ext, OFFSET) for c in channels]
    gains = (0.875, -0.375, -0.125)
    print("response_check_test: synthetic sweeps at 150 kHz, h 64, 70 dB SNR", flush=True)

    # good inputs
    for c in range(8):
        table(path(f"open{c}.tsv"), truth, c, c, phases[c], t_ext, random=random)
    fit_output(path("fit.txt"), channels, t_ext, phases, 3e-9)
    table(path("unexcited.tsv"), truth, 0, 1, phases[0], t_ext, random=random)
    table(path("closed0.tsv"), truth, 0, 0, phases[0], t_ext, closed=gains, random=random)
    table(path("repeat0.tsv"), truth, 0, 0, phases[0], t_ext, random=random)
    swapped_truth = json.load(open(path("swapped.json")))
    for excite, detect in ((0, 0), (0, 1), (1, 0), (1, 1)):
        table(path(f"cross{excite}{detect}.tsv"), swapped_truth, excite, detect, phases[excite], t_ext, random=random)

    # bad inputs, one for each check
    table(path("open_bad.tsv"), truth, 3, 3, phases[3], t_ext, error=1.01, random=random)
    fit_output(path("fit_delay.txt"), channels, t_ext, phases, 3e-9, delay_error=0.4e-9)
    fit_output(path("fit_phase.txt"), channels, t_ext, phases, 3e-9, phase_error=1.5)
    fit_output(path("fit_silent.txt"), channels, t_ext, phases, 1e-9, beyond=False)
    table(path("unexcited_bad.tsv"), truth, 0, 0, phases[0], t_ext, random=random)
    table(path("closed_bad.tsv"), truth, 0, 0, phases[0], t_ext, closed=gains + (1.05,), random=random)
    table(path("repeat_bad.tsv"), truth, 0, 0, phases[0], t_ext, error=1.002, random=random)
    bad_truth = dict(truth, offset_ns=truth["offset_ns"] + 5.0)
    json.dump(bad_truth, open(path("truth_bad.json"), "w"))

    opened = [path(f"open{c}.tsv") for c in range(8)]
    cross = [path(f"cross{e}{d}.tsv") for e in (0, 1) for d in (0, 1)]
    results = [
        run("every check on good inputs", ["--truth", path("truth.json"), "--open"] + opened + ["--fit", path("fit.txt"),
            "--unexcited", path("unexcited.tsv"), "--closed", path("closed0.tsv"), "--repeat", path("open0.tsv"), path("repeat0.tsv")],
            True),
        run("swapped pair of cables found", ["--truth", path("swapped.json"), "--cross"] + cross, True),
        run("swapped pair against straight wiring is caught", ["--truth", path("truth.json"), "--cross"] + cross, False,
            ["cable of channel 0 found", "cable of channel 1 found"]),
        run("point 1 % off is caught", ["--truth", path("truth.json"), "--open", path("open_bad.tsv")], False,
            ["points against the analytic response"]),
        run("fitted delay 0.4 ns off is caught", ["--truth", path("truth.json"), "--open"] + opened + ["--fit", path("fit_delay.txt")],
            False, ["fitted delay, channel 1"]),
        run("loop phase 1.5 deg off is caught", ["--truth", path("truth.json"), "--open"] + opened + ["--fit", path("fit_phase.txt")],
            False, ["proposed loop phase, channel 2"]),
        run("residual beyond the tolerance not reported is caught",
            ["--truth", path("truth.json"), "--open"] + opened + ["--fit", path("fit_silent.txt")], False,
            ["residual beyond the tolerance reported"]),
        run("excited channel taken for unexcited is caught", ["--truth", path("truth.json"), "--unexcited", path("unexcited_bad.tsv")],
            False, ["unexcited detection channel"]),
        run("closed loop 5 % off is caught", ["--truth", path("truth.json"), "--closed", path("closed_bad.tsv")],
            False, ["closed loop at the revolution harmonics"]),
        run("point repeated 0.2 % off is caught", ["--truth", path("truth.json"), "--repeat", path("open0.tsv"), path("repeat_bad.tsv")],
            False, ["repeated points"]),
        run("truth file with a wrong offset is caught", ["--truth", path("truth_bad.json")], False, ["bench's response equals"]),
        run("missing table is caught", ["--truth", path("truth.json"), "--open", path("missing.tsv")], False, ["inputs read"]),
    ]
    print(f"response_check_test: {sum(results)} passed, {len(results) - sum(results)} failed", flush=True)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
