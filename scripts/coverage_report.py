#!/usr/bin/env python3
# Line coverage of the RTL

import argparse
import os
import re
import sys
from collections import defaultdict

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
CONDITIONAL = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


class ReportError(Exception):
    pass


def parse_keys(text, number):
    keys = {}
    for field in text.split("\001")[1:]:
        if "\002" not in field:
            raise ReportError(f"line {number}: field without a value")
        key, value = field.split("\002", 1)
        keys[key] = value
    if not keys:
        raise ReportError(f"line {number}: point without keys")
    return keys


def parse_lines(spec, number):
    lines = set()
    for part in spec.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
        if not match:
            raise ReportError(f"line {number}: bad line list '{spec}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.update(range(first, last + 1))
    return lines


def read_points(path):
    """Return {file: {line: hits}} over every line and branch point."""
    hits = defaultdict(dict)
    kinds = defaultdict(int)
    with open(path, encoding="utf-8", errors="strict") as data:
        text = data.read().splitlines()
    if not text or text[0].strip() != HEADER:
        raise ReportError(f"{path} does not start with '{HEADER}'")

    for number, line in enumerate(text[1:], start=2):
        if not line.strip() or line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match:
            raise ReportError(f"{path} line {number}: not a coverage point")
        keys = parse_keys(match.group(1), number)
        count = int(match.group(2))
        kind = keys.get("t") or keys.get("page", "").split("/")[0].removeprefix("v_")
        kinds[kind] += 1
        if kind not in ("line", "branch"):
            continue
        if "f" not in keys:
            raise ReportError(f"{path} line {number}: point without a file")

        # Points without a line list are empty else branches.
        if "S" not in keys:
            continue
        file_hits = hits[os.path.normpath(keys["f"])]
        for source_line in parse_lines(keys["S"], number):
            file_hits[source_line] = max(file_hits.get(source_line, 0), count)
    return hits, kinds


INSERT = re.compile(r'__vlCoverInsert\(&\(vlSymsp->__Vcoverage\[(\d+)\]\),\s*first,\s*"([^"]*)",\s*\d+,\s*\d+,'
                    r'\s*"[^"]*",\s*"([^"]*)",\s*"[^"]*",\s*"([^"]*)"\)')
INCREMENT = re.compile(r"\+\+\(vlSymsp->__Vcoverage\[(\d+)\]\)")


def counted_lines(directory):
    """Return {file: (lines with a point, lines with a point that the model increments)}."""
    points = {}
    incremented = set()
    names = [name for name in os.listdir(directory) if name.endswith(".cpp")]
    for name in names:
        with open(os.path.join(directory, name), encoding="utf-8", errors="replace") as code:
            text = code.read()
        for match in INSERT.finditer(text):
            index, file, page, spec = match.groups()
            if page.startswith(("v_line/", "v_branch/")) and spec:
                points[int(index)] = (os.path.normpath(file), parse_lines(spec, 0))
        incremented.update(int(index) for index in INCREMENT.findall(text))
    if not points or not incremented:
        raise ReportError(f"no coverage point declared or incremented in the C++ of {directory}")

    lines = defaultdict(lambda: (set(), set()))
    for index, (file, spec) in points.items():
        lines[file][0].update(spec)
        if index in incremented:
            lines[file][1].update(spec)
    return lines


def checker_lines(path):
    """Lines inside `ifndef SYNTHESIS, which synthesis never sees."""
    excluded = set()
    stack = []
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, start=1):
            match = CONDITIONAL.match(line)
            if match:
                directive, name = match.groups()
                if directive in ("ifdef", "ifndef"):
                    stack.append(directive == "ifndef" and name == "SYNTHESIS")
                elif directive in ("else", "elsif"):
                    if not stack:
                        raise ReportError(f"{path}:{number}: `{directive} without `ifdef")
                    stack[-1] = False
                elif directive == "endif":
                    if not stack:
                        raise ReportError(f"{path}:{number}: `endif without `ifdef")
                    stack.pop()
                continue
            if any(stack):
                excluded.add(number)
    if stack:
        raise ReportError(f"{path}: unterminated `ifdef")
    return excluded


