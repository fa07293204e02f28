"""Host client command line"""

import argparse
import math
import os
import sys
import time

import numpy as np

from . import constants
from .board import Board
from .dump import CaptureError, read_capture, write_dump
from .fit import FIT_ERROR, TOLERANCE, FitError, fit_sweep, predict, propose
from .plan import PlanError, frequency_plan, word
from .protocol import PORT, READ, WRITE, NoReply, OperationError, ProtocolError, SessionLost
from .registers import RegisterError
from .response import STATE_NAMES, Point, Sweep, TableError, f_rev_of, signed
from .tag_offset import procedure

EXIT_CHECK, EXIT_INPUT, EXIT_NO_REPLY, EXIT_SESSION, EXIT_OPERATION, EXIT_PROTOCOL = 1, 2, 3, 4, 5, 6

GUARD_BITS = ["trip", "RF-off", "processing clock from the PLL", "dsp reset held by the guard",
              "reference and PLL stable", "ADC clock lost", "link clock lost", "eth_rx clock lost"]
FAULT_NAMES = ["reference", "dsp PLL lock", "dsp heartbeat", "link", "tag", "ADC crossing", "ADC clock",
               "host trip", "harmonic"]
HARMONIC_BITS = ["armed", "committed", "done", "refused", "harmonic fault", "grid settled"]
SNAPSHOT_STATES = ["RUNNING", "ARMED", "STOPPING", "FROZEN", "RELEASING"]
RESULT = ["RESPONSE_STATUS", "DETECT_COUNT", "DRIVE_COUNT", "SATURATED", "RESULT_HARMONIC", "FREQUENCY_START",
          "FREQUENCY_END", "DETECT_I_LOW", "DETECT_I_HIGH", "DETECT_Q_LOW", "DETECT_Q_HIGH", "DRIVE_I_LOW",
          "DRIVE_I_HIGH", "DRIVE_Q_LOW", "DRIVE_Q_HIGH"]
SWITCH_TURNS = 8
SETTLE_TURNS = 3700


class CommandError(Exception):
    def __init__(self, text, status=EXIT_CHECK):
        super().__init__(text)
        self.status = status


def bits(value, names):
    return ", ".join(name for bit, name in enumerate(names) if value >> bit & 1) or "none"


def faults(value):
    return bits(value, FAULT_NAMES)


def say(command, text):
    print(f"{command}: {text}", flush=True)


def poll(board, name, done, timeout, interval, what):
    deadline = time.monotonic() + timeout
    while True:
        value = board.read(name)
        if done(value):
            return value
        if time.monotonic() > deadline:
            raise CommandError(f"{what} did not happen within {timeout:g} s ({name} reads 0x{value:08X})",
                               EXIT_NO_REPLY)
        time.sleep(interval)


# commands on registers
def identify(board, args):
    values = board.read_names("IDENT", "RELEASE", "INTERFACE_REVISION", "BUILD_ID", "BUILD_FLAGS")
    ident = values["IDENT"].to_bytes(4, "big").decode("ascii", "replace")
    say("identify", f"IDENT 0x{values['IDENT']:08X} ({ident})")
    say("identify", f"RELEASE {values['RELEASE'] >> 8 & 0xFF}.{values['RELEASE'] & 0xFF}, "
                    f"INTERFACE_REVISION {values['INTERFACE_REVISION'] & 0xFFFF}")
    flags = values["BUILD_FLAGS"]
    notes = [text for bit, text in ((0, "sources differed from the commit"), (1, "built without an identifier"))
             if flags >> bit & 1]
    say("identify", f"BUILD_ID {values['BUILD_ID']:08x}, BUILD_FLAGS {flags} ({', '.join(notes) or 'clean'})")
    if values["IDENT"] != 0x4F544642:
        raise CommandError("IDENT is not OTFB, so this is not the board's image")


def read_register(board, args):
    address, label = board.registers.resolve(args.register, args.channel)
    value = board.read(address)
    say("read", f"{label} (0x{address:04X}) = 0x{value:08X} ({value}, signed {signed(value, 32)})")


def write_register(board, args):
    address, label = board.registers.resolve(args.register, args.channel)
    try:
        value = int(args.value, 0)
    except ValueError:
        raise CommandError(f"'{args.value}' is not a number", EXIT_INPUT)
    if not -2**31 <= value < 2**32:
        raise CommandError(f"{args.value} does not fit in 32 bits", EXIT_INPUT)
    board.write(address, value)
    say("write", f"{label} (0x{address:04X}) = 0x{value & 0xFFFFFFFF:08X} accepted")


