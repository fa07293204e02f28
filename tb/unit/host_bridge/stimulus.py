# Host bridge scenarios as Ethernet frames

import os
import random
import struct
import sys
import zlib
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent / "host_protocol"))

import reference  # noqa: E402

BRIDGE_MAC = bytes.fromhex("024f54464201")
BRIDGE_IP = bytes([192, 168, 10, 10])
REQUEST_PORT = 20308

HOST_MAC = bytes.fromhex("0a1b2c3d4e5f")
HOST_IP = bytes([192, 168, 10, 1])
HOST_PORT = 50123

OTHER_MAC = bytes.fromhex("0a1b2c3d4e60")
OTHER_IP = bytes([192, 168, 10, 77])
OTHER_PORT = 40000

BROADCAST = b"\xff" * 6

CAPTURE_WORDS = 6144
CAPTURE_RECORD = (4660, 0x1A5, 6000, 47, 0xC3A5, 0xC39F)

# A planted fault in the stimulus, to show that the bench notices a reset
# that misses the delivery it is meant to cut.
FAULT = os.environ.get("HOST_BRIDGE_STIMULUS_FAULT", "")


# ----------------------------------------------------------------- framing

def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(destination, source, ethertype, payload):
    frame = destination + source + struct.pack(">H", ethertype) + payload
    frame = frame.ljust(60, b"\0")
    return frame + struct.pack("<I", zlib.crc32(frame))


def ipv4(source, destination, protocol, payload, ident=0, flags=0x4000, ttl=64,
         options=b"", bad_checksum=False):
    words = 5 + len(options) // 4
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | words, 0, 4 * words + len(payload), ident,
                         flags, ttl, protocol, 0, source, destination) + options
    value = checksum(header) ^ (0x0100 if bad_checksum else 0)
    return header[:10] + struct.pack(">H", value) + header[12:] + payload


def udp(source_ip, destination_ip, source_port, destination_port, payload, with_checksum=True,
        bad_checksum=False):
    length = 8 + len(payload)
    segment = struct.pack(">HHHH", source_port, destination_port, length, 0) + payload
    value = 0
    if with_checksum:
        pseudo = source_ip + destination_ip + struct.pack(">BBH", 0, 17, length)
        value = checksum(pseudo + segment) or 0xFFFF
        if bad_checksum:
            value ^= 0x0040
    return segment[:6] + struct.pack(">H", value) + segment[8:]


def icmp(kind, identifier, sequence, data, bad_checksum=False):
    message = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence) + data
    value = checksum(message) ^ (0x0001 if bad_checksum else 0)
    return message[:2] + struct.pack(">H", value) + message[4:]


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip,
                       target_mac, target_ip)


def request_frame(payload, mac=HOST_MAC, ip=HOST_IP, port=HOST_PORT, **options):
    destination_ip = options.pop("destination_ip", BRIDGE_IP)
    destination_mac = options.pop("destination_mac", BRIDGE_MAC)
    destination_port = options.pop("destination_port", REQUEST_PORT)
    fragment = options.pop("fragment", 0x4000)
    segment = udp(ip, destination_ip, port, destination_port, payload, **options)
    return ethernet(destination_mac, mac, 0x0800, ipv4(ip, destination_ip, 17, segment,
                                                       flags=fragment))


def reply_frame(payload, mac=HOST_MAC, ip=HOST_IP, port=HOST_PORT):
    segment = udp(BRIDGE_IP, ip, REQUEST_PORT, port, payload, with_checksum=False)
    return ethernet(mac, BRIDGE_MAC, 0x0800, ipv4(BRIDGE_IP, ip, 17, segment))


def echo_frames(identifier, sequence, data, mac=HOST_MAC, ip=HOST_IP):
    request = ethernet(BRIDGE_MAC, mac, 0x0800,
                       ipv4(ip, BRIDGE_IP, 1, icmp(8, identifier, sequence, data),
                            ident=0x1234, flags=0, ttl=128))
    reply = ethernet(mac, BRIDGE_MAC, 0x0800,
                     ipv4(BRIDGE_IP, ip, 1, icmp(0, identifier, sequence, data)))
    return request, reply


def arp_frames(mac=HOST_MAC, ip=HOST_IP, destination=BROADCAST):
    request = ethernet(destination, mac, 0x0806, arp(1, mac, ip, b"\0" * 6, BRIDGE_IP))
    reply = ethernet(mac, BRIDGE_MAC, 0x0806, arp(2, BRIDGE_MAC, BRIDGE_IP, mac, ip))
    return request, reply


def corrupt_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x01])


