#!/usr/bin/env python3
"""Checks that synthesis kept the register copies the floorplan relies on"""

import argparse
import json
import re
import sys

# copies per tree level of the timing bundle's fan-out (FANOUT_STAGES 2, 9 leaves)
TREE_COPIES = {1: 3, 2: 9}
CHANNELS = 8
# copies of the response unit's tone fan-out: two, then one per channel
TONE_COPIES = {"tone fan-out": (r"response\.fan\[(\d+)\]\.copy", 2),
               "tone leaves": (r"response\.leaf\[(\d+)\]\.copy", CHANNELS)}
# dsp reset release flops: one per channel strip, the shared units, the timing engine
DSP_RELEASES = CHANNELS + 2
POSTMORTEM_GROUPS = 4
# last flops of the eth_tx reset synchronizer: bridge, register file, post-mortem and snapshot stores, request engine
ETH_TX_RELEASES = 5
# Channel and address flops of a read request: the bridge's for each store,
# kept apart because their address bits are equal, and the snapshot store's
# arrival flops. Yosys names a flop after its output wire, with a
# _TRELLIS_FF_Q suffix for each bit.
SNAPSHOT_REQUEST_FLOPS = {
    "bridge, post-mortem": (r"bridge\.capture\.capture_(channel|address)_flop(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$", 3 + 13),
    "bridge, snapshot": (r"bridge\.capture\.snapshot_(channel|address)_flop(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$", 3 + 10),
    "snapshot arrival": (r"snapshot_store\.arrival_(channel|address)(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$", 3 + 10),
    # the snapshot store's input stage: its grid index, apart from the
    # post-mortem store's write index
    "snapshot input index": (r"snapshot_index(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$", 9),
    # the capture block's own copy of an access, apart from the register file's
    "bridge, access copy": (r"bridge\.capture\.access_(write|address|channel)(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$", 1 + 16 + 3),
}


