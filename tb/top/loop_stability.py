#!/usr/bin/env python3
"""Closed-loop stability of a plant scenario at its loop gains"""

import argparse
import math
import sys

import numpy as np

import plant_model as pm


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="+")
    parser.add_argument("--offset-ns", type=float, default=12.35, help="ADC samples after the DAC word times")
    parser.add_argument("--frev-khz", type=float, help="revolution frequency instead of the scenario's")
    parser.add_argument("--harmonic", type=int, help="harmonic instead of the scenario's")
    parser.add_argument("--gains", type=float, nargs=3, metavar=("A", "B", "D"), help="instead of the scenario's")
    args = parser.parse_args()

    unstable = 0
    for path in args.scenarios:
        setup = pm.read_scenario(path)
        frev = args.frev_khz * 1e3 if args.frev_khz else setup["frev"]
        harmonic = args.harmonic or setup["harmonic"]
        gains = tuple(args.gains) if args.gains else setup["gains"]
        if gains == (0.0, 0.0, 0.0):
            gains = (0.875, -0.375, -0.125)
        offset = args.offset_ns * 1e-9
        external = pm.ideal_external_delay(setup["channels"])
        carrier = harmonic * frev
        print(f"stability: {path}: f_rev {frev / 1e3:.3f} kHz, h {harmonic}, carrier {carrier / 1e6:.4f} MHz, "
              f"a {gains[0]}, b {gains[1]}, g_d {gains[2]}, T_ext {external * 1e9:.4f} ns")
        for c, channel in enumerate(setup["channels"]):
            psi = pm.loop_phase(channel, carrier, external, offset)
            n, poles = pm.turn_poles(channel, gains, frev, harmonic, external, psi, offset)
            _, wide = pm.turn_poles(channel, gains, frev, harmonic, external, psi, offset, span=3e6)
            worst = int(np.argmax(np.abs(poles)))
            size = abs(poles[worst])
            settle = math.log(1e-3) / math.log(size) if size < 1 else math.inf
            at_carrier = abs(pm.response(channel, carrier, offset))
            verdict = "stable" if size < 1 and np.max(np.abs(wide)) < 1 else "UNSTABLE"
            unstable += verdict != "stable"
            print(f"stability: channel {c}: |H_d(f_c)| {at_carrier:.4f}, worst per-turn pole {size:.4f} at n {n[worst]:+d} "
                  f"({poles[worst].real:+.4f}{poles[worst].imag:+.4f}j), to 1e-3 in {settle:.0f} turns "
                  f"({settle / frev * 1e6:.0f} us), within 3 MHz {np.max(np.abs(wide)):.4f}, {verdict}")
    print(f"stability: {unstable} channels unstable")
    return 1 if unstable else 0


if __name__ == "__main__":
    sys.exit(main())