def status(board, args):
    v = board.read_names("GUARD_STATUS", "FAULT_PRESENT", "FAULT_LATCHED", "TRIP_COUNT", "HARMONIC",
                         "HARMONIC_STATUS", "TAG_STATUS", "FREQUENCY", "SNAPSHOT_STATE", "RESPONSE_STATUS",
                         "EXCITATION_CONTROL", "RESPONSE_SETUP")
    say("status", f"guard 0x{v['GUARD_STATUS']:02X}: {bits(v['GUARD_STATUS'], GUARD_BITS)}")
    say("status", f"faults present: {faults(v['FAULT_PRESENT'])}; latched: {faults(v['FAULT_LATCHED'])}")
    say("status", f"trip count {v['TRIP_COUNT'] & 0xFFFF}")
    harmonic = v["HARMONIC_STATUS"]
    say("status", f"harmonic {v['HARMONIC'] & 0x7F}, f_rev {f_rev_of(v['FREQUENCY']):.3f} Hz, tag "
                  f"{'fault' if v['TAG_STATUS'] & 1 else 'locked'}; switch: {bits(harmonic, HARMONIC_BITS)}, "
                  f"last switch at turn {harmonic >> 16}")
    state = v["SNAPSHOT_STATE"] & 7
    say("status", f"snapshot {SNAPSHOT_STATES[state] if state < 5 else state}")
    response = v["RESPONSE_STATUS"]
    flags = [text for bit, text in ((2, "tripped in the window"), (3, "harmonic changed"), (4, "tone on"),
                                    (5, "last write refused")) if response >> bit & 1]
    say("status", f"response {STATE_NAMES[response & 3]}, excited channel {v['EXCITATION_CONTROL'] >> 4 & 7}, "
                  f"detection channel {v['RESPONSE_SETUP'] & 7}, k {v['RESPONSE_SETUP'] >> 8 & 0x1F}; "
                  f"{', '.join(flags) or 'no flags'}")


def clear(board, args):
    v = board.read_names("TRIP_COUNT", "FAULT_PRESENT", "GUARD_STATUS")
    count = v["TRIP_COUNT"] & 0xFFFF
    if not v["GUARD_STATUS"] & 1:
        say("clear", f"no trip latched (trip count {count}), clearing anyway")
    say("clear", f"clearing trip count {count}")
    try:
        board.write("TRIP_CLEAR", count)
    except OperationError as error:
        now = board.read_names("TRIP_COUNT", "FAULT_PRESENT")
        raise CommandError(f"clear of trip count {count} refused ({error}); faults present: "
                           f"{faults(now['FAULT_PRESENT'])}; trip count now {now['TRIP_COUNT'] & 0xFFFF}",
                           EXIT_OPERATION)
    say("clear", f"trip count {count} cleared")


def dump(board, args):
    values = read_capture(board, args.store, args.channel)
    write_dump(args.out, values, f"{args.store} dump of channel {args.channel}, written by otfb_client")
    say("dump", f"{len(values)} registers written to {args.out}")


