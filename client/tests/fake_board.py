"""Fake board for the client tests"""

import collections
import socket
import struct
import threading

import numpy as np

U = 131071

OK, IN_RESET, NOT_EXECUTED, BAD_ADDRESS, REFUSED = range(5)
EXECUTED, CACHED, OUT_OF_SEQUENCE, RESYNC_ACCEPTED, REJECTED = range(5)

IDENTIFICATION = {0x0000: 0x4F544642, 0x0001: 0x0201, 0x0002: 3, 0x0003: 0xC3A50F69, 0x0004: 1}
DSP_SETTINGS = {0x1000: 0x7F, 0x1001: 0xFFFF, 0x1002: 0xFFFF, 0x1003: 0x7F,
                0x1020: 0xFFFFFFFF, 0x1021: 0x7FFF, 0x1022: 0x71, 0x1023: 0x1F07, 0x1024: 0xFFFFFF}
CHANNEL_SETTINGS = {0: 0x3FFFF, 1: 0x3FFFF, 2: 0x3FFFF, 3: 0xFFFFFFFF, 4: 0xFFFFFFFF}
DSP_STATUS = [0x1005, 0x1006, 0x1008, 0x1010, 0x1011, 0x1012, 0x1013, 0x1014, 0x1015, 0x1016, 0x1017, 0x1018,
              0x1026, 0x1028, 0x1029, 0x102A, 0x102B, 0x102C, 0x102D] + list(range(0x1030, 0x1038))
