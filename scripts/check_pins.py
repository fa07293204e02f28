#!/usr/bin/env python3
# Pin file check

import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_FROZEN = Path(__file__).resolve().parent.parent / "constraints" / "pins_release_1.0.tsv"
FROZEN_COLUMNS = ["port", "site", "bank", "io_type"]
RELEASE = "6820e9a"
PACKAGE = "CABGA381"

# Plan per port: direction, width, I/O standard, allowed banks
PLAN = [
    ("adc_bit_clk", "input", 1, "LVDS", {6, 7}),
    ("adc_frame", "input", 1, "LVDS", {6, 7}),
    ("adc_data", "input", 16, "LVDS", {6, 7}),
    ("reference", "input", 1, "LVDS", {3}),
    ("link_clk", "input", 1, "LVDS", {3}),
    ("link_data", "input", 1, "LVDS", {3}),
    ("link_frame", "input", 1, "LVDS", {3}),
    ("tag", "input", 1, "LVDS", {3}),
    ("rf_off", "output", 1, "LVCMOS25", {3}),
    ("dac_a_data", "output", 14, "LVCMOS18", {1}),
    ("dac_b_data", "output", 14, "LVCMOS18", {1}),
    ("dac_a_clk", "output", 1, "LVCMOS18", {1}),
    ("dac_b_clk", "output", 1, "LVCMOS18", {1}),
    ("dac_a_select", "output", 1, "LVCMOS18", {1}),
    ("dac_b_select", "output", 1, "LVCMOS18", {1}),
    ("dac_c_data", "output", 14, "LVCMOS18", {2}),
    ("dac_d_data", "output", 14, "LVCMOS18", {2}),
    ("dac_c_clk", "output", 1, "LVCMOS18", {2}),
    ("dac_d_clk", "output", 1, "LVCMOS18", {2}),
    ("dac_c_select", "output", 1, "LVCMOS18", {2}),
    ("dac_d_select", "output", 1, "LVCMOS18", {2}),
    ("rgmii_rxc", "input", 1, "LVCMOS25", {0}),
    ("rgmii_rx_ctl", "input", 1, "LVCMOS25", {0}),
    ("rgmii_rxd", "input", 4, "LVCMOS25", {0}),
    ("rgmii_txc", "output", 1, "LVCMOS25", {0}),
    ("rgmii_tx_ctl", "output", 1, "LVCMOS25", {0}),
    ("rgmii_txd", "output", 4, "LVCMOS25", {0}),
    ("mdc", "output", 1, "LVCMOS25", {0}),
    ("mdio", "inout", 1, "LVCMOS25", {0}),
    ("phy_reset_n", "output", 1, "LVCMOS25", {0}),
]

PCLK_PORTS = ["adc_bit_clk", "link_clk", "rgmii_rxc"]
PLL_INPUTS = {"reference": "LRC_GPLL0T_IN"}
PULLED_UP = ["rf_off"]

BANK_VCCIO = {0: "2.5", 1: "1.8", 2: "1.8", 3: "2.5", 6: "2.5", 7: "2.5"}
DAC_ONLY_BANKS = {1, 2}
IO_TYPE_VCCIO = {
    "LVDS": "2.5",
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}

PORT_FREQUENCY = {"adc_bit_clk": 140, "reference": 40, "link_clk": 100, "rgmii_rxc": 125}
NET_FREQUENCY = {
    "adc_eclk": 140,
    "adc_sclk": 40,
    "dsp_clk": 80,
    "link_clk": 100,
    "eth_rx_clk": 125,
    "eth_tx_clk": 125,
    "guard_clk": 72,
}

IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "SLEWRATE", "DRIVE", "HYSTERESIS", "OPENDRAIN", "CLAMP", "TERMINATION"}
CONFIG_FUNCTION = re.compile(r"(^|/)(D[0-7]|IO[0-7]|MOSI2?|MISO2?|SN|CSN|CS1N|CSSPIN|HOLDN|DI|BUSY|CEN|DOUT|CSON|WRITEN|CCLK|INITN|PROGRAMN|DONE)(/|$)")

LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s+MHz\s*;$')


class Lpf:
    def __init__(self):
        self.locates = []
        self.iobufs = []
        self.frequencies = []
        self.errors = []


