#!/usr/bin/env python3
# Closed-loop lines of a plant truth file
import argparse
import json
import sys

import numpy as np

HOLD = 25e-9


def fraction(x):
    return x - np.floor(x)


def sampled_response(channel, frequency, offset):
    """H_d(f) in the closed form of the plant section."""
    delay = channel["delay_ns"] * 1e-9
    theta = HOLD * fraction((offset - delay) / HOLD)
    word = np.exp(-2j * np.pi * fraction(frequency * (delay + theta)))
    if channel["centre_hz"] is None:
        return channel["gain"] * word
    w = 2 * np.pi * channel["centre_hz"]
    q = channel["quality"]
    pole = complex(-0.5 * w / q, w * np.sqrt(1 - 0.25 / q**2))
    residue = (w / q) * pole / (pole - np.conj(pole))
    rotation = np.exp(2j * np.pi * fraction(frequency * HOLD))
    total = 0
    for p, r in ((pole, residue), (np.conj(pole), np.conj(residue))):
        period, within = np.exp(p * HOLD), np.exp(p * theta)
        total += within * r * (period - 1) / (p * (rotation - period)) + r * (within - 1) / p
    return channel["gain"] * word * total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("truth", nargs="+", help="NAME.truth.json of a closed-loop plant scenario")
    args = parser.parse_args()
    status = 0
    for path in args.truth:
        status |= report(path)
    return status


def report(path):
    with open(path) as f:
        truth = json.load(f)
    lines = truth.get("loop_lines", [])
    if not lines or "comb_offset_turns" not in lines[0]:
        print(f"{path}: no closed-loop lines with their comb offsets")
        return 1
    print(f"{truth['scenario']}: {len(lines)} lines")

    # check the closed form against the truth file's own table
    offset = truth["offset_ns"] * 1e-9
    for channel in truth["channels"]:
        table = np.array(channel["re"]) + 1j * np.array(channel["im"])
        ours = np.array([sampled_response(channel, f, offset) for f in channel["frequency_hz"]])
        if np.max(np.abs(ours - table)) > 1e-6:
            print(f"  channel {channel['dac']}: H_d differs from the truth table by {np.max(np.abs(ours - table)):.2e}")
            return 1

    # each line's move in Hz/s from its frequency over the blocks
    external = truth["settings"]["external_delay_ns"] * 1e-9
    feedback = truth["settings"]["comb_feedback"]
    by_line = {}
    for line in lines:
        by_line.setdefault((line["input"], line["n"]), []).append(line)
    rates = {}
    for key, group in by_line.items():
        times = np.array([g["time_us"] for g in group]) * 1e-6
        frequencies = np.array([g["frequency_hz"] for g in group])
        rates[key] = np.polyfit(times, frequencies, 1)[0] if len(group) > 1 else 0.0

    # The comb returns the input of 1/(1 - a) turns earlier, when the closed
    # loop's response 1/(1 - L) was that of a lower frequency.
    print("  input  worst error      at n   tooth offset n = 0, per n   memory estimate   error less the estimate")
    for input_ in sorted({line["input"] for line in lines}):
        channel = truth["channels"][truth["wiring"][input_]]
        a = feedback[input_]
        worst = (0.0, 0)
        residual = 0.0
        estimate_worst = 0.0
        for line in (line for line in lines if line["input"] == input_):
            measured, predicted = complex(*line["measured"]), complex(*line["predicted"])
            f = line["frequency_hz"]
            seen = lambda x: sampled_response(channel, x, offset) * np.exp(2j * np.pi * x * external)
            slope = (seen(f + 1e3) - seen(f - 1e3)) / (2e3 * seen(f))
            turn = (truth["harmonic"] + line["n"]) / f
            estimate = -slope * rates[(input_, line["n"])] * turn / (1 - a) * predicted / (1 - predicted)
            error = measured / predicted - 1
            if abs(error) > worst[0]:
                worst = (abs(error), line["n"])
            residual = max(residual, abs(error - estimate))
            estimate_worst = max(estimate_worst, abs(estimate))
        tooth = {line["n"]: line["comb_offset_turns"] for line in lines if line["input"] == input_}
        per_n = (tooth[max(tooth)] - tooth[min(tooth)]) / (max(tooth) - min(tooth)) if len(tooth) > 1 else 0.0
        print(f"  {input_:5d}  {100 * worst[0]:9.3f} %  {worst[1]:+5d}   {tooth.get(0, 0.0):10.3e}  {per_n:+10.3e}"
              f"   {100 * estimate_worst:9.3f} %   {100 * residual:9.3f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
