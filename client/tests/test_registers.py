"""Register table"""

import os
import tempfile
import unittest

from otfb_client.registers import TABLE, RegisterError, RegisterMap


class RegisterTest(unittest.TestCase):
    def setUp(self):
        self.map = RegisterMap()

    def test_names_and_channels(self):
        self.assertEqual(self.map.address("IDENT"), 0x0000)
        self.assertEqual(self.map.address("RESPONSE_STATUS"), 0x1026)
        self.assertEqual(self.map.address("DRIVE_Q_HIGH"), 0x1037)
        self.assertEqual(self.map.address("LOOP_PHASE", 7), 0x1173)
        self.assertEqual(self.map.address("SNAPSHOT_TRIM"), 0xC009)
        self.assertEqual(self.map.resolve("comb_gain", 2), (0x1122, "COMB_GAIN[2]"))
        self.assertEqual(self.map.resolve("0x2003"), (0x2003, "TRIP_COUNT"))
        self.assertEqual(self.map.label(0xC800 + 2 * 1023 + 1), "SNAPSHOT_Q[1023]")
        self.assertEqual(self.map.label(0x9000 + 2 * 6143), "CAPTURE_I[6143]")
        for bad in (("LOOP_PHASE", None), ("LOOP_PHASE", 8), ("HARMONIC", 1)):
            with self.assertRaises(RegisterError):
                self.map.address(*bad)

    def test_response_block_complete(self):
        addresses = [a for a in range(0x1020, 0x1038) if a in self.map.by_address]
        self.assertEqual(len(addresses), 21)
        self.assertEqual(set(range(0x1020, 0x1038)) - set(addresses), {0x1027, 0x102E, 0x102F})

    def test_bad_tables_refused(self):
        text = open(TABLE).read()
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "registers.tsv")
            for bad in (text.replace("0x1001\tEXTERNAL_DELAY", "0x1000\tEXTERNAL_DELAY"),
                        text.replace("LOOP_PHASE\tRW\t8", "LOOP_PHASE\tRW\t7"),
                        text.replace("address\tname", "address\tnames"),
                        text.replace("0x2003\tTRIP_COUNT\tR", "0x2003\tTRIP_COUNT\tRO")):
                open(path, "w").write(bad)
                with self.assertRaises(RegisterError):
                    RegisterMap(path)