def parse_lpf(path):
    lpf = Lpf()
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue

        match = LOCATE_RE.match(line)
        if match:
            lpf.locates.append((match.group(1), match.group(2).upper(), number))
            continue

        match = IOBUF_RE.match(line)
        if match:
            settings = []
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key not in IOBUF_KEYS:
                    lpf.errors.append(f"line {number}: unknown IOBUF setting {key}")
                settings.append((key, value))
            lpf.iobufs.append((match.group(1), settings, number))
            continue

        match = FREQUENCY_RE.match(line)
        if match:
            lpf.frequencies.append((match.group(1), match.group(2), float(match.group(3)), number))
            continue

        lpf.errors.append(f"line {number}: cannot parse: {line}")
    return lpf


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_top(path, module="otfb_top"):
    text = strip_comments(Path(path).read_text())
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\);", text, flags=re.S)
    if not match:
        raise ValueError(f"module {module} header not found in {path}")
    header = match.group(1)

    # Skip package imports and a parameter list
    header = re.sub(r"\bimport\s+[\w:*,\s]+;", " ", header)
    if header.lstrip().startswith("#"):
        depth = 0
        start = header.index("(")
        for index in range(start, len(header)):
            depth += {"(": 1, ")": -1}.get(header[index], 0)
            if depth == 0:
                header = header[index + 1:]
                break
    header = header.strip()
    if not header.startswith("("):
        raise ValueError(f"cannot find the port list of {module}")
    header = header[1:]

    entry_re = re.compile(
        r"^(input|output|inout)?\s*(?:(?:wire|logic|reg|tri|var)\s+)*(?:signed\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$"
    )
    ports = []
    direction = None
    for entry in header.split(","):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = entry_re.match(entry)
        if not match:
            raise ValueError(f"cannot parse port declaration: {entry}")
        direction = match.group(1) or direction
        if direction is None:
            raise ValueError(f"port {match.group(4)} has no direction")
        width = 1
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            if low != 0:
                raise ValueError(f"port {match.group(4)} range does not end at 0")
            width = high + 1
        ports.append((match.group(4), direction, width))
    return ports


def parse_port_list(path):
    ports = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("input", "output", "inout") or not fields[2].isdigit():
            raise ValueError(f"{path} line {number}: cannot parse: {line}")
        ports.append((fields[1], fields[0], int(fields[2])))
    return ports


def write_port_list(path):
    lines = ["# Generated by scripts/check_pins.py --write-ports from its port plan, do not edit"]
    for name, direction, width, _, _ in PLAN:
        lines.append(f"{direction} {name} {width}")
    Path(path).write_text("\n".join(lines) + "\n")


