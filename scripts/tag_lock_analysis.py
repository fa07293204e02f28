#!/usr/bin/env python3
"""Tag lock loop with the trim's lag."""

import math
import sys

import numpy as np

PROPORTIONAL = 2.0**-15
INTEGRAL = 2.0**-25
LAG = 116
TURNS = 12000


def grid_period(frequency):
    return 80e6 / (64.0 * frequency)


def fires_before(error, period):
    return math.ceil((LAG - error) / period)


def loop_gain(omega, lagged):
    z = np.exp(1j * omega)
    return (64 - lagged + lagged / z) * (PROPORTIONAL + INTEGRAL * z / (z - 1)) / (z - 1)


def margins(lagged):
    # gain crossover by bisection, the loop gain falls through one once
    low, high = 1e-6, 0.5
    for _ in range(200):
        middle = 0.5 * (low + high)
        if abs(loop_gain(middle, lagged)) > 1:
            low = middle
        else:
            high = middle
    crossover = 0.5 * (low + high)
    phase_margin = 180.0 + math.degrees(np.angle(loop_gain(crossover, lagged)))

    # phase crossover on a fine grid up to pi
    omega = np.linspace(1e-3, math.pi, 2000001)
    phase = np.degrees(np.unwrap(np.angle(loop_gain(omega, lagged))))
    below = np.nonzero(phase <= -180.0)[0]
    at = omega[below[0]] if below.size else math.pi
    gain_margin = -20.0 * math.log10(abs(loop_gain(at, lagged)))
    return crossover, phase_margin, at, gain_margin


def poles(lagged):
    # z (z - 1)^2 + ((64 - m) z + m) (p (z - 1) + c z)
    cubic = np.polymul([1.0, 0.0], np.polymul([1.0, -1.0], [1.0, -1.0]))
    feedback = np.polymul([64.0 - lagged, float(lagged)], [PROPORTIONAL + INTEGRAL, -PROPORTIONAL])
    return np.roots(np.polyadd(cubic, feedback))


def step_response(period, at_once):
    # grid sample 0 of each turn after a tag phase step of one clock
    position, total, trim_before = 0.0, 0.0, 0.0
    response = [0.0]
    for _ in range(TURNS):
        error = position - 1.0
        total += INTEGRAL * error
        trim = PROPORTIONAL * error + total
        lagged = 0 if at_once else fires_before(error, period)
        position -= lagged * trim_before + (64 - lagged) * trim
        trim_before = trim
        response.append(position)
    return np.array(response)


def settled(response, band):
    outside = np.nonzero(np.abs(response - 1.0) > band)[0]
    return int(outside[-1]) + 1 if outside.size else 0


def main():
    cases = [("trim at once", None), ("150 kHz", 150e3), ("200 kHz", 200e3)]
    for name, frequency in cases:
        period = grid_period(frequency) if frequency else grid_period(175e3)
        lagged = fires_before(0.0, period) if frequency else 0
        crossover, phase_margin, at, gain_margin = margins(lagged)
        roots = poles(lagged)
        pair = roots[np.argmax(np.abs(roots))]
        radius = abs(pair)
        damping = -math.log(radius) / math.hypot(math.log(radius), np.angle(pair))
        response = step_response(period, frequency is None)
        peak = int(np.argmax(response))
        print(f"{name}: m = {lagged}")
        print(f"  gain crossover {crossover:.6f} rad/turn, phase margin {phase_margin:.2f} deg")
        print(f"  gain margin {gain_margin:.1f} dB at {at:.2f} rad/turn")
        print("  poles " + ", ".join(f"{r.real:.6f}{r.imag:+.6f}j" for r in roots))
        print(f"  time constant {1.0 / (1.0 - radius):.1f} turns, damping {damping:.3f}")
        print(f"  step overshoot {100 * (response[peak] - 1):.3f} % at turn {peak}, within 2 % from turn "
              f"{settled(response, 0.02)}, within 5 % from turn {settled(response, 0.05)}, next turn {response[1]:.5f}")
        if frequency:
            print(f"  2 % settling {settled(response, 0.02) / frequency * 1e3:.1f} ms")
            print(f"  largest difference from the trim at once "
                  f"{np.max(np.abs(response - step_response(period, True))):.5f} of the step")
    return 0


if __name__ == "__main__":
    sys.exit(main())