# TAG_OFFSET procedure
def tag_offset(board, args):
    command = "tag-offset"
    v = board.read_names("HARMONIC", "TAG_OFFSET", "SNAPSHOT_STATE", "TURN_COUNT")
    h0 = args.h0 if args.h0 is not None else v["HARMONIC"] & 0x7F
    if not 30 <= h0 <= 67:
        raise CommandError(f"h0 = {h0} must lie between 30 and 67", EXIT_INPUT)
    gains = board.run([(READ, (name, args.channel), 0) for name in ("DIRECT_GAIN", "COMB_FEEDBACK", "COMB_GAIN")])
    if any(gains):
        raise CommandError(f"set DIRECT_GAIN, COMB_FEEDBACK and COMB_GAIN of channel {args.channel} to zero "
                           f"first", EXIT_INPUT)
    if v["HARMONIC"] & 0x7F != h0:
        raise CommandError(f"HARMONIC is {v['HARMONIC'] & 0x7F}, not h0 = {h0}; write it first", EXIT_INPUT)
    if v["SNAPSHOT_STATE"] & 7 == 3:
        say(command, "the snapshot store is frozen, resuming it")
        board.write("SNAPSHOT_CONTROL", 3)
    os.makedirs(args.out, exist_ok=True)

    # with --settled the lock must have settled, so wait its settling time from now
    if args.settled:
        start = v["TURN_COUNT"] & 0xFFFF
        say(command, f"waiting {SETTLE_TURNS} turns for the tag lock to settle")
        poll(board, "TURN_COUNT", lambda value: (value - start) & 0xFFFF >= SETTLE_TURNS, args.switch_timeout,
             args.poll, "the lock's settling time")

    paths = []
    for number, (before, after) in enumerate(((h0, h0 + 1), (h0 + 1, h0), (h0, h0 + 10), (h0 + 10, h0)), 1):
        poll(board, "HARMONIC_STATUS", lambda value: not value & 1 and value >> 5 & 1, args.switch_timeout,
             args.poll, "a settled grid with no switch armed")
        poll(board, "SNAPSHOT_STATE", lambda value: value & 7 == 0, args.switch_timeout, args.poll,
             "the snapshot store's return to RUNNING")
        harmonic = board.read("HARMONIC") & 0x7F
        if harmonic != before:
            raise CommandError(f"HARMONIC is {harmonic} before switch {number}, not {before}")
        board.write("HARMONIC_NEXT", after)
        board.write("SNAPSHOT_CONTROL", 1 | SWITCH_TURNS << 8)
        say(command, f"switch {number} of 4 armed, {before} to {after}; waiting for the machine's flag")
        poll(board, "SNAPSHOT_STATE", lambda value: value & 7 == 3, args.switch_timeout, args.poll,
             f"the switch from {before} to {after} and the snapshot's freeze")
        path = os.path.join(args.out, f"switch{number}_{before}_{after}.txt")
        values = read_capture(board, "snapshot", args.channel, lambda text: say(command, text))
        write_dump(path, values, f"snapshot dump of channel {args.channel}, switch {before} to {after}")
        board.write("SNAPSHOT_CONTROL", 3)
        say(command, f"switch {number} dumped to {path}, snapshot resumed")
        paths.append(path)

    result, setting = procedure(paths, settled=args.settled)
    if result:
        raise CommandError(f"the procedure gave no setting (status {result})", result)
    if args.no_write:
        say(command, f"TAG_OFFSET {setting} not written (--no-write)")
        return

    # a changed offset re-arms the tag lock and trips the drives
    board.write("TAG_OFFSET", setting)
    say(command, f"TAG_OFFSET {setting} written, waiting for the tag to lock")
    poll(board, "TAG_STATUS", lambda value: not value & 1, args.lock_timeout, args.poll, "the tag lock")
    clear(board, args)


