#!/usr/bin/env python3
"""Checks the fixed input delay in front of every ADC lane's IDDR71B"""

import argparse
import json
import sys

LANES = 17
MODE = "ECLKBRIDGE_CENTERED"
# nextpnr-ecp5 0.11.1 writes the centred mode behind the bridge as 29 taps
TAPS = 29


def top_module(design):
    modules = design.get("modules", {})
    if len(modules) == 1:
        return next(iter(modules.values()))
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    return tops[0] if len(tops) == 1 else None


def text(value):
    """A Yosys string parameter, which may carry a trailing space."""
    return str(value).rstrip()


def number(value):
    """A parameter that Yosys or nextpnr wrote as a binary string or a number."""
    if isinstance(value, int):
        return value
    value = str(value).strip()
    return int(value, 2) if value and set(value) <= {"0", "1"} else int(value)


def check_netlist(module):
    cells = module.get("cells", {})
    ports = module.get("ports", {})
    input_bits = {bit for port in ports.values() if port.get("direction") == "input" for bit in port.get("bits", [])}
    drivers = {}
    for name, cell in cells.items():
        if cell["type"] == "DELAYG":
            for bit in cell["connections"].get("Z", []):
                drivers[bit] = name

    problems = []
    gearboxes = [(name, cell) for name, cell in cells.items() if cell["type"] == "IDDR71B"]
    delays = [name for name, cell in cells.items() if cell["type"] == "DELAYG"]
    print(f"check_lane_delays: {len(gearboxes)} IDDR71B and {len(delays)} DELAYG in the netlist")
    if len(gearboxes) != LANES:
        problems.append(f"expected {LANES} IDDR71B, found {len(gearboxes)}")

    # follow each gearbox's D back through its delay to a pin
    for name, cell in sorted(gearboxes):
        data = cell["connections"].get("D", [])
        delay = drivers.get(data[0]) if len(data) == 1 else None
        if delay is None:
            problems.append(f"{name}: D is not driven by a DELAYG")
            continue
        parameters = cells[delay].get("parameters", {})
        mode = text(parameters.get("DEL_MODE", "USER_DEFINED"))
        if mode != MODE:
            problems.append(f"{name}: its DELAYG {delay} has DEL_MODE {mode}, not {MODE}")

        # nextpnr takes any DEL_VALUE but a "DELAY..." string over the mode
        value = parameters.get("DEL_VALUE")
        if value is not None and not text(value).startswith("DELAY"):
            problems.append(f"{name}: its DELAYG {delay} has DEL_VALUE {text(value)}, which overrides the mode")
        pin = cells[delay]["connections"].get("A", [])
        if len(pin) != 1 or pin[0] not in input_bits:
            problems.append(f"{name}: its DELAYG {delay} is not driven straight from an input port")
    return problems


def check_routed(module):
    cells = module.get("cells", {})
    problems = []
    gearboxes = [(name, cell) for name, cell in cells.items()
                 if cell["type"] in ("IOLOGIC", "SIOLOGIC") and text(cell.get("parameters", {}).get("IDDRXN.MODE", "")) == "IDDR71"]
    print(f"check_lane_delays: {len(gearboxes)} I/O logic cells in IDDR71 mode in the routed design")
    if len(gearboxes) != LANES:
        problems.append(f"expected {LANES} I/O logic cells in IDDR71 mode, found {len(gearboxes)}")
    for name, cell in sorted(gearboxes):
        value = cell.get("parameters", {}).get("DELAY.DEL_VALUE")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
        if value is None:
            problems.append(f"{name} at {bel}: no DELAY.DEL_VALUE")
        elif number(value) != TAPS:
            problems.append(f"{name} at {bel}: DELAY.DEL_VALUE {number(value)}, not {TAPS}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Yosys JSON netlist, or with --routed a routed nextpnr JSON")
    parser.add_argument("--routed", action="store_true", help="check the delay values that nextpnr wrote")
    arguments = parser.parse_args()

    print(f"check_lane_delays: reading {arguments.design}")
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {arguments.design}: {error}")
        return 1
    module = top_module(design)
    if module is None:
        print("FAIL: no single top module in the design")
        return 1

    problems = check_routed(module) if arguments.routed else check_netlist(module)
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_lane_delays: {len(problems)} problems")
        return 1
    print(f"check_lane_delays: every one of the {LANES} lanes passes its {MODE} delay"
          + (f" of {TAPS} taps" if arguments.routed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
