#!/usr/bin/env python3
"""Longest routed nets of the response unit's fan-out and selection"""

import argparse
import re
import sys

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+)/\S+ (\S+)/\S+ \((\d+):(\d+):(\d+)\)")
CHANNEL = re.compile(r"^channel_slice\\?\[(\d)\\?\]\.")

# stages of the tone fan-out and of the selection, by source and sink cell
STAGES = [
    ("tone source to fan-out copies", r"^response\.source", r"^response\.fan"),
    ("fan-out copies to leaves", r"^response\.fan", r"^response\.leaf"),
    ("leaves to the channels", r"^response\.leaf", r"^channel_slice"),
    ("channels to the response unit", r"^channel_slice", r"^response\."),
    ("dsp reset release to the response unit", r"^clocks\.dsp_release", r"^response\."),
    ("within the response unit's core", r"^response\.(?!leaf|fan)", r"^response\.(?!leaf|fan)"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="routed.sdf written by nextpnr")
    parser.add_argument("--top", type=int, default=3, help="nets listed per stage")
    arguments = parser.parse_args()

    print(f"response_paths: reading {arguments.sdf}")
    try:
        text = open(arguments.sdf).read()
    except OSError as error:
        print(f"response_paths: cannot read {arguments.sdf}: {error}")
        return 1
    nets = {name: [] for name, _, _ in STAGES}
    parsed = 0
    for match in INTERCONNECT.finditer(text):
        source = match.group(1).replace("\\", "")
        sink = match.group(2).replace("\\", "")
        delay = int(match.group(5)) / 1000.0
        parsed += 1
        for name, source_pattern, sink_pattern in STAGES:
            if re.match(source_pattern, source) and re.match(sink_pattern, sink):
                nets[name].append((delay, source, sink))
    if parsed == 0:
        print("response_paths: no interconnect delay found")
        return 1

    missing = 0
    for name, _, _ in STAGES:
        found = sorted(nets[name], reverse=True)
        if not found:
            print(f"response_paths: {name}: no net found")
            missing += 1
            continue
        print(f"response_paths: {name}: {len(found)} connections, longest {found[0][0]:.2f} ns")
        for delay, source, sink in found[:arguments.top]:
            print(f"    {delay:6.2f} ns  {source} -> {sink}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