F_LIMIT = 107374182


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class RegisterBank:
    """Register file, guard, capture page and response unit as the host sees them"""

    def __init__(self):
        self.values = {address: 0 for address in DSP_SETTINGS}
        for channel in range(8):
            for offset in CHANNEL_SETTINGS:
                self.values[0x1100 + 16 * channel + offset] = 0
        self.values.update({address: 0 for address in DSP_STATUS})
        self.values[0x1016] = 0
        self.values[0x1005] = 1 << 5
        self.frequency = int(175e3 * 4096)
        self.trip = False
        self.fault_present = 0
        self.fault_latched = 0
        self.trip_count = 0
        self.host_trip = 0
        self.reset_control = 0
        self.dsp_in_reset = False
        self.accesses = []
        self.capture_channel = 0

        # capture page contents
        self.postmortem_frozen = False
        self.postmortem_record = {0x8001: 0, 0x8002: 0, 0x8003: 0, 0x8005: 0, 0x8006: 0, 0x8007: 0}
        self.postmortem_words = np.zeros((8, 6144, 2), dtype=np.int64)
        self.snapshot_state = 0
        self.snapshot_record = {address: 0 for address in range(0xC001, 0xC00A)}
        self.snapshot_words = np.zeros((8, 1024, 2), dtype=np.int64)
        self.switches = collections.deque()
        self.switch_errors = []
        self.armed = False

        # response unit and the path it measures
        self.response_state = 0
        self.response_polls = 0
        self.polls_to_done = 2
        self.plant = None
        self.loop = None
        self.frequency_step = 0.0
        self.noise = 0.0
        self.rng = np.random.default_rng(1)
        self.starts = 0

    # guard
    def fault(self, bit=7):
        self.trip_count = (self.trip_count + 1) & 0xFFFF
        self.trip = True
        self.fault_latched |= 1 << bit
        self.values[0x1022] &= ~1

    def access(self, write, address, data):
        self.accesses.append((write, address, data))
        block = address >> 12
        if block == 0:
            if write or address not in IDENTIFICATION:
                return BAD_ADDRESS, 0
            return OK, IDENTIFICATION[address]
        if block == 1:
            if self.dsp_in_reset:
                return IN_RESET, 0
            return self.dsp(write, address, data)
        if block == 2:
            return self.guard(write, address, data)
        if 8 <= block <= 11:
            return self.postmortem(write, address, data)
        if block == 12:
            return self.snapshot(write, address, data)
        return BAD_ADDRESS, 0

    def guard(self, write, address, data):
        if address == 0x2004:
            if not write:
                return OK, 0
            if data & 0xFFFF == self.trip_count and not self.fault_present:
                self.trip = False
                self.fault_latched = 0
                return OK, 0
            return REFUSED, 0
        if address in (0x2005, 0x2006):
            if write:
                setattr(self, "host_trip" if address == 0x2005 else "reset_control", data & (1 if address == 0x2005 else 7))
                return OK, 0
            return OK, self.host_trip if address == 0x2005 else self.reset_control
        if write:
            return BAD_ADDRESS, 0
        values = {0x2000: 0x14 | int(self.trip) | (int(self.trip) << 1), 0x2001: self.fault_present,
                  0x2002: self.fault_latched, 0x2003: self.trip_count}
        if address not in values:
            return BAD_ADDRESS, 0
        return OK, values[address]

    def channel_register(self, address):
        if 0x1100 <= address < 0x1180 and address & 0xF in CHANNEL_SETTINGS:
            return address & 0xF
        return None

    def dsp(self, write, address, data):
        offset = self.channel_register(address)
        if write:
            if address == 0x1002 and data & 0xFFFF > 390:
                return REFUSED, 0
            if address in (0x1001, 0x1002) or offset in (3, 4):
                if self.armed:
                    return REFUSED, 0
            if address == 0x1003:
                if self.armed or not 30 <= data & 0x7F <= 77 or not self.values[0x1005] >> 5 & 1:
                    return REFUSED, 0
                self.armed = True
                self.values[0x1003] = data & 0x7F
                self.values[0x1005] = (self.values[0x1005] | 1) & ~4
                return OK, 0
            if address == 0x1000 and not self.trip:
                return REFUSED, 0
            if address == 0x1007:
                return self.snapshot_command(data)
            if 0x1020 <= address <= 0x1025:
                return self.response_write(address, data)
            if address in DSP_SETTINGS:
                self.values[address] = data & DSP_SETTINGS[address]
                if address == 0x1002:
                    self.values[0x1016] = 1
                    self.fault(4)
                return OK, 0
            if offset is not None:
                self.values[address] = data & CHANNEL_SETTINGS[offset]
                return OK, 0
            return BAD_ADDRESS, 0
        if address == 0x1008:
            self.machine_switch()
            return OK, self.snapshot_state
        if address == 0x1015:
            return OK, self.frequency
        if address == 0x1006:
            self.values[0x1006] = (self.values[0x1006] + 500) & 0xFFFF
            return OK, self.values[0x1006]
        if address == 0x1016:
            # the tag relocks on the next read
            value = self.values[0x1016]
            self.values[0x1016] = 0
            return OK, value
        if address == 0x1026:
            return OK, self.response_status()
        if address in self.values and address not in (0x1004, 0x1007, 0x1025):
            value = self.values[address]
            if offset in (0, 1, 2):
                value = signed(value, 18) & 0xFFFFFFFF
            return OK, value
        return BAD_ADDRESS, 0

    # snapshot store and the machine's switches
    def snapshot_command(self, data):
        command, turns = data & 3, (data >> 8) & 0x1F
        accepted = turns <= 16 and ((command == 1 and self.snapshot_state == 0)
                                    or (command == 2 and self.snapshot_state in (0, 1))
                                    or (command == 3 and self.snapshot_state == 3))
        if not accepted:
            return REFUSED, 0
        self.snapshot_state = {1: 1, 2: 3, 3: 0}[command]
        return OK, 0

    def machine_switch(self):
        if not (self.armed and self.snapshot_state == 1 and self.switches):
            return
        registers = self.switches.popleft()
        before, after = registers[0xC006] & 0x7F, (registers[0xC006] >> 8) & 0x7F
        if before != self.values[0x1000] or after != self.values[0x1003]:
            self.switch_errors.append(f"switch {before} to {after} with HARMONIC {self.values[0x1000]} "
                                      f"armed {self.values[0x1003]}")
        if registers[0x1002] != self.values[0x1002]:
            self.switch_errors.append(f"dump TAG_OFFSET {registers[0x1002]}, board {self.values[0x1002]}")
        self.values[0x1000] = after
        self.armed = False
        self.values[0x1005] = (self.values[0x1005] & ~1) | 4
        self.snapshot_record = {address: registers[address] for address in range(0xC001, 0xC00A)}
        channel = registers[0x8004]
        for word in range(1024):
            self.snapshot_words[channel, word, 0] = signed(registers[0xC800 + 2 * word], 32)
            self.snapshot_words[channel, word, 1] = signed(registers[0xC801 + 2 * word], 32)
        self.snapshot_state = 3

    def snapshot(self, write, address, data):
        if write:
            return BAD_ADDRESS, 0
        if address == 0xC000:
            return OK, int(self.snapshot_state == 3)
        if address in self.snapshot_record:
            return OK, self.snapshot_record[address]
        if 0xC800 <= address < 0xD000:
            if self.snapshot_state != 3:
                return REFUSED, 0
            word = (address - 0xC800) // 2
            return OK, int(self.snapshot_words[self.capture_channel, word, address & 1]) & 0xFFFFFFFF
        return BAD_ADDRESS, 0

    def postmortem(self, write, address, data):
        if address == 0x8004:
            if write:
                self.capture_channel = data & 7
                return OK, 0
            return OK, self.capture_channel
        if write:
            return BAD_ADDRESS, 0
        if address == 0x8000:
            return OK, int(self.postmortem_frozen)
        if address in self.postmortem_record:
            return OK, self.postmortem_record[address] if self.postmortem_frozen else 0
        if 0x9000 <= address < 0xC000:
            if not self.postmortem_frozen:
                return REFUSED, 0
            word = (address - 0x9000) // 2
            return OK, int(self.postmortem_words[self.capture_channel, word, address & 1]) & 0xFFFFFFFF
        return BAD_ADDRESS, 0

    # response unit
    def response_status(self):
        if self.response_state in (1, 2):
            self.response_polls += 1
            if self.response_polls >= self.polls_to_done:
                self.finish_measurement()
        return (self.response_state | self.values[0x1026] & ~3) & 0xFFFFFFFF

    def response_write(self, address, data):
        running = self.response_state in (1, 2)
        status = self.values[0x1026]
        if address == 0x1025:
            if data & 2:
                self.response_state = 0
                self.clear_result()
            elif data & 1:
                if not self.values[0x1022] & 1:
                    self.values[0x1026] = status | 32
                    return REFUSED, 0
                self.clear_result()
                self.response_state = 1
                self.response_polls = 0
                self.starts += 1
            self.values[0x1026] &= ~32
            return OK, 0
        refused = running
        if address == 0x1020 and abs(signed(data, 32)) > F_LIMIT:
            refused = True
        if address == 0x1021 and data & 0x7FFF > 16384:
            refused = True
        if address == 0x1022 and data & 1 and self.trip:
            refused = True
        if address == 0x1023 and not 8 <= (data >> 8) & 0x1F <= 22:
            refused = True
        if refused:
            self.values[0x1026] = status | 32
            return REFUSED, 0
        self.values[address] = data & DSP_SETTINGS[address]
        self.values[0x1026] = (status & ~32 & ~16) | (16 if self.values[0x1022] & 1 else 0)
        return OK, 0

    def clear_result(self):
        for address in [0x1028, 0x1029, 0x102A, 0x102B, 0x102C, 0x102D] + list(range(0x1030, 0x1038)):
            self.values[address] = 0
        self.values[0x1026] &= ~12

    def finish_measurement(self):
        k = (self.values[0x1023] >> 8) & 0x1F
        n = 1 << k
        f_x = signed(self.values[0x1020], 32) * 40e6 / 2**32
        a = self.values[0x1021]
        h = self.values[0x1000]
        start = self.frequency
        end = self.frequency + int(round(self.frequency_step * 4096))
        self.frequency = end
        f_rev = (start + end) / 2 / 4096
        excited = (self.values[0x1022] >> 4) & 7
        settings = {"external_delay": self.values[0x1001], "loop_phase": self.values[0x1103 + 16 * excited],
                    "direct_gain": signed(self.values[0x1100 + 16 * excited], 18),
                    "comb_feedback": signed(self.values[0x1101 + 16 * excited], 18),
                    "comb_gain": signed(self.values[0x1102 + 16 * excited], 18)}
        path = self.plant(f_x, h, f_rev, settings) if self.plant else 0.0
        loop = self.loop(f_x, h, f_rev, settings, path) if self.loop else 0.0
        tone = a * U * U / 2**17
        drive = 2 * n * loop * tone / (1 - loop)
        detect = n * path * tone / (1 - loop)
        if self.noise:
            detect += n * tone * self.noise * complex(*self.rng.standard_normal(2))
        words = [detect.real if isinstance(detect, complex) else detect, complex(detect).imag,
                 complex(drive).real, complex(drive).imag]
        for index, value in enumerate(words):
            value = int(round(value)) & 0xFFFFFFFFFFFFFFFF
            self.values[0x1030 + 2 * index] = value & 0xFFFFFFFF
            self.values[0x1031 + 2 * index] = value >> 32
        self.values[0x1028] = n
        self.values[0x1029] = 2 * n
        self.values[0x102A] = 0
        self.values[0x102B] = h | h << 8
        self.values[0x102C] = start
        self.values[0x102D] = end
        self.response_state = 3