def capture_word(channel, address):
    return ((channel << 33) ^ (address * 2654435761)) & ((1 << 36) - 1)


def signed_field(value):
    value &= 0x3FFFF
    return (value - (1 << 18)) & 0xFFFFFFFF if value & 0x20000 else value


# --------------------------------------------------------------- scenarios

class Scenario:
    """Commands for the testbench, with a reference bridge behind them."""

    def __init__(self, name, registers=None):
        self.name = name
        self.lines = [f"name {name}"]
        self.registers = registers or reference.Registers()
        self.bridge = reference.Bridge(self.registers)
        self.group = []
        self.replies = []

    def emit(self, line):
        self.lines.append(line)

    def flush(self):
        for frame in self.group:
            self.emit(f"send {frame.hex()}")
        self.group = []

    def settle(self):
        self.flush()
        self.emit("settle")

    def expect(self, kind, frame):
        self.emit(f"expect {kind} {frame.hex()}")

    def request(self, payload, join=False, mac=HOST_MAC, ip=HOST_IP, port=HOST_PORT, lost=False,
                **frame_options):
        """Send one request datagram and expect the reference's reply."""
        if not join:
            self.settle()
        logged = len(self.registers.log)
        reply = self.bridge.receive(payload)
        self.replies.append(reply)
        for write, address, data, status, read_data in self.registers.log[logged:]:
            self.emit(f"access {int(write)} {address:04x} {data:08x} {status} {read_data:08x}")
        if not lost:
            self.expect("udp", reply_frame(reply, mac, ip, port))
        self.group.append(request_frame(payload, mac, ip, port, **frame_options))
        return reference.decode_reply(reply)

    def send(self, frame, join=False, reply=None):
        if not join:
            self.settle()
        if reply is not None:
            self.expect("direct", reply)
        self.group.append(frame)

    def reset_bridge(self, clocks=20):
        self.settle()
        self.bridge.reset()
        self.emit(f"tx-reset {clocks}")

    def text(self):
        self.settle()
        return "\n".join(self.lines) + "\n"


def trace_scenarios(cases):
    result = []
    for path in sorted(cases.glob("*.trace")):
        replay = reference.Replay()
        failures = replay.run(reference.parse_trace(path))
        if failures:
            raise reference.TraceError(f"{path.name}: " + "; ".join(failures))
        result.append((path, replay.stimulus))
    return result


def trace_scenario(path, stimulus):
    """Each datagram of the trace in a frame, with the trace's replies."""
    scenario = Scenario(f"trace_{path.stem}")
    events = reference.parse_trace(path)
    cursor = 0
    first = True
    for item in stimulus:
        kind = item[0]
        if kind == "datagram":
            # Bring the register model to the state the trace gives it
            # before this datagram.
            while cursor < len(events):
                _, words = events[cursor]
                cursor += 1
                if words[0] in ("send", "send-raw"):
                    break
                if words[0] == "fault":
                    scenario.registers.fault()
                elif words[0] == "fault-present":
                    scenario.registers.set_present(words[1:] == ["on"])
                elif words[0] == "guard-reset":
                    scenario.registers.guard_in_reset = words[1:] == ["on"]
            scenario.request(item[2], join=bool(item[1]) and not first)
            first = False
        elif kind == "latency":
            scenario.settle()
            scenario.emit(f"latency {item[1]}")
        elif kind == "reset":
            scenario.reset_bridge()
    # The replay here must give the replies that the trace was checked with.
    recorded = [item[1] for item in stimulus if item[0] == "reply"]
    if recorded != scenario.replies:
        raise reference.TraceError(f"{path.name}: replies differ from the checked replay")
    return scenario


def arp_scenario():
    scenario = Scenario("arp")
    request, reply = arp_frames()
    scenario.send(request, reply=reply)

    # unicast request to our MAC
    request, reply = arp_frames(OTHER_MAC, OTHER_IP, BRIDGE_MAC)
    scenario.send(request, reply=reply)

    # requests for another address, a reply, and a request to another MAC
    scenario.send(ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, b"\0" * 6, OTHER_IP)))
    scenario.send(ethernet(BROADCAST, HOST_MAC, 0x0806, arp(2, HOST_MAC, HOST_IP, b"\0" * 6, BRIDGE_IP)))
    scenario.send(ethernet(OTHER_MAC, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, b"\0" * 6, BRIDGE_IP)))
    scenario.send(corrupt_fcs(arp_frames()[0]))

    # probe with a zero sender address
    request, reply = arp_frames(HOST_MAC, b"\0" * 4)
    scenario.send(request, reply=reply)
    return scenario


