#!/usr/bin/env python3
"""Writes the routed-delay table of the clock and reset plan from a crossing report

Reads the crossings.txt that scripts/crossing_report.py writes for one routed
seed and prints its rows as a reStructuredText table. Fails on a report
without its summary line, without rows, with a row it cannot parse, or with
a problem on any row.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(n/a|[\d.]+ ns)\s+(none|[\d.]+ ns)\s+(\S+)$")
HEADER = ("Crossing", "From", "To", "Method", "Paths", "Worst", "Bound")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="crossings.txt of a routed seed")
    arguments = parser.parse_args()

    rows, problems, total, passed = [], [], None, False
    in_table = False
    with open(arguments.report) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"crossing_report: (\d+) cross-domain paths", line)
            if match:
                total = int(match.group(1))
            if line.startswith("crossing_report: 0 problems, pass"):
                passed = True
            if line.startswith("crossing "):
                in_table = True
                continue
            if not in_table:
                continue
            if not line.strip():
                in_table = False
                continue
            match = ROW.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            if match.group(8) != "ok":
                problems.append(f"row {match.group(1)} is {match.group(8)}")
            rows.append(match.groups()[:7])

    if total is None:
        problems.append("no count of cross-domain paths")
    if not passed:
        problems.append("no passing summary line")
    if not rows:
        problems.append("no rows")
    if rows and total is not None and sum(int(row[4]) for row in rows) != total:
        problems.append(f"rows hold {sum(int(row[4]) for row in rows)} paths, the report counts {total}")
    if problems:
        for problem in problems:
            print(f"crossing_table: FAIL {problem}", file=sys.stderr)
        return 1

    widths = [max(len(HEADER[i]), *(len(row[i]) for row in rows)) for i in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(HEADER[i].ljust(widths[i]) for i in range(len(HEADER))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(HEADER))).rstrip())
    print(rule)
    print(f"crossing_table: {len(rows)} rows, {total} paths", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