class FakeBridge:
    """The request engine's sequence rules on a UDP socket, with injected faults"""

    def __init__(self, bank=None):
        self.bank = bank or RegisterBank()
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.02)
        self.port = self.socket.getsockname()[1]
        self.session_counter = 1
        self.session = 1
        self.synchronized = False
        self.last = 0
        self.cached = None
        self.actions = collections.deque()
        self.executed = []
        self.received = []
        self.replies = collections.Counter()
        self.last_resync = None
        self.timers = []
        self.lock = threading.Lock()
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def stop(self):
        self.running = False
        self.thread.join()
        for timer in self.timers:
            timer.cancel()
        self.socket.close()

    def reset(self):
        self.session_counter = (self.session_counter + 1) & 0xFFFF or 1
        self.session = self.session_counter
        self.synchronized = False
        self.last = 0
        self.cached = None
        self.bank.capture_channel = 0

    def serve(self):
        while self.running:
            try:
                payload, source = self.socket.recvfrom(2048)
            except socket.timeout:
                continue
            except OSError:
                return
            with self.lock:
                self.received.append(payload)
                action = self.actions.popleft() if self.actions else "normal"
                if action == "drop-request":
                    continue
                if action == "reset-replay-resync":
                    self.reset()
                    if self.last_resync:
                        self.send(self.handle(self.last_resync), source)
                if action == "reset":
                    self.reset()
                reply = self.handle(payload)
                if action == "execute-then-reset":
                    self.reset()
                    continue
                if action == "drop-reply":
                    continue
                if action == "delay-reply":
                    timer = threading.Timer(0.15, self.send, (reply, source))
                    self.timers.append(timer)
                    timer.start()
                    continue
                self.send(reply, source)
                if action == "duplicate-reply":
                    self.send(reply, source)

    def send(self, reply, source):
        try:
            self.socket.sendto(reply, source)
        except OSError:
            pass

    def header(self, kind, session, sequence, resync):
        flags = int(resync) | (2 if self.synchronized else 0)
        return struct.pack(">BBHIBBHI", 1, kind, session, sequence, flags, 0, self.session,
                           self.last if self.synchronized else 0)

    def handle(self, payload):
        padded = payload[:8].ljust(8, b"\0")
        _, flags, session, sequence = struct.unpack(">BBHI", padded)
        resync = bool(flags & 1)
        whole = len(payload) >= 8 and len(payload) % 8 == 0
        operations = [struct.unpack(">BBHI", payload[offset:offset + 8])
                      for offset in range(8, len(payload), 8)] if whole else []
        malformed = (not whole or len(payload) > 520 or payload[0] != 1
                     or any(code > 1 for code, _, _, _ in operations) or (resync and operations))

        # rules in order, first match
        if malformed:
            kind = REJECTED
        elif resync and not self.synchronized:
            self.last_resync = payload
            self.synchronized = True
            self.last = sequence
            self.cached = None
            kind = RESYNC_ACCEPTED
        elif resync or not self.synchronized:
            if resync:
                self.last_resync = payload
            kind = OUT_OF_SEQUENCE
        elif session == self.session and sequence == (self.last + 1) & 0xFFFFFFFF:
            entries = b""
            for code, _, address, data in operations:
                status, value = self.bank.access(code == 1, address, data)
                entries += struct.pack(">BBBBI", status, 0, 0, 0, value)
            self.executed.append((session, sequence, operations))
            self.last = sequence
            self.cached = entries
            kind = EXECUTED
        elif session == self.session and sequence == self.last and self.cached is not None:
            kind = CACHED
        else:
            kind = OUT_OF_SEQUENCE
        self.replies[kind] += 1
        reply = self.header(kind, session, sequence, resync)
        if kind in (EXECUTED, CACHED):
            reply += self.cached
        return reply