def icmp_scenario():
    scenario = Scenario("icmp")
    rng = random.Random(7)
    for length in (0, 1, 17, 18, 56, 999, 1472):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        request, reply = echo_frames(0x4F54, length, data)
        scenario.send(request, reply=reply)

    data = bytes(range(56))
    # bad ICMP checksum
    frame = ethernet(BRIDGE_MAC, HOST_MAC, 0x0800,
                     ipv4(HOST_IP, BRIDGE_IP, 1, icmp(8, 1, 2, data, bad_checksum=True)))
    scenario.send(frame)
    # bad IPv4 header checksum
    scenario.send(ethernet(BRIDGE_MAC, HOST_MAC, 0x0800,
                           ipv4(HOST_IP, BRIDGE_IP, 1, icmp(8, 1, 3, data), bad_checksum=True)))
    # echo to another address, a fragment, options, a timestamp request
    scenario.send(ethernet(BRIDGE_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OTHER_IP, 1, icmp(8, 1, 4, data))))
    scenario.send(ethernet(BRIDGE_MAC, HOST_MAC, 0x0800,
                           ipv4(HOST_IP, BRIDGE_IP, 1, icmp(8, 1, 5, data), flags=0x2000)))
    scenario.send(ethernet(BRIDGE_MAC, HOST_MAC, 0x0800,
                           ipv4(HOST_IP, BRIDGE_IP, 1, icmp(8, 1, 6, data), options=b"\x01\x01\x01\x00")))
    scenario.send(ethernet(BRIDGE_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, BRIDGE_IP, 1, icmp(13, 1, 7, data))))
    # oversized frame of 1515 bytes before the FCS
    big = bytes(1473)
    scenario.send(ethernet(BRIDGE_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, BRIDGE_IP, 1, icmp(8, 1, 8, big))))

    # one more good echo after the dropped ones
    request, reply = echo_frames(2, 9, data, OTHER_MAC, OTHER_IP)
    scenario.send(request, reply=reply)
    return scenario


def resync(scenario, number, **where):
    reply = scenario.request(reference.encode_request(0, number, True, []), **where)
    return reply["bridge_session"]


def filter_scenario():
    """Frames that must be dropped, each followed by one that must not."""
    scenario = Scenario("filters")
    session = resync(scenario, 1000)
    number = [1000]
    harmonic = reference.ADDRESSES["harmonic"]

    def good(operations, **where):
        number[0] += 1
        scenario.request(reference.encode_request(session, number[0], False, operations), **where)

    def dropped(frame):
        scenario.send(frame)

    def payload(value):
        return reference.encode_request(session, number[0] + 1, False, [(True, harmonic, value)])

    good([(False, 0, 0)])
    dropped(corrupt_fcs(request_frame(payload(1))))
    good([(True, harmonic, 2)])
    dropped(request_frame(payload(3), destination_mac=OTHER_MAC))
    dropped(request_frame(payload(3), destination_mac=bytes.fromhex("01005e000001")))
    dropped(request_frame(payload(3), destination_port=REQUEST_PORT + 1))
    dropped(request_frame(payload(3), destination_ip=OTHER_IP))
    dropped(request_frame(payload(3), destination_ip=b"\xff" * 4, destination_mac=BROADCAST))
    dropped(request_frame(payload(3), bad_checksum=True))
    dropped(request_frame(payload(3), fragment=0x2000))
    dropped(request_frame(b""))
    # runt of 59 bytes before the FCS
    runt = request_frame(payload(3))[:59]
    dropped(runt + struct.pack("<I", zlib.crc32(runt)))
    # VLAN tag
    tagged = request_frame(payload(3))[:-4]
    tagged = tagged[:12] + b"\x81\x00\x00\x05" + tagged[12:]
    dropped(tagged + struct.pack("<I", zlib.crc32(tagged)))
    scenario.settle()
    scenario.emit("send-error 30 " + request_frame(payload(3)).hex())
    good([(True, harmonic, 4), (False, harmonic, 0)])

    # broadcast Ethernet to our address is taken, and no UDP checksum is fine
    good([(False, harmonic, 0)], mac=OTHER_MAC, ip=OTHER_IP, port=OTHER_PORT)
    good([(False, 0, 0)], with_checksum=False, destination_mac=BROADCAST)
    return scenario


