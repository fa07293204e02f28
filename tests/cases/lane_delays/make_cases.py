#!/usr/bin/env python3
"""Writes the netlists and routed designs that tb/unit/lane_delays reads"""

import json
import os
import sys

LANES = 17


def netlist(mode_of, missing=(), value_of=lambda lane: "DELAY0"):
    # pins are bits 2 to 18, the delayed lanes 20 onwards
    cells = {}
    for lane in range(LANES):
        pin, delayed = 2 + lane, 20 + lane
        if lane in missing:
            delayed = pin
        else:
            cells[f"capture.lanes[{lane}].delay"] = {
                "type": "DELAYG", "parameters": {"DEL_MODE": mode_of(lane) + " ", "DEL_VALUE": value_of(lane)},
                "connections": {"A": [pin], "Z": [delayed]}}
        cells[f"capture.lanes[{lane}].deserializer"] = {
            "type": "IDDR71B", "parameters": {}, "connections": {"D": [delayed], "ECLK": [1]}}
    ports = {"adc_pins": {"direction": "input", "bits": list(range(2, 2 + LANES))}}
    return {"modules": {"otfb_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                     "ports": ports, "cells": cells}}}


def routed(taps_of, lanes=LANES):
    cells = {}
    for lane in range(lanes):
        cells[f"adc_data[{lane}]$tr_io$IOL"] = {
            "type": "IOLOGIC", "attributes": {"NEXTPNR_BEL": f"X0/Y{20 + 3 * lane}/IOLOGICA"},
            "parameters": {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDR71", "DELAY.DEL_VALUE": format(taps_of(lane), "032b")}}
    return {"modules": {"top": {"cells": cells}}}


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cases = {
        "netlist_good": netlist(lambda lane: "ECLKBRIDGE_CENTERED"),
        "netlist_missing": netlist(lambda lane: "ECLKBRIDGE_CENTERED", missing=(16,)),
        "netlist_mode": netlist(lambda lane: "ECLK_CENTERED" if lane == 5 else "ECLKBRIDGE_CENTERED"),
        "netlist_value": netlist(lambda lane: "ECLKBRIDGE_CENTERED",
                                 value_of=lambda lane: "00000000000000000000000000000000" if lane == 0 else "DELAY0"),
        "routed_good": routed(lambda lane: 29),
        "routed_taps": routed(lambda lane: 0 if lane == 9 else 29),
        "routed_lanes": routed(lambda lane: 29, lanes=16),
    }
    for name, design in cases.items():
        with open(os.path.join(out, name + ".json"), "w") as handle:
            json.dump(design, handle, indent=1)
    print(f"make_cases: wrote {len(cases)} designs to {out}")


if __name__ == "__main__":
    main()
