"""Commands against the fake board"""

import contextlib
import io
import math
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

import numpy as np

from fake_board import FakeBridge
from otfb_client import constants
from otfb_client.__main__ import main
from otfb_client.fit import path_response
from otfb_client.response import Sweep
from otfb_client.tag_offset import decode, read_dump
from synthetic import cavity

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "tag_offset")
SWITCHES = ["settling_175_50_51.txt", "settling_175_51_50.txt", "settling_175_50_60.txt", "settling_175_60_50.txt"]
T_REF = 1.1e-6
T_DIRECT = 0.4e-6


def plant(model):
    def response(f_x, h, f_rev, settings):
        t_prog = settings["external_delay"] * constants.EXTERNAL_DELAY_STEP
        psi = 2 * math.pi * settings["loop_phase"] / 2**32
        return complex(path_response(model, f_x, h * f_rev, t_prog, psi, T_REF))
    return response


def loop(f_x, h, f_rev, settings, path):
    t_prog = settings["external_delay"] * constants.EXTERNAL_DELAY_STEP
    return path * (settings["direct_gain"] / 2**16 * np.exp(-2j * np.pi * f_x * T_DIRECT)
                   + settings["comb_gain"] / 2**16 * np.exp(-2j * np.pi * f_x / f_rev)
                   * np.exp(2j * np.pi * f_x * (T_REF + t_prog))
                   / (1 - settings["comb_feedback"] / 2**17 * np.exp(-2j * np.pi * f_x / f_rev)))