def load_iodb(path):
    data = json.loads(Path(path).read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        info = metadata.get(key)
        if info is None:
            raise ValueError(f"pin {pin} has no PIO metadata")
        pins[pin] = {
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "bank": info["bank"],
            "function": info.get("function", ""),
        }
        by_site[key] = pin
    return pins, by_site


def natural_key(bit):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", bit)
    return (match.group(1), int(match.group(2)) if match.group(2) else -1)


def pin_rows(lpf, pins):
    """Every located port bit with its site, bank and I/O standard."""
    io_types = {}
    for bit, settings, _ in lpf.iobufs:
        for key, value in settings:
            if key == "IO_TYPE":
                io_types.setdefault(bit, []).append(value)
    rows = {}
    for bit, site, _ in lpf.locates:
        bank = str(pins[site]["bank"]) if site in pins else "none"
        rows.setdefault(bit, []).append((site, bank, ",".join(io_types.get(bit, [])) or "none"))
    return {bit: entries[0] if len(entries) == 1 else ("several", "none", "none")
            for bit, entries in rows.items()}


def write_frozen(path, lpf_path, rows):
    lines = [f"# Pins of release 1.0 (commit {RELEASE}), written by scripts/check_pins.py --write-frozen",
             f"# from {lpf_path} of that commit, do not edit",
             "\t".join(FROZEN_COLUMNS)]
    for bit in sorted(rows, key=natural_key):
        lines.append("\t".join((bit,) + rows[bit]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_frozen(path):
    rows = {}
    header = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        if header is None:
            if fields != FROZEN_COLUMNS:
                raise ValueError(f"{path} line {number}: header must be {' '.join(FROZEN_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(FROZEN_COLUMNS) or not all(fields):
            raise ValueError(f"{path} line {number}: cannot parse: {raw}")
        if fields[0] in rows:
            raise ValueError(f"{path} line {number}: {fields[0]} listed twice")
        rows[fields[0]] = tuple(fields[1:])
    if not rows:
        raise ValueError(f"{path}: no pins listed")
    return rows


def port_bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


class Checker:
    def __init__(self, lpf, ports, pins, by_site, frozen):
        self.lpf = lpf
        self.ports = ports
        self.pins = pins
        self.by_site = by_site
        self.frozen = frozen
        self.plan = {name: (direction, width, io_type, banks) for name, direction, width, io_type, banks in PLAN}
        self.bit_owner = {}
        for name, _, width in ports:
            for bit in port_bits(name, width):
                self.bit_owner[bit] = name

        self.sites = {}
        for bit, pin, _ in lpf.locates:
            self.sites.setdefault(bit, []).append(pin)
        self.settings = {}
        for bit, settings, _ in lpf.iobufs:
            for key, value in settings:
                self.settings.setdefault(bit, {}).setdefault(key, []).append(value)

    def site(self, bit):
        pins = self.sites.get(bit, [])
        return pins[0] if len(pins) == 1 and pins[0] in self.pins else None

    def io_type(self, bit):
        values = self.settings.get(bit, {}).get("IO_TYPE", [])
        return values[0] if len(values) == 1 else None

    def placed_bits(self):
        for bit in sorted(self.bit_owner):
            pin = self.site(bit)
            if pin is not None:
                yield bit, self.bit_owner[bit], pin, self.pins[pin]

    def check_parse(self):
        return list(self.lpf.errors)

    def check_port_plan(self):
        errors = []
        declared = {name: (direction, width) for name, direction, width in self.ports}
        for name, (direction, width, _, _) in self.plan.items():
            if name not in declared:
                errors.append(f"{name}: in the pin plan but not a top-level port")
            elif declared[name] != (direction, width):
                errors.append(f"{name}: port is {declared[name]}, plan is {(direction, width)}")
        for name in declared:
            if name not in self.plan:
                errors.append(f"{name}: top-level port missing from the pin plan")
        return errors

    def check_locate(self):
        errors = []
        for bit in sorted(self.bit_owner):
            count = len(self.sites.get(bit, []))
            if count != 1:
                errors.append(f"{bit}: {count} LOCATE constraints, expected exactly 1")
        for bit in self.sites:
            if bit not in self.bit_owner:
                errors.append(f"{bit}: LOCATE for a name that is not a port bit")
        return errors

    def check_io_type(self):
        errors = []
        for bit in sorted(self.bit_owner):
            values = self.settings.get(bit, {}).get("IO_TYPE", [])
            if len(values) != 1:
                errors.append(f"{bit}: {len(values)} IO_TYPE settings, expected exactly 1")
                continue
            name = self.bit_owner[bit]
            if name in self.plan and values[0] != self.plan[name][2]:
                errors.append(f"{bit}: IO_TYPE={values[0]}, plan is {self.plan[name][2]}")
            if values[0] not in IO_TYPE_VCCIO:
                errors.append(f"{bit}: IO_TYPE={values[0]} is not a known I/O standard")
        for bit in self.settings:
            if bit not in self.bit_owner:
                errors.append(f"{bit}: IOBUF for a name that is not a port bit")
        return errors

    def check_package(self):
        return [f"{bit}: pin {pin} does not exist in {PACKAGE}"
                for bit, pin, _ in self.lpf.locates if pin not in self.pins]

    def check_unique(self):
        errors = []
        users = {}
        for bit, pin, number in self.lpf.locates:
            users.setdefault(pin, []).append(f"{bit} (line {number})")
        for pin, names in sorted(users.items()):
            if len(names) > 1:
                errors.append(f"pin {pin} used twice: {', '.join(names)}")
        return errors

    def check_differential(self):
        errors = []
        located = {pin for _, pin, _ in self.lpf.locates}
        partner_pio = {"A": "B", "C": "D"}
        for bit, _, pin, info in self.placed_bits():
            if self.io_type(bit) != "LVDS":
                continue
            if info["pio"] not in partner_pio:
                errors.append(f"{bit}: LVDS on pin {pin}, PIO {info['pio']} is not the true side of a pair")
                continue
            partner = self.by_site.get((info["row"], info["col"], partner_pio[info["pio"]]))
            if partner is None:
                errors.append(f"{bit}: LVDS on pin {pin} whose complement is not bonded")
            elif partner in located:
                errors.append(f"{bit}: complement {partner} of LVDS pin {pin} is also located")
        return errors

    def check_banks(self):
        errors = []
        for bit, name, pin, info in self.placed_bits():
            if name in self.plan and info["bank"] not in self.plan[name][3]:
                allowed = "/".join(str(bank) for bank in sorted(self.plan[name][3]))
                errors.append(f"{bit}: pin {pin} is in bank {info['bank']}, plan is bank {allowed}")
        return errors

    def check_dac_banks(self):
        errors = []
        for bit, name, pin, info in self.placed_bits():
            if info["bank"] in DAC_ONLY_BANKS and not name.startswith("dac_"):
                errors.append(f"{bit}: pin {pin} in bank {info['bank']}, which holds DAC pins only")
        return errors

    def check_clock_pins(self):
        errors = []
        for name in PCLK_PORTS:
            pin = self.site(name)
            if pin is None:
                errors.append(f"{name}: not placed")
            elif not re.fullmatch(r"PCLKT\d_\d", self.pins[pin]["function"]):
                errors.append(f"{name}: pin {pin} is not a PCLK input (function '{self.pins[pin]['function']}')")
        for name, function in PLL_INPUTS.items():
            pin = self.site(name)
            if pin is None:
                errors.append(f"{name}: not placed")
            elif self.pins[pin]["function"] != function:
                errors.append(f"{name}: pin {pin} is not {function} (function '{self.pins[pin]['function']}')")
        return errors

    def check_config_pins(self):
        errors = []
        for bit, _, pin, info in self.placed_bits():
            if info["bank"] == 8 or CONFIG_FUNCTION.search(info["function"]):
                errors.append(f"{bit}: pin {pin} has configuration function '{info['function']}'")
            elif info["function"].startswith("VREF"):
                errors.append(f"{bit}: pin {pin} is the bank VREF pin")
        return errors

    def check_vccio(self):
        errors = []
        implied = {}
        for bit, _, pin, info in self.placed_bits():
            voltage = IO_TYPE_VCCIO.get(self.io_type(bit))
            if voltage is not None:
                implied.setdefault(info["bank"], {}).setdefault(voltage, []).append(bit)
        for bank, voltages in sorted(implied.items()):
            if len(voltages) > 1:
                detail = "; ".join(f"{v} V by {', '.join(bits[:3])}" for v, bits in sorted(voltages.items()))
                errors.append(f"bank {bank}: conflicting VCCIO ({detail})")
            voltage = next(iter(voltages)) if len(voltages) == 1 else None
            if voltage is not None and BANK_VCCIO.get(bank) != voltage:
                errors.append(f"bank {bank}: I/O standards imply {voltage} V, plan is {BANK_VCCIO.get(bank, 'unused')}")
        return errors

    def check_pull_ups(self):
        errors = []
        for name in PULLED_UP:
            values = self.settings.get(name, {}).get("PULLMODE", [])
            if values != ["UP"]:
                errors.append(f"{name}: PULLMODE is {values or 'unset'}, expected UP")
        return errors

    def check_frequency(self):
        errors = []
        given = {}
        for kind, name, value, number in self.lpf.frequencies:
            if (kind, name) in given:
                errors.append(f"FREQUENCY {kind} {name} given twice (line {number})")
            given[(kind, name)] = value
        for kind, table in (("PORT", PORT_FREQUENCY), ("NET", NET_FREQUENCY)):
            for name, value in table.items():
                if (kind, name) not in given:
                    errors.append(f"no FREQUENCY {kind} for {name}")
                elif given[(kind, name)] != value:
                    errors.append(f"FREQUENCY {kind} {name} is {given[(kind, name)]:g} MHz, plan is {value} MHz")
        return errors

    def check_frozen(self):
        errors = []
        current = pin_rows(self.lpf, self.pins)
        for bit in sorted(set(current) | set(self.frozen), key=natural_key):
            now = current.get(bit)
            then = self.frozen.get(bit)
            if now == then:
                continue
            if then is None:
                errors.append(f"{bit}: {' '.join(now)}, not in the release 1.0 pins")
            elif now is None:
                errors.append(f"{bit}: not located, release 1.0 has {' '.join(then)}")
            else:
                errors.append(f"{bit}: {' '.join(now)}, release 1.0 has {' '.join(then)}")
        return errors

    def checks(self):
        return [
            ("constraint file parses", self.check_parse),
            ("ports match the pin plan", self.check_port_plan),
            ("every port bit has one LOCATE", self.check_locate),
            ("every port bit has one IO_TYPE", self.check_io_type),
            ("every pin exists in the package", self.check_package),
            ("no pin is used twice", self.check_unique),
            ("LVDS on true pins with a free complement", self.check_differential),
            ("ports in their planned banks", self.check_banks),
            ("banks 1 and 2 hold DAC pins only", self.check_dac_banks),
            ("clock and PLL input pins", self.check_clock_pins),
            ("no configuration or VREF pins", self.check_config_pins),
            ("one VCCIO per bank, as planned", self.check_vccio),
            ("pull-ups", self.check_pull_ups),
            ("clock FREQUENCY constraints", self.check_frequency),
            ("pins, banks and I/O standards as frozen at release 1.0", self.check_frozen),
        ]


def report_adc_banks(checker):
    banks = {info["bank"] for bit, name, _, info in checker.placed_bits() if name.startswith("adc_")}
    if len(banks) > 1:
        print(f"  note: ADC lanes span banks {sorted(banks)}, so the edge clock needs ECLKBRIDGECS")


def main():
    parser = argparse.ArgumentParser(description="Check the pin file against the pin and bank plan.")
    parser.add_argument("--lpf", default="constraints/otfb.lpf")
    parser.add_argument("--top", default="rtl/otfb_top.sv", help="SystemVerilog file with module otfb_top")
    parser.add_argument("--ports", help="plain port list used instead of --top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--write-ports", metavar="FILE", help="write the planned port list and exit")
    parser.add_argument("--frozen", default=str(DEFAULT_FROZEN), help="pin list frozen at release 1.0")
    parser.add_argument("--write-frozen", metavar="FILE", help="write the pin list of --lpf and exit")
    args = parser.parse_args()

    if args.write_ports:
        write_port_list(args.write_ports)
        print(f"wrote {args.write_ports}")
        return 0

    if args.write_frozen:
        try:
            pins, _ = load_iodb(args.iodb)
            lpf = parse_lpf(args.lpf)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL: cannot load inputs: {error}")
            return 1
        if lpf.errors:
            print(f"FAIL: {args.lpf} does not parse: {lpf.errors[0]}")
            return 1
        write_frozen(args.write_frozen, "constraints/otfb.lpf", pin_rows(lpf, pins))
        print(f"wrote {args.write_frozen}")
        return 0

    # Load inputs
    try:
        print(f"reading {args.iodb}")
        pins, by_site = load_iodb(args.iodb)
        if args.ports:
            print(f"reading port list {args.ports}")
            ports = parse_port_list(args.ports)
        else:
            print(f"reading ports of otfb_top from {args.top}")
            ports = parse_top(args.top)
        print(f"reading {args.lpf}")
        lpf = parse_lpf(args.lpf)
        print(f"reading {args.frozen}")
        frozen = read_frozen(args.frozen)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL: cannot load inputs: {error}")
        print("check_pins: 0 passed, 1 failed")
        return 1

    # Run checks
    checker = Checker(lpf, ports, pins, by_site, frozen)
    passed = failed = 0
    for title, check in checker.checks():
        errors = check()
        if errors:
            failed += 1
            print(f"FAIL {title}")
            for error in errors:
                print(f"  {error}")
        else:
            passed += 1
            print(f"pass {title}")
    report_adc_banks(checker)

    print(f"check_pins: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
