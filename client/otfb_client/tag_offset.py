"""TAG_OFFSET from test switches"""

import argparse
import math
import re
import sys

import numpy as np

CLOCK = 12.5e-9
WINDOW = 1024
OFFSET_LIMIT = 390

# capture page and dsp block addresses
SNAPSHOT_STATUS = 0xC000
SNAPSHOT_POINTER = 0xC001
SNAPSHOT_INDEX = 0xC002
SNAPSHOT_LABELLED = 0xC003
SNAPSHOT_TURN = 0xC004
SNAPSHOT_EVENT = 0xC005
SNAPSHOT_HARMONIC = 0xC006
SNAPSHOT_FREQUENCY = 0xC007
SNAPSHOT_ERROR = 0xC008
SNAPSHOT_TRIM = 0xC009
SNAPSHOT_WINDOW = 0xC800
CAPTURE_CHANNEL = 0x8004
TAG_OFFSET = 0x1002
RECORD = [SNAPSHOT_STATUS, SNAPSHOT_POINTER, SNAPSHOT_INDEX, SNAPSHOT_LABELLED, SNAPSHOT_TURN, SNAPSHOT_EVENT,
          SNAPSHOT_HARMONIC, SNAPSHOT_FREQUENCY, SNAPSHOT_ERROR, SNAPSHOT_TRIM, CAPTURE_CHANNEL, TAG_OFFSET]

# Words within this many grid samples of the switch turn's sample 0 are left
# out of the fits, because the decimator and the grid resampler mix both
# sides of the switch there.
GUARD = 12

# Each corrected reading carries the tag's sampling phase of the judged tag,
# within half a clock, so readings of different |dh| may differ by one clock
# plus the noise. A larger spread means a phase in the probe path that is not
# linear in h, such as a cavity left in the path.
SPREAD_LIMIT = 1.5