class CommandTest(unittest.TestCase):
    def setUp(self):
        self.fake = FakeBridge()
        self.bank = self.fake.bank
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.fake.stop()
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def run_client(self, *argv, timeout=0.1):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = main(["--host", "127.0.0.1", "--port", str(self.fake.port), "--timeout", str(timeout),
                           "--retries", "2", "--poll", "0.001", *argv])
        text = output.getvalue()
        last = text.strip().splitlines()[-1] if text.strip() else ""
        print(f"    {' '.join(argv[:2])}: exit {status}, {last[:110]}")
        return status, text

    def test_identify(self):
        status, text = self.run_client("identify")
        self.assertEqual(status, 0)
        self.assertIn("RELEASE 2.1, INTERFACE_REVISION 3", text)
        self.assertIn("BUILD_ID c3a50f69", text)

    def test_read_and_write(self):
        self.assertEqual(self.run_client("write", "LOOP_PHASE", "0x12345678", "--channel", "3")[0], 0)
        self.assertEqual(self.bank.values[0x1133], 0x12345678)
        status, text = self.run_client("read", "loop_phase", "--channel", "3")
        self.assertIn("LOOP_PHASE[3] (0x1133) = 0x12345678", text)
        self.assertEqual(self.run_client("write", "0x1001", "-1")[0], 0)
        self.assertEqual(self.bank.values[0x1001], 0xFFFF)
        self.assertEqual(self.run_client("read", "NO_SUCH")[0], 2)
        self.assertEqual(self.run_client("read", "LOOP_PHASE", "--channel", "8")[0], 2)
        self.assertEqual(self.run_client("write", "IDENT", "1")[0], 5)
        self.assertEqual(self.run_client("write", "TAG_OFFSET", "391")[0], 5)

    def test_status(self):
        self.bank.fault(3)
        self.bank.fault_present = 1 << 3
        status, text = self.run_client("status")
        self.assertEqual(status, 0)
        self.assertIn("faults present: link", text)
        self.assertIn("trip count 1", text)

    def test_clear(self):
        self.bank.fault(2)
        self.bank.fault_present = 1 << 2
        status, text = self.run_client("clear")
        self.assertEqual(status, 5)
        self.assertIn("faults present: dsp heartbeat", text)
        self.assertTrue(self.bank.trip)
        self.bank.fault_present = 0
        self.assertEqual(self.run_client("clear")[0], 0)
        self.assertFalse(self.bank.trip)

    def load_switches(self, names):
        for name in names:
            self.bank.switches.append(read_dump(os.path.join(CASES, name)))

    def test_dump_snapshot_read_back(self):
        self.load_switches(SWITCHES[:1])
        source = self.bank.switches[0]
        self.bank.values[0x1000], self.bank.values[0x1002] = 50, source[0x1002]
        self.bank.armed, self.bank.values[0x1003], self.bank.snapshot_state = True, 51, 1
        self.bank.machine_switch()
        self.assertEqual(self.run_client("dump", "snapshot", self.path("snap.txt"))[0], 0)
        dumped = read_dump(self.path("snap.txt"))
        self.assertEqual(dumped, source)
        record = decode(self.path("snap.txt"), dumped)
        self.assertEqual(record["before"], 50)

        # the script reads it exactly as it reads the committed dump
        script = os.path.join(ROOT, "scripts", "tag_offset.py")
        shutil.copy(os.path.join(CASES, SWITCHES[0]), self.path("orig.txt"))
        outputs = []
        for path in (self.path("orig.txt"), self.path("snap.txt")):
            result = subprocess.run([sys.executable, script, "--single", path], capture_output=True, text=True)
            outputs.append((result.returncode, result.stdout.replace(path, "DUMP")))
        self.assertEqual(outputs[0], outputs[1])
        self.assertEqual(outputs[0][0], 0)

    def test_dump_needs_a_freeze(self):
        status, text = self.run_client("dump", "snapshot", self.path("snap.txt"))
        self.assertEqual(status, 5)
        self.assertIn("not frozen", text)

    def test_dump_postmortem(self):
        rng = np.random.default_rng(3)
        self.bank.postmortem_words[5] = rng.integers(-2**17, 2**17, size=(6144, 2))
        self.bank.postmortem_frozen = True
        self.bank.postmortem_record.update({0x8001: 17, 0x8002: 300, 0x8003: 6144, 0x8005: 44})
        self.assertEqual(self.run_client("dump", "postmortem", self.path("pm.txt"), "--channel", "5")[0], 0)
        dumped = read_dump(self.path("pm.txt"))
        self.assertEqual(len(dumped), 8 + 2 * 6144)
        self.assertEqual(dumped[0x8004], 5)
        self.assertEqual(dumped[0x8001], 17)
        words = [dumped[0x9000 + 2 * w + part] for w in range(6144) for part in (0, 1)]
        self.assertEqual(words, [int(v) & 0xFFFFFFFF for v in self.bank.postmortem_words[5].reshape(-1)])

    def test_tag_offset_procedure(self):
        self.load_switches(SWITCHES)
        self.bank.values[0x1000] = 50
        self.bank.values[0x1002] = self.bank.switches[0][0x1002]
        status, text = self.run_client("tag-offset", "--out", self.path("dumps"))
        self.assertEqual(status, 0, text)
        self.assertIn("tag_offset: write 314", text)
        self.assertEqual(self.bank.values[0x1002], 314)
        self.assertFalse(self.bank.trip)
        self.assertFalse(self.bank.switch_errors)
        self.assertEqual(len(os.listdir(self.path("dumps"))), 4)

    def test_tag_offset_refuses_live_gains(self):
        self.bank.values[0x1000] = 50
        self.bank.values[0x1102] = 100
        self.assertEqual(self.run_client("tag-offset", "--out", self.path("dumps"))[0], 2)

    def sweep_setup(self, model, settings=None):
        self.bank.plant = plant(model)
        self.bank.loop = loop
        self.bank.values[0x1000] = 50
        for address, value in (settings or {}).items():
            self.bank.values[address] = value

    def test_sweep_and_fit(self):
        model = cavity(tau=236.0e-9)
        self.sweep_setup(model, {0x1001: 0x4800, 0x1103: 0x20000000})
        status, text = self.run_client("sweep", "--excite", "0", "--loop", "open", "--out", self.path("c0.tsv"))
        self.assertEqual(status, 0, text)
        self.assertEqual(self.bank.values[0x1022] & 1, 0, "the tone must be off after a sweep")
        table = Sweep.read(self.path("c0.tsv"))
        self.assertEqual(table.setup["external_delay"], 0x4800)
        self.assertEqual(len(table.points), self.bank.starts)

        other = cavity(tau=236.5e-9, f_r=8.9e6)
        self.sweep_setup(other)
        self.bank.values[0x1123] = 0x7000000
        status, text = self.run_client("sweep", "--excite", "2", "--loop", "open", "--out", self.path("c2.tsv"))
        self.assertEqual(status, 0, text)

        status, text = self.run_client("fit", self.path("c0.tsv"), self.path("c2.tsv"), "--t-ref", "1100")
        self.assertEqual(status, 0, text)
        expected = int(round((model.delay + other.delay) / 2 / constants.EXTERNAL_DELAY_STEP))
        self.assertIn(f"propose EXTERNAL_DELAY 0x{expected:04X}", text)


    def test_fit_reports_a_cable_to_trim(self):
        for channel, tau in ((0, 236.0e-9), (1, 237.2e-9)):
            self.sweep_setup(cavity(tau=tau))
            status, _ = self.run_client("sweep", "--excite", str(channel), "--loop", "open", "--points", "20",
                                        "--out", self.path(f"c{channel}.tsv"))
            self.assertEqual(status, 0)
        status, text = self.run_client("fit", self.path("c0.tsv"), self.path("c1.tsv"), "--t-ref", "1100")
        self.assertEqual(status, 1)
        self.assertIn("cable must be trimmed", text)

    def test_predict(self):
        model = cavity()
        self.sweep_setup(model)
        self.assertEqual(self.run_client("sweep", "--excite", "1", "--loop", "open", "--out",
                                         self.path("open.tsv"))[0], 0)
        self.sweep_setup(model, {0x1110: 16384, 0x1111: 117965, 0x1112: 6554})
        self.assertEqual(self.run_client("sweep", "--excite", "1", "--loop", "closed", "--out",
                                         self.path("closed.tsv"))[0], 0)
        status, text = self.run_client("predict", self.path("open.tsv"), self.path("closed.tsv"), "--t-ref", "1100",
                                       "--t-direct", "400", "--limit", "0.01")
        self.assertEqual(status, 0, text)
        status, text = self.run_client("predict", self.path("open.tsv"), self.path("closed.tsv"), "--t-ref", "1100",
                                       "--t-direct", "450", "--limit", "0.01")
        self.assertEqual(status, 1)

    def test_sweep_refuses_wrong_loop(self):
        self.sweep_setup(cavity(), {0x1100: 100})
        self.assertEqual(self.run_client("sweep", "--excite", "0", "--loop", "open", "--out", self.path("x"))[0], 2)

    def test_sweep_point_timeout(self):
        self.sweep_setup(cavity())
        self.bank.polls_to_done = 10**9
        status, text = self.run_client("sweep", "--excite", "0", "--loop", "open", "--point-timeout", "0.2",
                                       "--out", self.path("x"))
        self.assertEqual(status, 3)
        self.assertIn("point 1", text)
        self.assertEqual(self.bank.values[0x1022] & 1, 0)

    def test_sweep_session_lost(self):
        self.sweep_setup(cavity())
        self.fake.actions.extend(["normal"] * 12 + ["execute-then-reset"])
        status, text = self.run_client("sweep", "--excite", "0", "--loop", "open", "--out", self.path("x"))
        self.assertEqual(status, 4)
        self.assertIn("may or may not have run", text)

    def test_no_board(self):
        self.fake.actions.extend(["drop-request"] * 10)
        status, text = self.run_client("identify", timeout=0.05)
        self.assertEqual(status, 3)
        self.assertIn("no reply", text)
