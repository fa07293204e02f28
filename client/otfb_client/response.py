"""Response points and sweep tables"""

import cmath
import math
from dataclasses import dataclass, field

from .constants import CLOCK, EXTERNAL_DELAY_STEP, FREQUENCY_STEP, SAMPLE_RATE, U

STATE_NAMES = ["IDLE", "SETTLING", "ACCUMULATING", "DONE"]
SETUP_KEYS = ["excite", "detect", "amplitude", "k", "settle", "loop", "harmonic", "external_delay", "loop_phase",
              "direct_gain", "comb_feedback", "comb_gain"]
COLUMNS = ["m", "f_x", "F", "N", "drive_count", "detect_i", "detect_q", "drive_i", "drive_q", "h_start", "h_end",
           "frequency_start", "frequency_end", "f_rev_start", "f_rev_end", "status", "flags", "saturated",
           "harmonic", "response_re", "response_im", "magnitude", "phase_deg", "loop_re", "loop_im"]


class TableError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sum_of(low, high):
    return signed(high << 32 | low, 64)


def f_rev_of(word):
    # bit 31 is the link's switch flag
    return (word & 0x3FFFFFFF) * FREQUENCY_STEP


def flags_of(status):
    names = []
    if status & 4:
        names.append("tripped")
    if status & 8:
        names.append("harmonic-changed")
    return ",".join(names) or "-"


@dataclass
class Point:
    m: int
    k: int
    amplitude: int
    detect_count: int
    drive_count: int
    detect: complex
    drive: complex
    h_start: int
    h_end: int
    frequency_start: int
    frequency_end: int
    status: int = 3
    saturated: int = 0
    harmonic: int = 0

    @property
    def F(self):
        return self.m * 2 ** (31 - self.k)

    @property
    def f_x(self):
        return self.F * SAMPLE_RATE / 2**32

    @property
    def f_rev_start(self):
        return f_rev_of(self.frequency_start)

    @property
    def f_rev_end(self):
        return f_rev_of(self.frequency_end)

    @property
    def f_rev(self):
        return (self.f_rev_start + self.f_rev_end) / 2

    @property
    def carrier(self):
        return self.h_start * self.f_rev

    @property
    def tone(self):
        return self.amplitude * U * U / 2**17

    @property
    def mean_detect(self):
        return self.detect / self.detect_count

    @property
    def mean_drive(self):
        return self.drive / self.drive_count if self.drive_count else 0j

    @property
    def response(self):
        """Open loop P, closed loop the path Y/(A+X)"""
        return self.mean_detect / (self.mean_drive + self.tone)

    @property
    def loop_gain(self):
        return self.mean_drive / (self.mean_drive + self.tone)

    @property
    def flags(self):
        return flags_of(self.status)

    @classmethod
    def from_registers(cls, m, k, amplitude, values, harmonic=0):
        return cls(m=m, k=k, amplitude=amplitude,
                   detect_count=values["DETECT_COUNT"] & 0xFFFFFF, drive_count=values["DRIVE_COUNT"] & 0xFFFFFF,
                   detect=complex(sum_of(values["DETECT_I_LOW"], values["DETECT_I_HIGH"]),
                                  sum_of(values["DETECT_Q_LOW"], values["DETECT_Q_HIGH"])),
                   drive=complex(sum_of(values["DRIVE_I_LOW"], values["DRIVE_I_HIGH"]),
                                 sum_of(values["DRIVE_Q_LOW"], values["DRIVE_Q_HIGH"])),
                   h_start=values["RESULT_HARMONIC"] & 0x7F, h_end=(values["RESULT_HARMONIC"] >> 8) & 0x7F,
                   frequency_start=values["FREQUENCY_START"], frequency_end=values["FREQUENCY_END"],
                   status=values["RESPONSE_STATUS"], saturated=values["SATURATED"] & 0xFFFFFF, harmonic=harmonic)