# response sweep
def sweep(board, args):
    command = "sweep"
    channel, detect = args.excite, args.detect if args.detect is not None else args.excite
    if not 0 <= args.amplitude <= constants.AMPLITUDE_LIMIT:
        raise CommandError(f"amplitude {args.amplitude} outside 0 to {constants.AMPLITUDE_LIMIT}", EXIT_INPUT)
    if not 0 <= args.settle < 2**24:
        raise CommandError(f"settle count {args.settle} outside 0 to {2**24 - 1}", EXIT_INPUT)
    v = board.read_names("HARMONIC", "FREQUENCY", "EXTERNAL_DELAY", "GUARD_STATUS")
    gains = board.run([(READ, (name, channel), 0)
                       for name in ("LOOP_PHASE", "DIRECT_GAIN", "COMB_FEEDBACK", "COMB_GAIN")])
    loop_phase, direct, feedback, comb = gains[0], signed(gains[1], 18), signed(gains[2], 18), signed(gains[3], 18)
    if v["GUARD_STATUS"] & 1:
        raise CommandError("the drives are tripped, so the tone cannot be turned on; clear the trip first",
                           EXIT_OPERATION)
    closed = bool(direct or comb)
    if closed != (args.loop == "closed"):
        raise CommandError(f"--loop {args.loop}, but channel {channel} has DIRECT_GAIN {direct} and COMB_GAIN "
                           f"{comb}", EXIT_INPUT)
    f_rev = f_rev_of(v["FREQUENCY"])
    plan = frequency_plan(args.k, f_rev, args.points, args.span, args.delta,
                          [int(m) for m in args.m.split(",")] if args.m else None)
    setup = {"excite": channel, "detect": detect, "amplitude": args.amplitude, "k": args.k, "settle": args.settle,
             "loop": args.loop, "harmonic": v["HARMONIC"] & 0x7F, "external_delay": v["EXTERNAL_DELAY"] & 0xFFFF,
             "loop_phase": loop_phase, "direct_gain": direct, "comb_feedback": feedback, "comb_gain": comb}
    result = Sweep(setup, path=args.out)
    window = (args.settle + 2**args.k) / constants.DETECTION_RATE
    timeout = args.point_timeout if args.point_timeout is not None else 5.0 + 4 * window
    say(command, f"{len(plan)} points, k {args.k}, channel {channel} to {detect}, h {setup['harmonic']}, "
                 f"f_rev {f_rev:.3f} Hz, EXTERNAL_DELAY 0x{setup['external_delay']:04X}, "
                 f"LOOP_PHASE 0x{loop_phase:08X}, loop {args.loop}")

    board.write("RESPONSE_CONTROL", 2)
    board.run([(WRITE, "EXCITATION_AMPLITUDE", args.amplitude),
               (WRITE, "RESPONSE_SETUP", detect | args.k << 8),
               (WRITE, "RESPONSE_SETTLE", args.settle),
               (WRITE, "EXCITATION_FREQUENCY", word(plan[0][0], args.k)),
               (WRITE, "EXCITATION_CONTROL", 1 | channel << 4)])
    try:
        for index, (m, harmonic) in enumerate(plan, 1):
            board.run([(WRITE, "EXCITATION_FREQUENCY", word(m, args.k)), (WRITE, "RESPONSE_CONTROL", 1)])
            poll(board, "RESPONSE_STATUS", lambda value: value & 3 == 3, timeout, args.poll,
                 f"point {index} (m = {m})")
            values = dict(zip(RESULT, board.run([(READ, name, 0) for name in RESULT])))
            point = Point.from_registers(m, args.k, args.amplitude, values, harmonic)
            result.points.append(point)
            result.write(args.out)
            response = point.loop_gain if closed else point.response
            say(command, f"point {index}/{len(plan)} m {m:+d} f_x {point.f_x:+.1f} Hz: "
                         f"{'loop gain' if closed else 'P'} {abs(response):.5f} at "
                         f"{math.degrees(np.angle(response)):+.2f} deg, flags {point.flags}, "
                         f"saturated {point.saturated}")
            if point.status & 4:
                raise CommandError(f"the drives tripped during point {index}, which switched the tone off; "
                                   f"{len(result.points)} points are in {args.out}", EXIT_OPERATION)
    finally:
        try:
            board.run([(WRITE, "RESPONSE_CONTROL", 2), (WRITE, "EXCITATION_CONTROL", channel << 4)])
        except (ProtocolError, OperationError) as error:
            say(command, f"could not turn the tone off: {error}")
    say(command, f"{len(result.points)} points written to {args.out}, tone off")


# fits
def apply_constants(args):
    """Take T_ref and T_D from the options where given"""
    if args.t_ref is not None:
        constants.T_REF = args.t_ref * 1e-9
    if getattr(args, "t_direct", None) is not None:
        constants.T_DIRECT = args.t_direct * 1e-9


def report_fit(command, result):
    model = result.model
    resonance = (f"f_r {model.f_r / 1e6:.5f} MHz, Q {model.q:.3f}" if model.f_r is not None else "no resonator")
    say(command, f"channel {result.channel}: delay tau + 12.5 ns = {result.delay * 1e9:.3f} ns "
                 f"(standard error {result.sigma * 1e9:.3f} ns), {resonance}, |G| {abs(model.gain):.5f} at "
                 f"{math.degrees(np.angle(model.gain)):+.2f} deg, rms {result.rms:.2e}, {len(result.used)} "
                 f"points used in {result.passes} passes")
    for index, reason in sorted(result.refused.items()):
        say(command, f"channel {result.channel}: point {index + 1} (m {result.points[index].m:+d}) refused, {reason}")
    for index, excursion in sorted(result.excursions.items()):
        point = result.points[index]
        say(command, f"channel {result.channel}: point {index + 1} (m {point.m:+d}) refused, carrier excursion "
                     f"{excursion:.3f} rad (f_rev moved {point.f_rev_end - point.f_rev_start:+.3f} Hz)")


