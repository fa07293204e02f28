"""Response arithmetic and sweep tables"""

import os
import tempfile
import unittest

from otfb_client.response import Point, Sweep, TableError, f_rev_of, sum_of
from synthetic import SETUP

U = 131071


def point(detect, drive=0j, amplitude=16384, n=4096):
    return Point(m=10, k=12, amplitude=amplitude, detect_count=n, drive_count=2 * n, detect=detect, drive=drive,
                 h_start=40, h_end=40, frequency_start=0xC0000000 | int(175e3 * 4096),
                 frequency_end=int(175010 * 4096))


class ResponseTest(unittest.TestCase):
    def test_open_loop(self):
        tone = 16384 * U * U / 2**17
        p = point(complex(0.5, -0.25) * tone * 4096)
        self.assertAlmostEqual(p.response, complex(0.5, -0.25), places=12)
        self.assertEqual(p.loop_gain, 0)

    def test_closed_loop(self):
        tone = 8192 * U * U / 2**17
        drive_mean, detect_mean = complex(2, 1) * tone, complex(-1, 3) * tone
        p = point(detect_mean * 4096, drive_mean * 8192, amplitude=8192)
        self.assertAlmostEqual(p.response, complex(-1, 3) / complex(3, 1), places=12)
        self.assertAlmostEqual(p.loop_gain, complex(2, 1) / complex(3, 1), places=12)

    def test_frequency_words(self):
        self.assertEqual(f_rev_of(0xC0000000 | 4096 * 175000), 175000.0)
        p = point(1j)
        self.assertAlmostEqual(p.f_rev, 175005.0)
        self.assertAlmostEqual(p.carrier, 40 * 175005.0)
        self.assertAlmostEqual(p.f_x, 10 * 20e6 / 4096)

    def test_sums(self):
        self.assertEqual(sum_of(0xFFFFFFFF, 0xFFFFFFFF), -1)
        self.assertEqual(sum_of(0, 0x80000000), -2**63)
        self.assertEqual(sum_of(5, 1), 2**32 + 5)

    def test_table_round_trip(self):
        sweep = Sweep(dict(SETUP), [point(complex(123456789, -987654321), complex(-5, 7), amplitude=SETUP["amplitude"])])
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "sweep.tsv")
            sweep.write(path)
            back = Sweep.read(path)
            self.assertEqual(back.setup, sweep.setup)
            self.assertEqual(back.points, sweep.points)
            text = open(path).read().replace("\t40\t40\t", "\t40\tforty\t")
            open(path, "w").write(text)
            with self.assertRaises(TableError):
                Sweep.read(path)
