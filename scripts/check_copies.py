#!/usr/bin/env python3
"""Checks that synthesis kept the register copies the floorplan relies on"""

import argparse
import json
import re
import sys

# copies per tree level of the timing bundle's fan-out (FANOUT_STAGES 2, 9 leaves)
TREE_COPIES = {1: 3, 2: 9}
CHANNELS = 8
POSTMORTEM_GROUPS = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist, or a routed nextpnr JSON")
    arguments = parser.parse_args()

    print(f"check_copies: reading {arguments.netlist}")
    with open(arguments.netlist) as handle:
        design = json.load(handle)
    # the top module, among the black boxes that a Yosys netlist also lists
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        print(f"check_copies: expected one top module, found {len(tops)} among {len(modules)}")
        return 1
    cells = tops[0]["cells"]

    # collect the flip-flops of each copy
    tree = {}
    groups = set()
    read_groups = set()
    releases = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        match = re.match(r"timing_unit\.tree\[(\d+)\]\.copy\[(\d+)\]\.node", name)
        if match:
            tree.setdefault(int(match.group(1)), set()).add(int(match.group(2)))
        match = re.match(r"capture\.channel\[(\d)\]\.store\.group\[(\d)\]\.address", name)
        if match:
            groups.add((int(match.group(1)), int(match.group(2))))
        match = re.match(r"capture\.channel\[(\d)\]\.store\.group\[(\d)\]\.read_address", name)
        if match:
            read_groups.add((int(match.group(1)), int(match.group(2))))
        match = re.match(r"clocks\.dsp_release\[(\d+)\]\.reset", name)
        if match:
            releases.setdefault(int(match.group(1)), []).append(cell)

    problems = []
    for level, expected in TREE_COPIES.items():
        found = len(tree.get(level, ()))
        print(f"check_copies: fan-out tree level {level}: {found} of {expected} copies")
        if found != expected:
            problems.append(f"fan-out tree level {level} has {found} copies, not {expected}")
    expected = CHANNELS * POSTMORTEM_GROUPS
    print(f"check_copies: post-mortem group addresses: {len(groups)} of {expected} copies")
    if len(groups) != expected:
        problems.append(f"post-mortem group addresses have {len(groups)} copies, not {expected}")
    print(f"check_copies: post-mortem group read addresses: {len(read_groups)} of {expected} copies")
    if len(read_groups) != expected:
        problems.append(f"post-mortem group read addresses have {len(read_groups)} copies, not {expected}")


    # The dsp release copies must be single flops with the same clock, preset
    # and data, so that every strip leaves reset on the same clock.
    expected = CHANNELS + 1
    print(f"check_copies: dsp reset release flops: {len(releases)} of {expected} copies")
    if sorted(releases) != list(range(expected)):
        problems.append(f"dsp reset release has copies {sorted(releases)}, not 0 to {expected - 1}")
    inputs = set()
    for index, flops in sorted(releases.items()):
        if len(flops) != 1:
            problems.append(f"dsp reset release copy {index} has {len(flops)} flip-flops, not 1")
            continue
        connections = flops[0]["connections"]
        parameters = flops[0].get("parameters", {})
        inputs.add((tuple(connections.get("CLK", ())), tuple(connections.get("LSR", ())),
                    tuple(connections.get("DI", ())), tuple(connections.get("CE", ())),
                    str(parameters.get("SRMODE", "")), str(parameters.get("REGSET", ""))))
    if len(inputs) > 1:
        problems.append(f"dsp reset release copies differ in clock, preset or data ({len(inputs)} kinds)")

    for problem in problems:
        print(f"check_copies: FAIL {problem}")
    print(f"check_copies: {'pass' if not problems else 'fail'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
