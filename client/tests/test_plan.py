"""Frequency plan"""

import unittest

import numpy as np

from otfb_client.constants import F_LIMIT
from otfb_client.plan import MIN_M, PlanError, check, frequency_plan, m_limit, step, word


class PlanTest(unittest.TestCase):
    def test_every_point_obeys_the_rule(self):
        for k in (8, 12, 16, 22):
            for f_rev in (150e3, 175e3, 200e3):
                plan = frequency_plan(k, f_rev)
                for m, _ in plan:
                    self.assertIsInstance(m, int)
                    self.assertGreaterEqual(abs(m), MIN_M)
                    self.assertLessEqual(abs(m * step(k)), 1.0e6)
                    self.assertLessEqual(abs(word(m, k)), F_LIMIT)
                    self.assertEqual(word(m, k) * 40e6 / 2**32, m * 20e6 / 2**k)

    def test_band_edges(self):
        self.assertEqual(m_limit(12), 204)
        plan = [m for m, _ in frequency_plan(12, 175e3)]
        self.assertIn(204, plan)
        self.assertIn(-204, plan)
        self.assertIn(4, plan)
        self.assertIn(-4, plan)
        self.assertEqual(m_limit(8), 12)
        self.assertEqual(word(m_limit(22), 22), 107374080)

    def test_bad_points_refused(self):
        for m in (0, 3, -3, 205, -205, 4.5):
            with self.assertRaises(PlanError):
                check(m, 12)
        check(4, 12)
        check(-204, 12)
        with self.assertRaises(PlanError):
            frequency_plan(12, 175e3, explicit=[10, 2])
        with self.assertRaises(PlanError):
            frequency_plan(7, 175e3)

    def test_harmonic_points(self):
        for k, f_rev in ((12, 175e3), (14, 150e3), (16, 200e3)):
            plan = frequency_plan(k, f_rev)
            harmonics = {n for _, n in plan if n}
            expected = {sign * n for n in range(1, int(1.0e6 // f_rev) + 1) for sign in (-1, 1)
                        if n * f_rev + step(k) <= 1.0e6}
            self.assertEqual(harmonics, expected)
            for m, n in plan:
                if n:
                    self.assertLessEqual(abs(m * step(k) - n * f_rev), 1.5 * step(k))
            for n in expected:
                beside = [m * step(k) - n * f_rev for m, harmonic in plan if harmonic == n]
                self.assertTrue(min(beside) < 0 < max(beside), f"harmonic {n} not bracketed")

    def test_explicit_points_beside_harmonics(self):
        # 19.53 kHz steps at k = 10, f_rev 150 kHz
        plan = dict(frequency_plan(10, 150e3, explicit=[-48, -30, -8, -7, 7, 8, 10, 15, 30, 48]))
        self.assertEqual(plan, {-48: 0, -30: -4, -8: -1, -7: -1, 7: 1, 8: 1, 10: 0, 15: 2, 30: 4, 48: 0})

    def test_constant_carrier_cancels(self):
        n = 2**10
        samples = np.arange(n)
        for m in (4, -7, 100):
            tone = np.exp(2j * np.pi * m * samples / n)
            self.assertLess(abs(np.sum(np.conj(tone))) / n, 1e-12)

    def test_changing_carrier_leakage(self):
        # a carrier that grows by a fraction epsilon over the window
        n = 2**12
        samples = np.arange(n)
        epsilon = 0.01
        carrier = 1 + epsilon * (samples / n - 0.5)
        for m in (4, 5, 20):
            leak = abs(np.sum(carrier * np.exp(-2j * np.pi * m * samples / n))) / n
            self.assertAlmostEqual(leak, epsilon / (2 * np.pi * m), delta=1e-6)
        self.assertLessEqual(10 * epsilon / (2 * np.pi * 4), 0.004)
