#!/usr/bin/env python3
"""Plant one known fault in a copy of a return path or comb source."""

import sys

EDITS = {
    "odd": ("(odd_fold ? (coefficient(k, n) >>> 1) : 0)", "(odd_fold ? (coefficient(k, n) >>> 2) : 0)"),
    "rounding": ("(longint'(1) << (scale(k) - DROP - 1 + TERM_SHIFT))", "(longint'(1) << (scale(k) - DROP + TERM_SHIFT))"),
    "pair": ("older = newest - 3'd4;", "older = newest - 3'd3;"),
    "write": ("assign write_address = clearing ? sweep : {write_index, step[10]};",
              "assign write_address = clearing ? sweep : {write_index, step[7]};"),
    "blank": ("if (clearing) read_address = '0;", "if (clearing) read_address = read_address;"),
    "sweep": ("clearing <= sweep != 9'd511;", "clearing <= sweep != 9'd15;"),
    "target": ("assign target   = base + 9'd3;", "assign target   = base + 9'd2;"),
    "capture": ("localparam int CAPTURE_DELAY = READ_DELAY + SET_LATENCY - 1;",
                "localparam int CAPTURE_DELAY = READ_DELAY + SET_LATENCY;"),
    "output": ("if (slot[5]) out_i <= a_data;", "if (slot[4]) out_i <= a_data;"),
}


def main():
    name, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    old, new = EDITS[name]
    if old not in text:
        raise SystemExit(f"plant {name}: pattern not found in {path}")
    open(path, "w").write(text.replace(old, new, 1))


if __name__ == "__main__":
    main()