def back_to_back_scenario():
    scenario = Scenario("back_to_back")
    session = resync(scenario, 5)
    harmonic = reference.ADDRESSES["harmonic"]
    scenario.settle()
    number = 5
    rng = random.Random(11)
    for round_ in range(3):
        request, reply = arp_frames()
        scenario.send(request, join=True, reply=reply)
        data = bytes(rng.getrandbits(8) for _ in range(56 + 100 * round_))
        request, reply = echo_frames(3, round_, data)
        scenario.send(request, join=True, reply=reply)
        for _ in range(2):
            number += 1
            scenario.request(reference.encode_request(session, number, False,
                                                      [(True, harmonic, number), (False, harmonic, 0)]),
                             join=True)
        scenario.request(reference.encode_request(session, number, False, [(False, 0, 0)]), join=True)
    # twenty ARP requests in a row
    scenario.settle()
    for index in range(20):
        request, reply = arp_frames(HOST_MAC, bytes([192, 168, 10, 100 + index]))
        scenario.send(request, join=True, reply=reply)
    return scenario


def reset_scenario():
    """Each reset alone in the middle of traffic, with a frame in the first
    cycle after it ends."""
    scenario = Scenario("resets")
    harmonic = reference.ADDRESSES["harmonic"]
    session = resync(scenario, 300)
    number = 300

    # eth_rx reset while a request is on the wire
    scenario.settle()
    scenario.emit("rx-reset-in-frame 40")
    scenario.send(request_frame(reference.encode_request(session, number + 1, False,
                                                         [(True, harmonic, 9)])), join=True)
    number += 1
    scenario.request(reference.encode_request(session, number, False, [(True, harmonic, 10)]),
                     join=True)

    # eth_rx reset while the parser hands a long request to the engine
    scenario.settle()
    scenario.emit(f"rx-reset-after {100 if FAULT == 'early_rx_reset' else 700} 6")
    scenario.send(request_frame(reference.encode_request(session, number + 1, False,
                                                         [(True, harmonic, 11)] * 64)), join=True)
    number += 1
    scenario.request(reference.encode_request(session, number, False, [(False, harmonic, 0)]),
                     join=True)

    # eth_tx reset while a request is on the wire
    scenario.settle()
    scenario.emit("tx-reset-in-frame 20")
    scenario.send(request_frame(reference.encode_request(session, number + 1, False,
                                                         [(True, harmonic, 12)])), join=True)
    scenario.bridge.reset()
    session = resync(scenario, 500, join=True)
    number = 500

    # eth_tx reset while a long reply is on the wire
    number += 1
    scenario.request(reference.encode_request(session, number, False, [(False, harmonic, 0)] * 64),
                     lost=True)
    scenario.flush()
    scenario.emit("tx-reset-in-reply 200 8")
    scenario.bridge.reset()
    session = resync(scenario, 600, join=True)
    scenario.emit("bad-frames 1")
    scenario.request(reference.encode_request(session, 601, False, [(False, harmonic, 0)]))
    return scenario


class CaptureRegisters(reference.Registers):
    """Register port behind the bridge, with the capture window in front."""

    def __init__(self):
        super().__init__()
        self.frozen = False
        self.channel = 0

    def access(self, write, address, data):
        status = reference.STATUSES
        if 0xC000 <= address <= 0xCFFF:
            # The snapshot store is tied off as never frozen, with its record at zero.
            if write or not (address <= 0xC009 or address >= 0xC800):
                return status["bad-address"], 0
            if address >= 0xC800:
                return status["refused"], 0
            return status["ok"], 0
        if not 0x8000 <= address <= 0xBFFF:
            return super().access(write, address, data)
        if address >= 0x9000:
            word, part = (address - 0x9000) >> 1, address & 1
            if write:
                return status["bad-address"], 0
            if not self.frozen:
                return status["refused"], 0
            value = capture_word(self.channel, word)
            return status["ok"], signed_field(value if part else value >> 18)
        registers = {0x8000: int(self.frozen), 0x8004: self.channel}
        for offset, value in zip((1, 2, 3, 5, 6, 7), CAPTURE_RECORD):
            registers[0x8000 + offset] = value
        if address not in registers or (write and address != 0x8004):
            return status["bad-address"], 0
        if write:
            self.channel = data & 7
            return status["ok"], 0
        return status["ok"], registers[address]