def signature(flop):
    """Clock, preset, data and enable of a flip-flop, with its set/reset mode."""
    connections = flop["connections"]
    parameters = flop.get("parameters", {})
    return (tuple(connections.get("CLK", ())), tuple(connections.get("LSR", ())),
            tuple(connections.get("DI", ())), tuple(connections.get("CE", ())),
            str(parameters.get("SRMODE", "")), str(parameters.get("REGSET", "")))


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
    tone_copies = {place: set() for place in TONE_COPIES}
    groups = set()
    read_groups = set()
    write_copies = set()
    releases = {}
    eth_tx_copies = {}
    snapshot_flops = {place: set() for place in SNAPSHOT_REQUEST_FLOPS}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        match = re.match(r"timing_unit\.tree\[(\d+)\]\.copy\[(\d+)\]\.node", name)
        if match:
            tree.setdefault(int(match.group(1)), set()).add(int(match.group(2)))
        for place, (pattern, _) in TONE_COPIES.items():
            match = re.match(pattern, name)
            if match:
                tone_copies[place].add(int(match.group(1)))
        match = re.match(r"capture\.channel\[(\d)\]\.store\.group\[(\d)\]\.address", name)
        if match:
            groups.add((int(match.group(1)), int(match.group(2))))
        match = re.match(r"capture\.channel\[(\d)\]\.store\.strobe_copy", name)
        if match:
            write_copies.add(int(match.group(1)))
        match = re.match(r"capture\.channel\[(\d)\]\.store\.group\[(\d)\]\.read_address", name)
        if match:
            read_groups.add((int(match.group(1)), int(match.group(2))))
        match = re.match(r"clocks\.dsp_release\[(\d+)\]\.reset", name)
        if match:
            releases.setdefault(int(match.group(1)), []).append(cell)
        for place, (pattern, _) in SNAPSHOT_REQUEST_FLOPS.items():
            if re.match(pattern, name):
                snapshot_flops[place].add(name)
        match = re.match(r"clocks\.eth_tx_reset_sync\.copy\[(\d+)\]\.stage", name)
        if match:
            eth_tx_copies.setdefault(int(match.group(1)), []).append(cell)

    problems = []
    for level, expected in TREE_COPIES.items():
        found = len(tree.get(level, ()))
        print(f"check_copies: fan-out tree level {level}: {found} of {expected} copies")
        if found != expected:
            problems.append(f"fan-out tree level {level} has {found} copies, not {expected}")
    for place, (_, expected) in TONE_COPIES.items():
        found = sorted(tone_copies[place])
        print(f"check_copies: response {place}: {len(found)} of {expected} copies")
        if found != list(range(expected)):
            problems.append(f"response {place} has copies {found}, not 0 to {expected - 1}")
    print(f"check_copies: post-mortem write strobe copies: {len(write_copies)} of {CHANNELS}")
    if sorted(write_copies) != list(range(CHANNELS)):
        problems.append(f"post-mortem write strobe has copies {sorted(write_copies)}, not 0 to {CHANNELS - 1}")
    expected = CHANNELS * POSTMORTEM_GROUPS
    print(f"check_copies: post-mortem group addresses: {len(groups)} of {expected} copies")
    if len(groups) != expected:
        problems.append(f"post-mortem group addresses have {len(groups)} copies, not {expected}")
    print(f"check_copies: post-mortem group read addresses: {len(read_groups)} of {expected} copies")
    if len(read_groups) != expected:
        problems.append(f"post-mortem group read addresses have {len(read_groups)} copies, not {expected}")

    # The stores' request flops in the bridge, kept apart, and the snapshot
    # store's arrival flops.
    for place, names in snapshot_flops.items():
        expected = SNAPSHOT_REQUEST_FLOPS[place][1]
        print(f"check_copies: kept flops, {place}: {len(names)} of {expected}")
        if len(names) != expected:
            problems.append(f"kept flops, {place}, number {len(names)}, not {expected}")

    # The dsp release copies must be single flops with the same clock, preset
    # and data, so that every strip leaves reset on the same clock.
    expected = DSP_RELEASES
    print(f"check_copies: dsp reset release flops: {len(releases)} of {expected} copies")
    if sorted(releases) != list(range(expected)):
        problems.append(f"dsp reset release has copies {sorted(releases)}, not 0 to {expected - 1}")
    inputs = set()
    for index, flops in sorted(releases.items()):
        if len(flops) != 1:
            problems.append(f"dsp reset release copy {index} has {len(flops)} flip-flops, not 1")
            continue
        inputs.add(signature(flops[0]))
    if len(inputs) > 1:
        problems.append(f"dsp reset release copies differ in clock, preset or data ({len(inputs)} kinds)")

    # The eth_tx copies 1 to 3 are named, copy 0 is the synchronizer's own last
    # flop, so every flop with their inputs is counted.
    print(f"check_copies: eth_tx reset copies: {len(eth_tx_copies)} of {ETH_TX_RELEASES - 1} named copies")
    if sorted(eth_tx_copies) != list(range(1, ETH_TX_RELEASES)):
        problems.append(f"eth_tx reset has named copies {sorted(eth_tx_copies)}, not 1 to {ETH_TX_RELEASES - 1}")
    inputs = set()
    for index, flops in sorted(eth_tx_copies.items()):
        if len(flops) != 1:
            problems.append(f"eth_tx reset copy {index} has {len(flops)} flip-flops, not 1")
            continue
        inputs.add(signature(flops[0]))
    if len(inputs) > 1:
        problems.append(f"eth_tx reset copies differ in clock, preset or data ({len(inputs)} kinds)")
    elif inputs:
        alike = [cell for cell in cells.values() if cell["type"] == "TRELLIS_FF" and signature(cell) in inputs]
        print(f"check_copies: eth_tx reset release flops: {len(alike)} of {ETH_TX_RELEASES}")
        if len(alike) != ETH_TX_RELEASES:
            problems.append(f"{len(alike)} flip-flops release the eth_tx reset, not {ETH_TX_RELEASES}")

    for problem in problems:
        print(f"check_copies: FAIL {problem}")
    print(f"check_copies: {'pass' if not problems else 'fail'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