@dataclass
class Sweep:
    setup: dict
    points: list = field(default_factory=list)
    path: str = ""

    @property
    def channel(self):
        return self.setup["excite"]

    @property
    def closed(self):
        return self.setup["loop"] == "closed"

    @property
    def t_prog(self):
        return self.setup["external_delay"] * EXTERNAL_DELAY_STEP

    @property
    def psi_prog(self):
        return 2 * math.pi * self.setup["loop_phase"] / 2**32

    def header(self):
        lines = ["# otfb_client sweep"]
        lines += [f"# {key} {self.setup[key]}" for key in SETUP_KEYS]
        return "\n".join(lines) + "\n" + "\t".join(COLUMNS) + "\n"

    @staticmethod
    def row(point):
        response = point.response
        loop = point.loop_gain
        fields = [point.m, f"{point.f_x:.6f}", point.F, point.detect_count, point.drive_count,
                  int(point.detect.real), int(point.detect.imag), int(point.drive.real), int(point.drive.imag),
                  point.h_start, point.h_end, f"0x{point.frequency_start:08X}", f"0x{point.frequency_end:08X}",
                  f"{point.f_rev_start:.6f}", f"{point.f_rev_end:.6f}", point.status, point.flags, point.saturated,
                  point.harmonic, f"{response.real:.9e}", f"{response.imag:.9e}", f"{abs(response):.9e}",
                  f"{math.degrees(cmath.phase(response)):.4f}", f"{loop.real:.9e}", f"{loop.imag:.9e}"]
        return "\t".join(str(value) for value in fields) + "\n"

    def write(self, path):
        with open(path, "w", encoding="ascii") as handle:
            handle.write(self.header())
            for point in self.points:
                handle.write(self.row(point))

    @classmethod
    def read(cls, path):
        try:
            lines = open(path, encoding="ascii").read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise TableError(f"{path}: cannot read: {error}")
        if not lines or lines[0] != "# otfb_client sweep":
            raise TableError(f"{path}: not a sweep table")
        setup = {}
        rows = []
        header = None
        for number, line in enumerate(lines[1:], 2):
            if line.startswith("#"):
                parts = line[1:].split()
                if len(parts) != 2 or parts[0] not in SETUP_KEYS:
                    raise TableError(f"{path}:{number}: unparsed setup line '{line}'")
                setup[parts[0]] = parts[1] if parts[0] == "loop" else int(parts[1], 0)
            elif header is None:
                header = line.split("\t")
                if header != COLUMNS:
                    raise TableError(f"{path}:{number}: header differs from the sweep columns")
            elif line.strip():
                fields = line.split("\t")
                if len(fields) != len(COLUMNS):
                    raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
                rows.append((number, dict(zip(COLUMNS, fields))))
        missing = [key for key in SETUP_KEYS if key not in setup]
        if missing or header is None:
            raise TableError(f"{path}: setup lacks {', '.join(missing) or 'the header'}")
        if setup["loop"] not in ("open", "closed"):
            raise TableError(f"{path}: loop '{setup['loop']}' is neither open nor closed")
        sweep = cls(setup, path=path)
        for number, row in rows:
            try:
                point = Point(m=int(row["m"]), k=setup["k"], amplitude=setup["amplitude"],
                              detect_count=int(row["N"]), drive_count=int(row["drive_count"]),
                              detect=complex(int(row["detect_i"]), int(row["detect_q"])),
                              drive=complex(int(row["drive_i"]), int(row["drive_q"])),
                              h_start=int(row["h_start"]), h_end=int(row["h_end"]),
                              frequency_start=int(row["frequency_start"], 16),
                              frequency_end=int(row["frequency_end"], 16), status=int(row["status"]),
                              saturated=int(row["saturated"]), harmonic=int(row["harmonic"]))
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed row")
            if point.detect_count == 0 or point.F != int(row["F"]):
                raise TableError(f"{path}:{number}: no detection samples, or F differs from m and k")
            sweep.points.append(point)
        if not sweep.points:
            raise TableError(f"{path}: no points")
        return sweep


def delay_word(seconds):
    return int(round(seconds / EXTERNAL_DELAY_STEP))


def clocks(seconds):
    return seconds / CLOCK