def capture_scenario():
    registers = CaptureRegisters()
    scenario = Scenario("capture", registers)
    session = resync(scenario, 70)
    number = 70

    def run(operations):
        nonlocal number
        number += 1
        scenario.request(reference.encode_request(session, number, False, operations))

    scenario.settle()
    record = " ".join(str(value) for value in CAPTURE_RECORD)
    scenario.emit(f"capture 0 {record}")
    run([(False, 0x8000, 0), (False, 0x9000, 0), (False, 0x9001, 0), (True, 0x8004, 5),
         (False, 0x8004, 0), (False, 0x2003, 0)])
    scenario.settle()
    registers.frozen = True
    scenario.emit(f"capture 1 {record}")
    run([(False, 0x8000, 0), (False, 0x8001, 0), (False, 0x8002, 0), (False, 0x8003, 0),
         (False, 0x8005, 0), (False, 0x8006, 0), (False, 0x8007, 0), (True, 0x8006, 1)])
    rng = random.Random(3)
    for channel in (0, 3, 7):
        operations = [(True, 0x8004, channel)]
        for _ in range(20):
            word = rng.choice([0, 1, CAPTURE_WORDS - 1, rng.randrange(CAPTURE_WORDS)])
            operations.append((False, 0x9000 + 2 * word, 0))
            operations.append((False, 0x9000 + 2 * word + 1, 0))
        run(operations)
    run([(True, 0x8000, 1), (True, 0x9002, 1), (False, 0x8008, 0), (False, 0xC000, 0),
         (True, 0x8004, 0xFFFFFFF9), (False, 0x8004, 0), (False, 0x0000, 0)])
    run([(False, 0xC009, 0), (False, 0xC00A, 0), (False, 0xC7FF, 0), (False, 0xC800, 0),
         (False, 0xCFFF, 0), (True, 0xC000, 1), (True, 0xC801, 1), (False, 0xD000, 0)])
    return scenario


def random_scenario(seed, steps):
    """A host that retries, duplicates, reorders and resets at random."""
    rng = random.Random(seed)
    scenario = Scenario(f"random_{seed}")
    addresses = list(reference.ADDRESSES.values()) + [0x3000, 0x1005]
    session = 0
    synchronized = False
    last = 0
    history = []
    group_bytes = 0

    def operations():
        result = []
        for _ in range(rng.choice([0, 1, 1, 2, 3, 5, 8, 64])):
            address = rng.choice(addresses)
            if rng.random() < 0.4:
                value = (scenario.registers.count if address == reference.ADDRESSES["trip-clear"]
                         else rng.getrandbits(32))
                result.append((True, address, value))
            else:
                result.append((False, address, 0))
        return result

    for _ in range(steps):
        choice = rng.random()
        if choice < 0.02:
            scenario.reset_bridge(rng.choice([3, 20]))
            continue
        if choice < 0.05:
            scenario.settle()
            scenario.registers.fault()
            continue
        if choice < 0.08:
            scenario.settle()
            scenario.emit(f"latency {rng.choice([1, 2, 5, 20])}")
            continue

        if not synchronized or choice < 0.12:
            payload = reference.encode_request(0, rng.getrandbits(32), True, [])
        elif choice < 0.22 and history:
            payload = rng.choice(history)
        elif choice < 0.27:
            payload = bytes(rng.getrandbits(8) for _ in range(rng.choice([1, 7, 9, 16, 24])))
        elif choice < 0.32:
            payload = reference.encode_request(session, rng.getrandbits(32), False, operations())
        else:
            payload = reference.encode_request(session, (last + 1) & 0xFFFFFFFF, False, operations())

        # Keep a back-to-back group within what the receive FIFO holds.
        join = rng.random() < 0.5 and group_bytes + len(payload) < 1200
        group_bytes = group_bytes + len(payload) + 64 if join else len(payload) + 64
        history = (history + [payload])[-6:]
        port = rng.choice([HOST_PORT, HOST_PORT + 1])
        reply = scenario.request(payload, join=join, port=port)
        session = reply["bridge_session"]
        synchronized = reply["synchronized"]
        last = reply["last"]
    return scenario


def main():
    cases, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    scenarios = [arp_scenario(), icmp_scenario(), filter_scenario(), back_to_back_scenario(),
                 reset_scenario(), capture_scenario()]
    try:
        for path, stimulus in trace_scenarios(cases):
            scenarios.append(trace_scenario(path, stimulus))
    except (reference.TraceError, ValueError, KeyError) as problem:
        print(f"FAIL traces: {problem}")
        return 1
    scenarios += [random_scenario(seed, 150) for seed in range(2)]
    # ARP request with its preamble, for the four-state run
    request, _ = arp_frames()
    (build / "arp_request.hex").write_text(
        "\n".join(f"{byte:02x}" for byte in bytes([0x55] * 7 + [0xD5]) + request) + "\n")
    names = []
    for scenario in scenarios:
        (build / f"{scenario.name}.scn").write_text(scenario.text())
        names.append(scenario.name)
    print(" ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
