"""Synthetic sweeps from the path model"""

import numpy as np

from otfb_client.fit import Model, path_response
from otfb_client.plan import frequency_plan
from otfb_client.response import Point, Sweep

SETUP = {"excite": 0, "detect": 0, "amplitude": 8192, "k": 12, "settle": 2000, "loop": "open", "harmonic": 50,
         "external_delay": 0, "loop_phase": 0, "direct_gain": 0, "comb_feedback": 0, "comb_gain": 0}


def sweep_of(model, t_ref=0.0, f_rev=175e3, ramp=0.0, window=None, noise=0.0, seed=1, jumps=None, explicit=None,
             **setup):
    """Points measured at f_rev + ramp·t, with an extra f_rev change within the window of the points in jumps"""
    setup = dict(SETUP, **setup)
    k = setup["k"]
    window = window or 2**k / 20e6
    rng = np.random.default_rng(seed)
    sweep = Sweep(setup)
    tone = setup["amplitude"] * 131071**2 / 2**17
    n = 2**k
    plan = frequency_plan(k, f_rev, points=setup.get("points", 40), explicit=explicit)
    for index, (m, harmonic) in enumerate(plan):
        start = f_rev + ramp * index * 2 * window
        end = start + ramp * window + (jumps or {}).get(index, 0.0)
        f_x = m * 2 ** (31 - k) * 40e6 / 2**32
        carriers = setup["harmonic"] * np.linspace(start, end, 33)
        samples = path_response(model, f_x, carriers, sweep.t_prog, sweep.psi_prog, t_ref)
        response = complex(np.mean(samples))
        response += noise * abs(response) * complex(*rng.standard_normal(2)) / np.sqrt(2)
        detect = response * n * tone
        sweep.points.append(Point(m=m, k=k, amplitude=setup["amplitude"], detect_count=n, drive_count=2 * n,
                                  detect=complex(round(detect.real), round(detect.imag)), drive=0j,
                                  h_start=setup["harmonic"], h_end=setup["harmonic"],
                                  frequency_start=int(round(start * 4096)), frequency_end=int(round(end * 4096)),
                                  harmonic=harmonic))
    return sweep


def cavity(tau=230e-9, f_r=8.76e6, q=5.0, gain=0.8 * np.exp(0.7j)):
    return Model(gain, tau, f_r, q)