def main():
    parser = argparse.ArgumentParser(description="Print the line coverage of rtl/ from merged Verilator coverage data.")
    parser.add_argument("data", help="merged coverage data from verilator_coverage --write")
    parser.add_argument("model", help="Verilator output folder of the coverage build, to find points it never counts")
    parser.add_argument("--root", default=".", help="repository root that the data's file names are relative to")
    parser.add_argument("--limit", type=float, default=90.0, help="required total in percent")
    parser.add_argument("--uncovered", help="write every line that was never reached to this file")
    arguments = parser.parse_args()

    try:
        hits, kinds = read_points(arguments.data)
        counted = counted_lines(arguments.model)
        print("coverage: points by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

        # keep rtl/ only
        root = os.path.abspath(arguments.root)
        rtl = {}
        for name, lines in hits.items():
            relative = os.path.relpath(os.path.join(root, name), root) if not os.path.isabs(name) else os.path.relpath(name, root)
            if relative.startswith("rtl" + os.sep):
                rtl[relative] = lines
        if not rtl:
            raise ReportError(f"{arguments.data} holds no point in rtl/")
        others = sorted({name.split(os.sep)[0] for name in hits} - {"rtl"})
        print(f"coverage: left out points outside rtl/ in {', '.join(others) or 'no folder'}")

        # drop the simulation checkers
        rows = []
        uncovered = []
        for name in sorted(rtl):
            path = os.path.join(root, name)
            if not os.path.isfile(path):
                raise ReportError(f"{name} is in the data but not in {root}")
            checkers = checker_lines(path) & set(rtl[name])
            declared, live = counted.get(name, (set(), set()))
            uncounted = (declared - live) & set(rtl[name]) - checkers
            lines = {line: count for line, count in rtl[name].items() if line not in checkers | uncounted}
            reached = sum(1 for count in lines.values() if count > 0)
            rows.append((name, reached, len(lines), len(checkers), len(uncounted)))
            with open(path, encoding="utf-8") as source:
                text = source.read().splitlines()
            missed = [(line, "never reached") for line, count in lines.items() if count == 0]
            missed += [(line, "never counted") for line in uncounted]
            for line, reason in sorted(missed):
                uncovered.append(f"{name}:{line}: {reason}: {text[line - 1].strip() if line <= len(text) else ''}")

        # list files without points
        listed = {os.path.join("rtl", name) for name in os.listdir(os.path.join(root, "rtl")) if name.endswith(".sv")}
        silent = sorted(listed - set(rtl))
    except (OSError, UnicodeDecodeError, ReportError) as error:
        print(f"coverage: error: {error}")
        print("coverage: FAIL, the report could not be made")
        return 2

    # print the table
    width = max(len(name) for name, *_ in rows)
    print(f"{'file':<{width}}  {'reached':>7}  {'lines':>5}  {'percent':>7}  {'checker':>7}  {'uncounted':>9}")
    for name, reached, total, checkers, uncounted in rows:
        percent = 100.0 * reached / total if total else 100.0
        print(f"{name:<{width}}  {reached:>7}  {total:>5}  {percent:>7.1f}  {checkers:>7}  {uncounted:>9}")
    reached, total, checkers, uncounted = (sum(row[column] for row in rows) for column in range(1, 5))
    percent = 100.0 * reached / total
    print(f"{'total':<{width}}  {reached:>7}  {total:>5}  {percent:>7.1f}  {checkers:>7}  {uncounted:>9}")
    print("coverage: checker lines sit under `ifndef SYNTHESIS, uncounted lines have no point that the model increments")
    if silent:
        print(f"coverage: files in rtl/ without any line point: {', '.join(silent)}")

    if arguments.uncovered:
        with open(arguments.uncovered, "w", encoding="utf-8") as listing:
            listing.write("\n".join(uncovered) + "\n")
        print(f"coverage: {len(uncovered)} lines never reached or never counted, listed in {arguments.uncovered}")

    if percent < arguments.limit:
        print(f"coverage: FAIL, {percent:.1f}% of the RTL lines reached, below the required {arguments.limit:.0f}%")
        return 1
    print(f"coverage: pass, {percent:.1f}% of the RTL lines reached, at least the required {arguments.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
