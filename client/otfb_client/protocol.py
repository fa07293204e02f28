"""Host protocol"""

import random
import socket
import struct
import time
from dataclasses import dataclass

PORT = 20308
VERSION = 1
FLAG_RESYNC = 1
FLAG_SYNCHRONIZED = 2
MAX_OPERATIONS = 64

READ = 0
WRITE = 1

EXECUTED, CACHED, OUT_OF_SEQUENCE, RESYNC_ACCEPTED, REJECTED = range(5)
KIND_NAMES = ["executed", "cached", "out of sequence", "resync accepted", "rejected"]

OK, IN_RESET, NOT_EXECUTED, BAD_ADDRESS, REFUSED = range(5)
STATUS_NAMES = ["ok", "error-in-reset", "error-not-executed", "error-bad-address", "error-refused"]


class ProtocolError(Exception):
    """A reply that the rules do not allow, or a malformed request"""


class NoReply(ProtocolError):
    """Every copy of a request went unanswered"""


class SessionLost(ProtocolError):
    """The bridge was reset while a request was outstanding"""


class OperationError(Exception):
    """An operation answered a status other than ok"""

    def __init__(self, status, address, label=None, write=False):
        self.status = status
        self.address = address
        self.write = write
        name = STATUS_NAMES[status] if status < len(STATUS_NAMES) else f"status {status}"
        what = "write" if write else "read"
        target = label or f"0x{address:04X}"
        super().__init__(f"{what} of {target} answered {name}")


class Refused(OperationError):
    pass


def operation_error(status, address, label=None, write=False):
    cls = Refused if status == REFUSED else OperationError
    return cls(status, address, label, write)


@dataclass
class Reply:
    kind: int
    session: int
    sequence: int
    flags: int
    bridge_session: int
    last: int
    entries: list

    @property
    def synchronized(self):
        return bool(self.flags & FLAG_SYNCHRONIZED)

    @property
    def resync(self):
        return bool(self.flags & FLAG_RESYNC)


def encode_request(session, sequence, operations, resync=False):
    payload = struct.pack(">BBHI", VERSION, FLAG_RESYNC if resync else 0, session, sequence)
    for code, address, data in operations:
        payload += struct.pack(">BBHI", code, 0, address, data & 0xFFFFFFFF)
    return payload


def decode_reply(payload):
    if len(payload) < 16 or (len(payload) - 16) % 8 or len(payload) > 16 + 8 * MAX_OPERATIONS:
        raise ProtocolError(f"reply of {len(payload)} bytes")
    version, kind, session, sequence, flags, _, bridge_session, last = struct.unpack(">BBHIBBHI", payload[:16])
    if version != VERSION or kind > REJECTED:
        raise ProtocolError(f"reply version {version}, kind {kind}")
    entries = []
    for offset in range(16, len(payload), 8):
        status, _, _, _, data = struct.unpack(">BBBBI", payload[offset:offset + 8])
        entries.append((status, data))
    return Reply(kind, session, sequence, flags, bridge_session, last, entries)


class Bridge:
    """One host's sequence state against the board's request engine"""

    def __init__(self, host, port=PORT, timeout=0.5, retries=5, log=None, rng=None):
        self.address = (socket.gethostbyname(host), port)
        self.timeout = timeout
        self.retries = retries
        self.log = log or (lambda text: None)
        self.rng = rng or random.SystemRandom()
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.session = None
        self.last = 0
        self.sent = 0
        self.stale = 0

    def close(self):
        self.socket.close()

    # send one datagram and its unchanged copies until a matching reply comes
    def _exchange(self, payload, session, sequence, resync, what):
        for attempt in range(self.retries + 1):
            if attempt:
                self.log(f"no reply to {what} {sequence:08x} within {self.timeout:g} s, sent again "
                         f"({attempt} of {self.retries})")
            self.socket.sendto(payload, self.address)
            self.sent += 1
            deadline = time.monotonic() + self.timeout
            while True:
                remaining = deadline - time.monotonic()
                if remaining <= 0:
                    break
                self.socket.settimeout(remaining)
                try:
                    data, source = self.socket.recvfrom(2048)
                except socket.timeout:
                    break
                if source != self.address:
                    continue
                reply = decode_reply(data)
                if reply.session != session or reply.sequence != sequence or reply.resync != resync:
                    self.stale += 1
                    self.log(f"stale {KIND_NAMES[reply.kind]} reply to {reply.session:04x}/{reply.sequence:08x} "
                             f"discarded")
                    continue
                return reply
        raise NoReply(f"no reply to {what} {sequence:08x} after {self.retries + 1} copies "
                      f"of {self.timeout:g} s each; it may or may not have run")

    def resync(self):
        number = self.rng.getrandbits(32)
        payload = encode_request(0, number, [], resync=True)
        reply = self._exchange(payload, 0, number, True, "resync")
        if reply.kind == RESYNC_ACCEPTED and reply.synchronized and reply.last == number:
            self.log(f"resync {number:08x} accepted in session {reply.bridge_session:04x}")
        elif reply.kind == OUT_OF_SEQUENCE and reply.synchronized:
            # The bridge already holds a host's state, which after a restart of
            # this program is its own earlier one.
            self.log(f"bridge already synchronized, taking session {reply.bridge_session:04x} at {reply.last:08x}")
        else:
            raise ProtocolError(f"{KIND_NAMES[reply.kind]} reply to a resync, flags {reply.flags:02x}")
        self.session = reply.bridge_session
        self.last = reply.last

    def transact(self, operations):
        """Run up to 64 operations once and return their (status, data) entries"""
        if len(operations) > MAX_OPERATIONS:
            raise ValueError(f"{len(operations)} operations, at most {MAX_OPERATIONS} per request")
        if self.session is None:
            self.resync()
        session = self.session
        number = (self.last + 1) & 0xFFFFFFFF
        payload = encode_request(session, number, operations)
        reply = self._exchange(payload, session, number, False, "request")

        if reply.kind in (EXECUTED, CACHED):
            if len(reply.entries) != len(operations):
                raise ProtocolError(f"{KIND_NAMES[reply.kind]} reply with {len(reply.entries)} entries "
                                    f"for {len(operations)} operations")
            if reply.kind == CACHED:
                self.log(f"request {number:08x} answered from the cache")
            self.last = number
            return reply.entries

        if reply.kind == OUT_OF_SEQUENCE and not reply.synchronized:
            # Resync on the next request, because this one may have run in part.
            self.session = None
            raise SessionLost(f"the bridge was reset (now session {reply.bridge_session:04x}, unsynchronized) "
                              f"while request {number:08x} was outstanding; it may or may not have run, "
                              f"in part or in full")
        if reply.kind == OUT_OF_SEQUENCE and reply.bridge_session != session:
            self.session = reply.bridge_session
            self.last = reply.last
            raise SessionLost(f"the bridge was reset and is now in session {reply.bridge_session:04x} at "
                              f"{reply.last:08x}; request {number:08x} of session {session:04x} may or may "
                              f"not have run, in part or in full")
        if reply.kind == OUT_OF_SEQUENCE:
            raise ProtocolError(f"out of sequence in this host's own session {session:04x} (bridge last "
                                f"{reply.last:08x}, request {number:08x}); another host is using the board")
        raise ProtocolError(f"{KIND_NAMES[reply.kind]} reply to request {number:08x}")