def read_sweeps(paths):
    sweeps = [Sweep.read(path) for path in paths]
    channels = [s.channel for s in sweeps]
    if len(set(channels)) != len(channels):
        raise CommandError(f"the tables excite channels {channels}, one table per channel", EXIT_INPUT)
    return sweeps


def fit(board, args):
    command = "fit"
    apply_constants(args)
    fits = []
    for table in read_sweeps(args.tables):
        result = fit_sweep(table, with_resonator=not args.no_resonator)
        report_fit(command, result)
        fits.append(result)
    proposal = propose(fits, args.tolerance * 1e-9)
    say(command, f"propose EXTERNAL_DELAY 0x{proposal.external_delay:04X} ({proposal.t_ext * 1e9:.3f} ns)")
    failures = []
    for channel in proposal.channels:
        verdict = "within" if not channel["trim"] else "BEYOND"
        say(command, f"channel {channel['channel']}: propose LOOP_PHASE 0x{channel['loop_phase']:08X} "
                     f"({math.degrees(channel['psi']):+.3f} deg), residual {channel['residual'] * 1e9:+.3f} ns "
                     f"{verdict} ±{args.tolerance:.2f} ns, drift over 50 kHz of f_rev "
                     f"{math.degrees(channel['drift']):+.3f} deg")
        if channel["trim"]:
            failures.append(f"channel {channel['channel']}'s cable must be trimmed by "
                            f"{-channel['residual'] * 1e9:+.3f} ns")
    for result in fits:
        if 3 * result.sigma > FIT_ERROR:
            failures.append(f"channel {result.channel}'s delay is known to {result.sigma * 1e9:.3f} ns only, "
                            f"above a third of the fit's share of {FIT_ERROR * 1e9:.2f} ns; measure with a "
                            f"larger amplitude or k")
    if failures:
        raise CommandError("; ".join(failures))
    say(command, "every channel within the tolerated mismatch")


def predict_command(board, args):
    command = "predict"
    apply_constants(args)
    open_sweep, closed_sweep = read_sweeps([args.open]), read_sweeps([args.closed_table])
    if open_sweep[0].channel != closed_sweep[0].channel:
        raise CommandError("the open-loop and closed-loop tables excite different channels", EXIT_INPUT)
    if not closed_sweep[0].closed:
        raise CommandError(f"{args.closed_table} is not a closed-loop sweep", EXIT_INPUT)
    result = fit_sweep(open_sweep[0], with_resonator=not args.no_resonator)
    report_fit(command, result)
    rows = predict(result, closed_sweep[0])
    harmonics = [row for row in rows if row["point"].harmonic]
    for row in harmonics:
        point = row["point"]
        say(command, f"n {point.harmonic:+d} f_x {point.f_x:+.1f} Hz: measured {abs(row['measured']):.4f} at "
                     f"{math.degrees(np.angle(row['measured'])):+.2f} deg, predicted {abs(row['predicted']):.4f} at "
                     f"{math.degrees(np.angle(row['predicted'])):+.2f} deg, error {row['error']:.4f}")
    if not harmonics:
        raise CommandError("the closed-loop table has no points beside a revolution harmonic", EXIT_INPUT)
    worst = max(harmonics, key=lambda row: row["error"])
    say(command, f"worst relative error at the revolution harmonics {worst['error']:.4f} "
                 f"(n {worst['point'].harmonic:+d}), over every point {max(row['error'] for row in rows):.4f}")
    if args.limit is not None and worst["error"] > args.limit:
        raise CommandError(f"worst relative error {worst['error']:.4f} above the limit {args.limit}")


