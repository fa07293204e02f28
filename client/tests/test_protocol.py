"""Protocol against the fake bridge"""

import struct
import time
import unittest

from fake_board import FakeBridge
from otfb_client.board import Board
from otfb_client.protocol import (READ, WRITE, Bridge, NoReply, ProtocolError, Refused, SessionLost,
                                  encode_request)


class FixedNumbers:
    def __init__(self, *numbers):
        self.numbers = list(numbers)

    def getrandbits(self, bits):
        return self.numbers.pop(0)


def sequence_of(payload):
    return struct.unpack(">I", payload[4:8])[0]


class ProtocolTest(unittest.TestCase):
    def setUp(self):
        self.fake = FakeBridge()
        self.notes = []
        self.bridge = Bridge("127.0.0.1", self.fake.port, timeout=0.1, retries=3, log=self.notes.append)

    def tearDown(self):
        self.bridge.close()
        self.fake.stop()

    def read_ident(self):
        return self.bridge.transact([(READ, 0x0000, 0)])

    def requests(self):
        return [payload for payload in self.fake.received if not payload[1] & 1]

    def test_resync_and_read(self):
        self.assertEqual(self.read_ident(), [(0, 0x4F544642)])
        self.assertEqual(self.bridge.session, 1)
        self.assertEqual(self.fake.replies[3], 1)

    def test_retry_keeps_number(self):
        self.read_ident()
        self.fake.actions.extend(["drop-request", "drop-request"])
        self.bridge.transact([(WRITE, 0x1001, 77)])
        copies = self.requests()[1:]
        self.assertEqual(len(copies), 3)
        self.assertEqual(len(set(copies)), 1, "every copy of a retried request must be the same datagram")
        self.assertEqual(self.fake.bank.values[0x1001], 77)

    def test_lost_reply_answered_from_cache(self):
        self.read_ident()
        self.fake.actions.append("drop-reply")
        self.bridge.transact([(WRITE, 0x2005, 1)])
        self.assertEqual(self.fake.replies[1], 1)
        self.assertEqual(len([e for e in self.fake.executed if e[2][0][2] == 0x2005]), 1)
        self.assertEqual(sequence_of(self.requests()[-1]), sequence_of(self.requests()[-2]))

    def test_duplicate_reply_ignored(self):
        self.fake.actions.extend(["normal", "duplicate-reply"])
        self.read_ident()
        self.bridge.transact([(WRITE, 0x1001, 5)])
        self.assertEqual(self.bridge.transact([(READ, 0x1001, 0)]), [(0, 5)])
        self.assertEqual(self.bridge.stale, 1)

    def test_delayed_reply_discarded(self):
        self.read_ident()
        self.fake.actions.append("delay-reply")
        self.bridge.transact([(WRITE, 0x1001, 9)])
        self.assertEqual(self.fake.replies[1], 1)
        time.sleep(0.1)
        for value in range(3):
            self.bridge.transact([(WRITE, 0x1001, value), (READ, 0x1001, 0)])
        self.assertGreaterEqual(self.bridge.stale, 1)
        self.assertEqual(len(self.fake.executed), 5)

    def test_no_reply_raises(self):
        self.read_ident()
        self.fake.actions.extend(["drop-request"] * 4)
        with self.assertRaises(NoReply):
            self.bridge.transact([(WRITE, 0x1001, 1)])
        self.assertEqual(len(set(self.requests()[1:])), 1)
        self.assertEqual(len(self.requests()), 5)

    def test_reset_mid_request_loses_session(self):
        self.read_ident()
        self.fake.actions.append("execute-then-reset")
        with self.assertRaises(SessionLost) as caught:
            self.bridge.transact([(WRITE, 0x1001, 3)])
        self.assertIn("may or may not have run", str(caught.exception))
        executed = len(self.fake.executed)
        self.assertEqual(executed, 2)

        # the next request resyncs and nothing of the old one runs again
        self.assertEqual(self.read_ident()[0][1], 0x4F544642)
        self.assertEqual(self.bridge.session, 2)
        self.assertEqual([e[2] for e in self.fake.executed[executed:]], [[(0, 0, 0, 0)]])

    def test_delayed_resync_after_reset(self):
        self.read_ident()
        resync_number = sequence_of(self.fake.last_resync)
        self.fake.actions.append("reset-replay-resync")
        with self.assertRaises(SessionLost):
            self.bridge.transact([(WRITE, 0x1001, 4)])
        self.assertEqual(self.bridge.session, 2)
        self.assertEqual(self.bridge.last, resync_number)
        self.assertNotIn(0x1001, [op[2] for e in self.fake.executed for op in e[2]])
        self.read_ident()
        self.assertEqual(self.fake.replies[3], 2)
        self.assertEqual(sequence_of(self.requests()[-1]), (resync_number + 1) & 0xFFFFFFFF)

    def test_second_client_attaches(self):
        self.read_ident()
        other = Bridge("127.0.0.1", self.fake.port, timeout=0.1, retries=3)
        try:
            self.assertEqual(other.transact([(READ, 0x0001, 0)]), [(0, 0x0201)])
            self.assertEqual(other.session, 1)
        finally:
            other.close()

    def test_sequence_wraps(self):
        self.bridge.rng = FixedNumbers(0xFFFFFFFF)
        self.read_ident()
        self.assertEqual(self.bridge.last, 0)
        self.read_ident()
        self.assertEqual(self.bridge.last, 1)

    def test_out_of_sequence_in_own_session(self):
        self.read_ident()
        self.bridge.last += 5
        with self.assertRaises(ProtocolError) as caught:
            self.read_ident()
        self.assertNotIsInstance(caught.exception, SessionLost)
        self.assertEqual(self.fake.replies[3], 1, "no resync while the bridge is synchronized")

    def test_too_many_operations(self):
        with self.assertRaises(ValueError):
            self.bridge.transact([(READ, 0, 0)] * 65)
        self.bridge.transact([(READ, 0, 0)] * 64)

    def test_rejected_request(self):
        self.read_ident()
        reply = self.fake.handle(encode_request(1, 2, [(2, 0, 0)]))
        self.assertEqual(reply[1], 4)


class BoardTest(unittest.TestCase):
    def setUp(self):
        self.fake = FakeBridge()
        self.board = Board("127.0.0.1", self.fake.port, timeout=0.1, retries=3)

    def tearDown(self):
        self.board.close()
        self.fake.stop()

    def test_refused_trip_clear(self):
        self.fake.bank.fault(3)
        self.fake.bank.fault_present = 1 << 3
        count = self.board.read("TRIP_COUNT")
        with self.assertRaises(Refused):
            self.board.write("TRIP_CLEAR", count)
        self.fake.bank.fault_present = 0
        self.board.write("TRIP_CLEAR", count)
        self.assertFalse(self.fake.bank.trip)

    def test_stale_trip_clear(self):
        self.fake.bank.fault(7)
        count = self.board.read("TRIP_COUNT")
        self.fake.bank.fault(7)
        with self.assertRaises(Refused):
            self.board.write("TRIP_CLEAR", count)
        self.assertTrue(self.fake.bank.trip)

    def test_read_many_splits(self):
        self.fake.bank.snapshot_state = 3
        values = self.board.read_many(range(0xC800, 0xC800 + 200), prefix=[("CAPTURE_CHANNEL", 2)])
        self.assertEqual(len(values), 200)
        requests = [p for p in self.fake.received if not p[1] & 1]
        self.assertEqual(len(requests), 4)
        for payload in requests:
            self.assertEqual(payload[8:16], struct.pack(">BBHI", 1, 0, 0x8004, 2))