class DumpError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_dump(path):
    registers = {}
    try:
        text = open(path, encoding="ascii").read()
    except (OSError, UnicodeDecodeError) as error:
        raise DumpError(f"{path}: cannot read: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        body = line.split("#", 1)[0].strip()
        if not body:
            continue
        match = re.fullmatch(r"0x([0-9a-fA-F]{4})\s+0x([0-9a-fA-F]{8})", body)
        if not match:
            raise DumpError(f"{path}:{number}: not an address and value pair: '{line.strip()}'")
        address, value = int(match.group(1), 16), int(match.group(2), 16)
        if address in registers:
            raise DumpError(f"{path}:{number}: register 0x{address:04x} given twice")
        registers[address] = value
    return registers


def decode(path, registers):
    missing = [a for a in RECORD if a not in registers]
    missing += [a for a in range(SNAPSHOT_WINDOW, SNAPSHOT_WINDOW + 2 * WINDOW) if a not in registers]
    if missing:
        raise DumpError(f"{path}: {len(missing)} registers missing, the first 0x{missing[0]:04x}")
    unknown = sorted(set(registers) - set(RECORD) - set(range(SNAPSHOT_WINDOW, SNAPSHOT_WINDOW + 2 * WINDOW)))
    if unknown:
        raise DumpError(f"{path}: register 0x{unknown[0]:04x} does not belong in a dump")

    event = registers[SNAPSHOT_EVENT]
    harmonics = registers[SNAPSHOT_HARMONIC]
    record = {
        "path": path,
        "frozen": registers[SNAPSHOT_STATUS] & 1,
        "pointer": registers[SNAPSHOT_POINTER] & 0x3FF,
        "first_index": registers[SNAPSHOT_INDEX] & 0x1FF,
        "labelled": registers[SNAPSHOT_LABELLED] & 0x7FF,
        "first_turn": registers[SNAPSHOT_TURN] & 0xFFFF,
        "event_turn": event & 0xFFFF,
        "turns": (event >> 16) & 0x1F,
        "trigger": (event >> 24) & 3,
        "lock_good": (event >> 28) & 1,
        "before": harmonics & 0x7F,
        "after": (harmonics >> 8) & 0x7F,
        "frequency": (registers[SNAPSHOT_FREQUENCY] & 0x3FFFFFFF) / 4096.0,
        "lock_error": signed(registers[SNAPSHOT_ERROR], 32) / 2**24,
        "trim": signed(registers[SNAPSHOT_TRIM], 32) / 2**32,
        "channel": registers[CAPTURE_CHANNEL] & 7,
        "tag_offset": registers[TAG_OFFSET] & 0xFFFF,
    }

    # reject what the procedure cannot use
    problems = []
    if not record["frozen"]:
        problems.append("the snapshot was not frozen")
    if record["trigger"] != 1:
        problems.append(f"trigger {record['trigger']}, not a switch")
    if record["labelled"] != WINDOW:
        problems.append(f"{record['labelled']} labelled words, not {WINDOW}")
    if record["before"] == record["after"]:
        problems.append(f"no harmonic change ({record['before']} to {record['after']})")
    if not 30 <= record["before"] <= 77 or not 30 <= record["after"] <= 77:
        problems.append(f"harmonic {record['before']} to {record['after']} outside 30 to 77")
    if not 148e3 <= record["frequency"] <= 202e3:
        problems.append(f"f_rev {record['frequency']:.1f} Hz out of range")
    if not record["lock_good"]:
        problems.append("the last tag before the switch was not judged good")
    if record["tag_offset"] > OFFSET_LIMIT:
        problems.append(f"TAG_OFFSET {record['tag_offset']} above {OFFSET_LIMIT}")
    for a in range(SNAPSHOT_WINDOW, SNAPSHOT_WINDOW + 2 * WINDOW):
        value = registers[a]
        if signed(value, 32) != signed(value, 18):
            problems.append(f"word register 0x{a:04x} reads {value:08x}, not an 18-bit value")
            break
    if problems:
        raise DumpError(f"{path}: " + "; ".join(problems))

    # words from the oldest, as the record places them
    words = np.zeros(WINDOW, dtype=complex)
    for k in range(WINDOW):
        address = (record["pointer"] + k) % WINDOW
        i = signed(registers[SNAPSHOT_WINDOW + 2 * address], 32)
        q = signed(registers[SNAPSHOT_WINDOW + 2 * address + 1], 32)
        words[k] = complex(i, q)
    record["words"] = words
    return record


def step_of(record):
    # position of the switch turn's sample 0 among the words, from the oldest
    first = record["first_index"]
    turns = (record["event_turn"] - record["first_turn"]) & 0xFFFF
    boundary = 64 * turns - first % 64
    before = np.arange(0, boundary - GUARD)
    after = np.arange(boundary + GUARD, WINDOW)
    if len(before) < 64 or len(after) < 64:
        raise DumpError(f"{record['path']}: the switch turn lies {turns} turns after the oldest word, "
                        f"which leaves {len(before)} words before and {len(after)} after it outside the guard")
    words = record["words"]
    if np.min(np.abs(words[np.concatenate([before, after])])) < 64:
        raise DumpError(f"{record['path']}: the probe falls below 64 LSB on the grid, no carrier to measure")

    # phase at the boundary from a straight line through each side
    def phase_at_boundary(indices):
        phase = np.unwrap(np.angle(words[indices]))
        slope, intercept = np.polyfit(indices - boundary, phase, 1)
        residual = phase - (intercept + slope * (indices - boundary))
        return intercept, slope, float(np.sqrt(np.mean(residual**2)))

    a, slope_a, rms_a = phase_at_boundary(before)
    b, slope_b, rms_b = phase_at_boundary(after)
    step = math.remainder(b - a, 2 * math.pi)
    return step, max(rms_a, rms_b), len(before) + len(after)


def reading(record):
    step, noise, used = step_of(record)
    dh = record["after"] - record["before"]
    per_clock = 2 * math.pi * dh * record["frequency"] * CLOCK
    raw = step / per_clock

    # lock error at the switch turn: e of the tag before it, less the trim's
    # correction over one turn
    lock = record["lock_error"] - 64 * record["trim"]
    return {
        "path": record["path"],
        "dh": dh,
        "step": math.degrees(step),
        "noise": math.degrees(noise),
        "used": used,
        "raw": raw,
        "lock": lock,
        "corrected": raw - lock,
        "ambiguity": abs(2 * math.pi / per_clock),
        "tag_offset": record["tag_offset"],
        "frequency": record["frequency"],
        "channel": record["channel"],
        "settled_lock": record["lock_error"],
    }


def procedure(paths, settled=False, single=False, out=print):
    """Run the procedure on dump files and return its exit status and the setting"""
    out(f"tag_offset: reading {len(paths)} dumps")
    try:
        readings = [reading(decode(path, read_dump(path))) for path in paths]
    except DumpError as error:
        out(f"tag_offset: bad input: {error}")
        return 2, None

    channels = {r["channel"] for r in readings}
    if len(channels) != 1:
        out(f"tag_offset: bad input: the dumps read channels {sorted(channels)}")
        return 2, None

    # switches needed: both directions of at least two step sizes
    sizes = sorted({abs(r["dh"]) for r in readings})
    if not single:
        lacking = [s for s in sizes if {r["dh"] for r in readings if abs(r["dh"]) == s} != {s, -s}]
        if len(sizes) < 2 or lacking:
            out(f"tag_offset: bad input: need switches up and down by at least two step sizes, got dh "
                f"{sorted(r['dh'] for r in readings)}")
            return 2, None

    # in a settled lock the grid is where the tag puts it
    for r in readings:
        if settled:
            r["lock"] = 0.0
            r["corrected"] = r["raw"]

    # Take the smallest step's readings as they are and move every larger
    # step's reading by whole ambiguities to the nearest of them.
    base = np.mean([r["corrected"] for r in readings if abs(r["dh"]) == sizes[0]])
    for r in readings:
        turns = round((base - r["corrected"]) / r["ambiguity"])
        r["raw"] += turns * r["ambiguity"]
        r["corrected"] += turns * r["ambiguity"]

    out(f"{'dump':<40} {'dh':>4} {'step deg':>10} {'rms deg':>8} {'raw':>9} {'lock':>8} {'corrected':>10} {'offset':>6}")
    for r in readings:
        name = r["path"] if len(r["path"]) <= 40 else "..." + r["path"][-37:]
        out(f"{name:<40} {r['dh']:>+4d} {r['step']:>+10.3f} {r['noise']:>8.4f} {r['raw']:>+9.3f} "
            f"{r['lock']:>+8.3f} {r['corrected']:>+10.3f} {r['tag_offset']:>6d}")

    if settled:
        worst = max(abs(r["settled_lock"]) for r in readings)
        if worst > 1.0:
            out(f"tag_offset: the lock has not settled: recorded lock error up to {worst:.3f} clocks")
            return 1, None

    # timing error of each step size, and their spread
    means = {s: float(np.mean([r["corrected"] for r in readings if abs(r["dh"]) == s])) for s in sizes}
    for s in sizes:
        out(f"tag_offset: |dh| = {s}: timing error t_s - t_p {means[s]:+.3f} clocks")
    spread = max(means.values()) - min(means.values())
    raw = float(np.mean([r["raw"] for r in readings]))
    corrected = float(np.mean([r["corrected"] for r in readings]))
    ideal = float(np.mean([r["tag_offset"] - r["corrected"] for r in readings]))
    out(f"tag_offset: measured timing error {raw:+.3f} clocks, corrected for the lock {corrected:+.3f} clocks")
    out(f"tag_offset: TAG_OFFSET for t_s on the probe's switch {ideal:.3f} clocks")
    if len(sizes) > 1 and spread > SPREAD_LIMIT:
        out(f"tag_offset: FAIL: the step sizes disagree by {spread:.3f} clocks (limit {SPREAD_LIMIT}), so the "
            f"probe path's phase is not linear in h; take any resonator out of the path")
        return 1, None
    setting = int(math.floor(ideal + 0.5))
    if not 0 <= setting <= OFFSET_LIMIT:
        out(f"tag_offset: FAIL: TAG_OFFSET {setting} outside 0 to {OFFSET_LIMIT}")
        return 1, None
    out(f"tag_offset: write {setting}")
    return 0, setting