def parser():
    top = argparse.ArgumentParser(prog="otfb_client", description="Host client of the one-turn feedback board")
    top.add_argument("--host", default="192.168.10.10", help="board address")
    top.add_argument("--port", type=int, default=PORT)
    top.add_argument("--timeout", type=float, default=0.5, help="seconds to wait for each copy of a request")
    top.add_argument("--retries", type=int, default=5, help="copies sent again before giving up")
    top.add_argument("--poll", type=float, default=0.05, help="seconds between status reads")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("identify", help="read the identification registers")
    command = commands.add_parser("read", help="read a register")
    command.add_argument("register", help="name or address")
    command.add_argument("--channel", type=int)
    command = commands.add_parser("write", help="write a register")
    command.add_argument("register", help="name or address")
    command.add_argument("value")
    command.add_argument("--channel", type=int)
    commands.add_parser("status", help="guard, faults, trip count, harmonic and response status")
    commands.add_parser("clear", help="clear the trip by its count")
    command = commands.add_parser("dump", help="write a capture store's registers to a file")
    command.add_argument("store", choices=["snapshot", "postmortem"])
    command.add_argument("out")
    command.add_argument("--channel", type=int, default=0)

    command = commands.add_parser("tag-offset", help="measure and write TAG_OFFSET with four test switches")
    command.add_argument("--channel", type=int, default=0)
    command.add_argument("--h0", type=int)
    command.add_argument("--out", default="tag_offset_dumps", help="folder for the four dumps")
    command.add_argument("--settled", action="store_true", help="wait for the lock and take no lock correction")
    command.add_argument("--switch-timeout", type=float, default=600.0)
    command.add_argument("--lock-timeout", type=float, default=10.0)
    command.add_argument("--no-write", action="store_true", help="leave TAG_OFFSET as it is")

    command = commands.add_parser("sweep", help="stepped-sine response of one channel")
    command.add_argument("--excite", type=int, required=True)
    command.add_argument("--detect", type=int)
    command.add_argument("--amplitude", type=int, default=4096)
    command.add_argument("--k", type=int, default=12, help="window of 2^k detection samples")
    command.add_argument("--settle", type=int, default=2000, help="detection samples before the window")
    command.add_argument("--loop", choices=["open", "closed"], required=True)
    command.add_argument("--points", type=int, default=40, help="uniform points across the band")
    command.add_argument("--span", type=float, default=1.0e6, help="largest |f_x| in Hz")
    command.add_argument("--delta", type=float, help="offset of the points beside each harmonic, Hz")
    command.add_argument("--m", help="explicit plan, comma-separated m values")
    command.add_argument("--point-timeout", type=float)
    command.add_argument("--out", required=True)

    for name, text in (("fit", "fit sweeps and propose EXTERNAL_DELAY and LOOP_PHASE"),
                       ("predict", "compare a closed-loop sweep with an open-loop fit")):
        command = commands.add_parser(name, help=text)
        if name == "fit":
            command.add_argument("tables", nargs="+")
            command.add_argument("--tolerance", type=float, default=TOLERANCE * 1e9, help="ns")
        else:
            command.add_argument("open")
            command.add_argument("closed_table")
            command.add_argument("--limit", type=float, help="largest relative error accepted")
        command.add_argument("--no-resonator", action="store_true")
        command.add_argument("--t-ref", type=float, help="T_ref in ns, in place of constants.py")
        command.add_argument("--t-direct", type=float, help="T_D in ns, in place of constants.py")
    return top


COMMANDS = {"identify": identify, "read": read_register, "write": write_register, "status": status,
            "clear": clear, "dump": dump, "tag-offset": tag_offset, "sweep": sweep, "fit": fit,
            "predict": predict_command}
OFFLINE = {"fit", "predict"}


def main(argv=None):
    args = parser().parse_args(argv)
    name = args.command
    board = None
    try:
        if name not in OFFLINE:
            board = Board(args.host, args.port, args.timeout, args.retries, lambda text: say("protocol", text))
        COMMANDS[name](board, args)
        return 0
    except CommandError as error:
        say(name, f"FAIL: {error}")
        return error.status
    except (RegisterError, PlanError, TableError, OSError) as error:
        say(name, f"FAIL: {error}")
        return EXIT_INPUT
    except FitError as error:
        say(name, f"FAIL: {error}")
        return EXIT_CHECK
    except CaptureError as error:
        say(name, f"FAIL: {error}")
        return EXIT_OPERATION
    except NoReply as error:
        say(name, f"FAIL: no reply: {error}")
        return EXIT_NO_REPLY
    except SessionLost as error:
        say(name, f"FAIL: session lost: {error}; check the board's state before you repeat the command")
        return EXIT_SESSION
    except OperationError as error:
        say(name, f"FAIL: {error}")
        return EXIT_OPERATION
    except ProtocolError as error:
        say(name, f"FAIL: protocol error: {error}")
        return EXIT_PROTOCOL
    finally:
        if board:
            board.close()


if __name__ == "__main__":
    sys.exit(main())
