"""Path fit, proposal and prediction on synthetic sweeps"""

import math
import unittest

import numpy as np

from otfb_client import fit as fitting
from otfb_client.constants import EXTERNAL_DELAY_STEP
from otfb_client.fit import Model, fit_sweep, path_response, predict, propose
from otfb_client.response import Point
from synthetic import cavity, sweep_of

T_REF = 1.1e-6


def settings(delay, phase):
    return {"external_delay": int(round(delay / EXTERNAL_DELAY_STEP)), "loop_phase": int(phase / 360 * 2**32)}


class FitTest(unittest.TestCase):
    def test_delay_noiseless(self):
        for model in (cavity(), cavity(tau=410e-9, f_r=9.1e6, q=12.0), cavity(f_r=8.0e6)):
            sweep = sweep_of(model, t_ref=T_REF, **settings(200e-9, 33.0))
            result = fit_sweep(sweep, t_ref=T_REF)
            self.assertLess(abs(result.model.tau - model.tau), 0.05e-9)
            self.assertLess(abs(result.model.f_r - model.f_r), 1e3)
            self.assertLess(abs(result.model.q - model.q), 0.01)
            self.assertFalse(result.refused or result.excursions)

    def test_sparse_plan_at_long_delay(self):
        # the open-loop plan of the plant cases, gaps of up to 350 kHz at 1.5 us
        plan = [-48, -30, -15, -8, -7, 7, 8, 15, 30, 48]
        for model in (Model(0.7, 1489.1e-9, 9.48e6, 50.0), Model(-1.2, 2315.7e-9, 6.12e6, 20.0),
                      Model(0.8, 884.9e-9, 11.7e6, 30.0)):
            sweep = sweep_of(model, t_ref=59.012 * 12.5e-9, f_rev=150e3, explicit=plan, k=10, harmonic=64,
                             **settings(1.5e-6, 0.0))
            result = fit_sweep(sweep, t_ref=59.012 * 12.5e-9)
            self.assertLess(abs(result.model.tau - model.tau), 0.05e-9)

    def test_images_converged(self):
        # a resonator of Q 25 against a sum over 801 images
        model = Model(1.0, 1490.4e-9, 9.68e6, 25.0)
        f_x = np.linspace(-1e6, 1e6, 21)
        ours = path_response(model, f_x, 9.6e6, 1.5e-6, 0.0, T_REF)
        images = fitting.IMAGES
        try:
            fitting.IMAGES = range(-400, 401)
            reference = path_response(model, f_x, 9.6e6, 1.5e-6, 0.0, T_REF)
        finally:
            fitting.IMAGES = images
        self.assertLess(np.max(np.abs(ours - reference) / np.abs(reference)), 2e-4)

    def test_delay_without_resonator(self):
        model = Model(0.3 - 0.2j, 612e-9)
        sweep = sweep_of(model, t_ref=T_REF, **settings(600e-9, -120.0))
        result = fit_sweep(sweep, t_ref=T_REF, with_resonator=False)
        self.assertLess(abs(result.model.tau - model.tau), 0.05e-9)
        self.assertIsNone(result.model.f_r)

    def test_delay_with_noise(self):
        model = cavity()
        errors = []
        sigmas = []
        for seed in range(6):
            sweep = sweep_of(model, t_ref=T_REF, noise=0.001, seed=seed, **settings(240e-9, 0.0))
            result = fit_sweep(sweep, t_ref=T_REF)
            errors.append(result.model.tau - model.tau)
            sigmas.append(result.sigma)
        print(f"    delay error at 0.1 % noise: {', '.join(f'{e * 1e9:+.3f}' for e in errors)} ns, "
              f"standard error {np.mean(sigmas) * 1e9:.3f} ns")
        self.assertLess(max(abs(e) for e in errors), 4 * max(sigmas))
        self.assertLess(max(sigmas), 0.25e-9)

    def test_wrong_reference_delay_is_seen(self):
        model = cavity()
        sweep = sweep_of(model, t_ref=T_REF)
        result = fit_sweep(sweep, t_ref=T_REF + 2e-9)
        self.assertGreater(abs(result.model.tau - model.tau), 1.5e-9)

    def test_loop_phase_proposal(self):
        models = [cavity(tau=230e-9), cavity(tau=230.3e-9, f_r=8.9e6, q=6.0, gain=1.1 * np.exp(-2.0j))]
        programmed = [settings(180e-9, 10.0), settings(180e-9, 250.0)]
        fits = []
        for channel, (model, setting) in enumerate(zip(models, programmed)):
            sweep = sweep_of(model, t_ref=T_REF, excite=channel, detect=channel, **setting)
            fits.append(fit_sweep(sweep, t_ref=T_REF))
        proposal = propose(fits)
        delays = [model.delay for model in models]
        self.assertLess(abs(proposal.t_ext - (min(delays) + max(delays)) / 2), EXTERNAL_DELAY_STEP / 2 + 0.05e-9)
        f_c = 50 * 175e3
        for model, channel in zip(models, proposal.channels):
            psi = 2 * math.pi * channel["loop_phase"] / 2**32
            at_carrier = complex(path_response(model, 0.0, f_c, proposal.t_ext, psi, T_REF))
            self.assertLess(abs(math.degrees(np.angle(at_carrier))), 0.05)
            self.assertFalse(channel["trim"])
            self.assertLess(abs(channel["residual"]), 0.2e-9)

    def test_residual_beyond_tolerance(self):
        fits = []
        for channel, tau in enumerate((230e-9, 231.2e-9, 230.6e-9)):
            sweep = sweep_of(cavity(tau=tau), t_ref=T_REF, excite=channel, **settings(230e-9, 0.0))
            fits.append(fit_sweep(sweep, t_ref=T_REF))
        proposal = propose(fits)
        trims = [channel["trim"] for channel in proposal.channels]
        self.assertEqual(trims, [True, True, False])
        self.assertAlmostEqual(proposal.channels[0]["residual"], -0.6e-9, delta=0.06e-9)
        residual = proposal.channels[0]["residual"]
        self.assertAlmostEqual(proposal.channels[0]["drift"], 2 * math.pi * 50 * 50e3 * residual, delta=1e-9)

    def test_ramp_corrected(self):
        # a carrier ramp of 200 kHz/s at h = 50
        model = cavity()
        sweep = sweep_of(model, t_ref=T_REF, ramp=4e3, k=14)
        result = fit_sweep(sweep, t_ref=T_REF)
        self.assertLess(abs(result.model.tau - model.tau), 0.05e-9)
        self.assertFalse(result.excursions)

        # one carrier for every point would not do
        mean = np.mean([point.frequency_start for point in sweep.points])
        for point in sweep.points:
            point.frequency_start = point.frequency_end = int(mean)
        self.assertGreater(abs(fit_sweep(sweep, t_ref=T_REF).model.tau - model.tau), 0.2e-9)

    def test_jumps_refused(self):
        model = cavity()
        jumps = {3: 4000.0, 20: -3500.0, 41: 1000.0}
        sweep = sweep_of(model, t_ref=T_REF, jumps=jumps, **settings(220e-9, 0.0))
        result = fit_sweep(sweep, t_ref=T_REF)
        self.assertEqual(sorted(result.excursions), [3, 20])
        for index in result.excursions:
            point = sweep.points[index]
            spread = abs(model.delay - sweep.t_prog) + model.q / (math.pi * model.f_r)
            expected = 2 * math.pi * 50 * abs(point.f_rev_end - point.f_rev_start) * spread
            self.assertAlmostEqual(result.excursions[index], expected, delta=0.01)
        self.assertLess(abs(result.model.tau - model.tau), 0.05e-9)

    def test_flagged_points_refused(self):
        sweep = sweep_of(cavity(), t_ref=T_REF)
        sweep.points[0].status |= 4
        sweep.points[5].h_end = 51
        sweep.points[6].saturated = 3
        result = fit_sweep(sweep, t_ref=T_REF)
        self.assertEqual(sorted(result.refused), [0, 5, 6])
        self.assertNotIn(0, result.used)

    def test_closed_loop_prediction(self):
        model = cavity()
        open_sweep = sweep_of(model, t_ref=T_REF, noise=0.001, **settings(240e-9, 20.0))
        result = fit_sweep(open_sweep, t_ref=T_REF)
        closed = sweep_of(model, t_ref=T_REF, loop="closed", direct_gain=16384, comb_feedback=117965,
                          comb_gain=6554, **settings(240e-9, 20.0))
        gains = (16384 / 2**16, 117965 / 2**17, 6554 / 2**16)
        t_direct = 0.4e-6
        for point in closed.points:
            path = complex(path_response(model, point.f_x, point.carrier, closed.t_prog, closed.psi_prog, T_REF))
            around = (gains[0] * np.exp(-2j * np.pi * point.f_x * t_direct)
                      + gains[2] * np.exp(-2j * np.pi * point.f_x / point.f_rev)
                      * np.exp(2j * np.pi * point.f_x * (T_REF + closed.t_prog))
                      / (1 - gains[1] * np.exp(-2j * np.pi * point.f_x / point.f_rev)))
            loop = path * around
            tone = point.tone
            point.drive = 2 * point.detect_count * loop * tone / (1 - loop)
            point.detect = point.detect_count * path * tone / (1 - loop)
        rows = predict(result, closed, t_ref=T_REF, t_direct=t_direct)
        worst = max(row["error"] for row in rows if row["point"].harmonic)
        self.assertLess(worst, 0.01)
        wrong = predict(result, closed, t_ref=T_REF, t_direct=t_direct + 50e-9)
        self.assertGreater(max(row["error"] for row in wrong if row["point"].harmonic), 0.02)

    def test_too_few_points(self):
        sweep = sweep_of(cavity(), t_ref=T_REF)
        sweep.points = sweep.points[:5]
        with self.assertRaises(fitting.FitError):
            fit_sweep(sweep, t_ref=T_REF)
