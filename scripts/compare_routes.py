#!/usr/bin/env python3
# Comparison of two builds that differ only in the identifier

import argparse
import re
import sys

LUT_NAME = re.compile(r'identification_rom\.rom\[(\d+)\]\.bit_lut$')
KEY_OPEN = re.compile(r'^( *)"((?:[^"\\]|\\.)*)": \{$')
INIT_LINE = re.compile(r'^ *"(INIT|INITVAL)": "[01]+",?$')
BEL = re.compile(r'^ *"NEXTPNR_BEL": "X(\d+)/Y(\d+)/(SLICE[A-D])\.(K[01])",?$')
TILE = re.compile(r'^\.tile (R\d+C\d+):PLC2$')
WORD = re.compile(r'^word: (SLICE[A-D])\.(K[01])\.INIT [01]+$')
LUTS = 32
SHOWN = 5


class CompareError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


def compare_json(first_path, second_path):
    """Return the bels of the identification LUTs and the count of masked lines that differ."""
    first, second = read_lines(first_path), read_lines(second_path)
    if len(first) != len(second):
        raise CompareError(f"{first_path} has {len(first)} lines, {second_path} {len(second)}")

    # Track the cell that each line belongs to. Cells are the keys one level
    # below a "cells" object.
    cells_indent = None
    cell = None
    luts = {}
    masked = 0
    others = []
    for number, (line, other) in enumerate(zip(first, second), 1):
        match = KEY_OPEN.match(line)
        if match:
            indent = len(match.group(1))
            if match.group(2) == "cells":
                cells_indent = indent
            elif cells_indent is not None and indent == cells_indent + 2:
                cell = match.group(2)
            elif cells_indent is not None and indent <= cells_indent:
                cells_indent, cell = None, None
        lut = cell is not None and LUT_NAME.search(cell)
        if lut:
            luts.setdefault(int(lut.group(1)), None)
            bel = BEL.match(line)
            if bel:
                luts[int(lut.group(1))] = bel.groups()
        if line == other:
            continue
        if lut and INIT_LINE.match(line) and INIT_LINE.match(other):
            masked += 1
        else:
            others.append((number, line.strip(), other.strip()))
    if others:
        for number, line, other in others[:SHOWN]:
            print(f"compare_routes: line {number}: {line[:100]} | {other[:100]}")
        raise CompareError(f"{len(others)} lines differ outside the identification LUTs")
    if sorted(luts) != list(range(LUTS)):
        raise CompareError(f"found {len(luts)} identification LUTs, not {LUTS}")
    return luts, masked


def compare_config(first_path, second_path, luts):
    """Return the count of masked INIT words that differ."""
    placed = set()
    for index, bel in luts.items():
        if bel is None:
            raise CompareError(f"identification LUT {index} has no bel in the routed design")
        column, row, slice_name, lut = bel
        placed.add((f"R{row}C{column}", slice_name, lut))
    first, second = read_lines(first_path), read_lines(second_path)
    if len(first) != len(second):
        raise CompareError(f"{first_path} has {len(first)} lines, {second_path} {len(second)}")
    tile = None
    masked = 0
    others = []
    for number, (line, other) in enumerate(zip(first, second), 1):
        match = TILE.match(line)
        if line.startswith(".tile"):
            tile = match.group(1) if match else None
        if line == other:
            continue
        word, other_word = WORD.match(line), WORD.match(other)
        if word and other_word and word.groups() == other_word.groups() and (tile, *word.groups()) in placed:
            masked += 1
        else:
            others.append((number, line, other))
    if others:
        for number, line, other in others[:SHOWN]:
            print(f"compare_routes: line {number}: {line[:100]} | {other[:100]}")
        raise CompareError(f"{len(others)} lines differ outside the identification LUTs")
    return masked


def main():
    parser = argparse.ArgumentParser(
        description="Compare two builds line by line, apart from the INIT values of the identification LUTs.")
    parser.add_argument("first", help="folder of the first build, or its netlist with --netlist")
    parser.add_argument("second", help="folder of the second build, or its netlist with --netlist")
    parser.add_argument("--netlist", action="store_true", help="compare two Yosys netlists")
    args = parser.parse_args()

    try:
        if args.netlist:
            luts, masked = compare_json(args.first, args.second)
            print(f"compare_routes: netlists equal apart from {masked} INIT values of {len(luts)} identification LUTs")
            if masked == 0:
                raise CompareError("no identification LUT differs, so the identifiers were equal")
            return 0
        luts, masked = compare_json(f"{args.first}/routed.json", f"{args.second}/routed.json")
        print(f"compare_routes: routed.json equal apart from {masked} INIT values of {len(luts)} identification LUTs")
        words = compare_config(f"{args.first}/otfb_top.config", f"{args.second}/otfb_top.config", luts)
        print(f"compare_routes: otfb_top.config equal apart from {words} INIT words of identification LUTs")
        if masked == 0 or words == 0:
            raise CompareError("no identification LUT differs, so the identifiers were equal")
    except CompareError as error:
        print(f"compare_routes: FAIL {error}")
        return 1
    print("compare_routes: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
