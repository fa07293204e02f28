#!/usr/bin/env python3
"""Register map check"""

import argparse
import os
import re
import sys

UNIT = "register_map"
HEADER = ["address", "name", "access", "count", "stride"]
ACCESS = {"R", "W", "RW"}
DECODED = range(0x0000, 0x3000)
STATUS_OK, STATUS_BAD_ADDRESS = 0, 3


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail, problems=()):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        for line in list(problems)[:12]:
            print("  " + line)
        if len(problems) > 12:
            print("  ... %d more" % (len(problems) - 12))
        sys.stdout.flush()
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print("%s: %d passed, %d failed" % (UNIT, self.passed, self.failed))
        return 0 if self.failed == 0 else 1


def read_table(path):
    """Rows of the host client's table as (address, name, access, count, stride), and unparsed lines."""
    rows, problems = [], []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or body[0][1].split("\t") != HEADER:
        return rows, ["line %d: header is not %s" % (body[0][0] if body else 0, "\\t".join(HEADER))]
    for number, line in body[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError("%d fields" % len(fields))
            address, name, access, count, stride = fields
            if not re.fullmatch(r"0x[0-9A-Fa-f]{4}", address) or not re.fullmatch(r"0x[0-9A-Fa-f]+", stride):
                raise ValueError("address or stride")
            if access not in ACCESS or not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
                raise ValueError("name or access")
            if int(count) < 1 or (int(count) > 1) != (int(stride, 16) > 0):
                raise ValueError("count and stride")
            rows.append((int(address, 16), name, access, int(count), int(stride, 16)))
        except ValueError as error:
            problems.append("line %d: %r (%s)" % (number, line, error))
    return rows, problems


def simple_tables(text):
    """Every reStructuredText simple table as (header cells, rows of cells), continuation lines joined."""
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)+ *$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        end = index + 1
        while end < len(lines) and not border.match(lines[end]):
            end += 1
        header = [lines[index + 1][a:b].strip() if index + 1 < end else "" for a, b in spans]
        close = end + 1
        while close < len(lines) and not border.match(lines[close]):
            close += 1
        rows = []
        for line in lines[end + 1:close]:
            if not line.strip():
                continue
            cells = [line[a:(b if k + 1 < len(spans) else len(line))].strip() for k, (a, b) in enumerate(spans)]
            if cells[0] and (len(cells) < 3 or cells[1] or cells[2] or not rows):
                rows.append(cells)
            elif rows:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        tables.append((header, rows))
        index = close + 1
    return tables


def document_rows(path, counts, ranges=None):
    """Register rows of one specification document, with the read-as-zero flag of each.

    A row that names a range of addresses (0x1020 to 0x1024) summarizes rows of
    another section and goes to ranges as (addresses, name, access)."""
    with open(path) as handle:
        text = handle.read()
    rows, problems = [], []
    for header, cells_list in simple_tables(text):
        if header[:3] != ["Address", "Name", "Access"]:
            continue
        contents = header.index("Contents") if "Contents" in header else None
        for cells in cells_list:
            expression, name, access = cells[0], cells[1], cells[2]
            single = re.fullmatch(r"0x([0-9A-Fa-f]{4})", expression)
            array = re.fullmatch(r"0x([0-9A-Fa-f]{4}) \+ (\d+)·(\w)", expression)
            if access not in ACCESS:
                problems.append("%s: %s has access %r" % (os.path.basename(path), name, access))
                continue
            zero = contents is not None and "reads return zero" in cells[contents]
            spans = re.findall(r"0x([0-9A-Fa-f]{4}) to 0x([0-9A-Fa-f]{4})", expression)
            if spans and re.fullmatch(r"(0x[0-9A-Fa-f]{4} to 0x[0-9A-Fa-f]{4},? ?)+", expression):
                addresses = [a for low, high in spans for a in range(int(low, 16), int(high, 16) + 1)]
                if ranges is not None:
                    ranges.append((addresses, name, access, os.path.basename(path)))
                continue
            if single:
                rows.append(((int(single.group(1), 16), name, access, 1, 0), zero))
            elif array and (array.group(3), name.split("_")[0]) in counts:
                count = counts[(array.group(3), name.split("_")[0])]
                rows.append(((int(array.group(1), 16), name, access, count, int(array.group(2))), zero))
            elif array and (array.group(3), None) in counts:
                rows.append(((int(array.group(1), 16), name, access, counts[(array.group(3), None)],
                              int(array.group(2))), zero))
            else:
                problems.append("%s: unparsed address %r of %s" % (os.path.basename(path), expression, name))
    return rows, problems


def index_counts(root):
    """Element counts of the indexed rows, from the sentences that give each index's range."""
    counts = {}
    with open(os.path.join(root, "doc/spec/registers.rst")) as handle:
        match = re.search(r"channel\s+number\s+c\s+runs\s+from\s+0\s+to\s+(\d+)", handle.read())
    if match:
        counts[("c", None)] = int(match.group(1)) + 1
    with open(os.path.join(root, "doc/spec/ethernet.rst")) as handle:
        text = handle.read()
    for match in re.finditer(r"The\s+(snapshot\s+)?word\s+w\s+runs\s+from\s+0\s+to\s+(\d+)", text):
        counts[("w", "SNAPSHOT" if match.group(1) else "CAPTURE")] = int(match.group(2)) + 1
    return counts


def expand(row):
    address, _, _, count, stride = row
    return [address + k * stride for k in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--decode", required=True, help="the bench's log of every access")
    args = parser.parse_args()
    checks = Checks()

    # host client's table
    if not os.path.isfile(args.table):
        checks.check(False, "table", "%s is missing" % args.table)
        return checks.finish()
    table, problems = read_table(args.table)
    checks.check(not problems and len(table) > 0, "table",
                 "%d rows read from %s, %d lines unparsed" % (len(table), args.table, len(problems)), problems)

    # specification's tables
    counts = index_counts(args.root)
    documented, zero_reads, ranges = [], set(), []
    for name in ("registers", "response", "ethernet"):
        rows, problems = document_rows(os.path.join(args.root, "doc/spec/%s.rst" % name), counts, ranges)
        checks.check(not problems and len(rows) > 0, "document " + name,
                     "%d register rows, %d unparsed" % (len(rows), len(problems)), problems)
        documented += [row for row, _ in rows]
        zero_reads |= {row[0] for row, zero in rows if zero}
    # A row given in two documents must agree, and a range row must cover named rows of its access.
    problems = []
    first = {}
    for row in documented:
        if row[0] in first and first[row[0]] != row:
            problems.append("0x%04X given as %s and as %s" % (row[0], format_row(first[row[0]]), format_row(row)))
        first.setdefault(row[0], row)
    repeated = len(documented) - len(first)
    documented = list(dict.fromkeys(documented))
    named = {address: row[2] for row in documented for address in expand(row)}
    problems += ["%s: %s at 0x%04X is %s, the named row %s" % (document, name, address, access, named.get(address, "absent"))
                 for addresses, name, access, document in ranges for address in addresses if named.get(address) != access]
    checks.check(not problems, "documents agree", "%d rows given twice, %d range rows covering %d addresses, %d differences"
                 % (repeated, len(ranges), sum(len(r[0]) for r in ranges), len(problems)), problems)
    problems = ["table row %s absent from the specification" % format_row(row) for row in table if row not in documented]
    problems += ["specification row %s absent from the table" % format_row(row) for row in documented if row not in table]
    checks.check(not problems, "table against the specification",
                 "%d table rows, %d specification rows, %d differences" % (len(table), len(documented), len(problems)),
                 problems)

    # decode of every address of blocks 0 to 2
    access_of = {}
    for row in table:
        for address in expand(row):
            access_of[address] = row[2]
    decode = {}
    if os.path.isfile(args.decode):
        with open(args.decode) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4:
                    decode[int(fields[0], 16)] = (int(fields[1]), int(fields[2], 16), int(fields[3]))
    missing = [address for address in DECODED if address not in decode]
    checks.check(not missing, "decode log", "%d of %d addresses decoded" % (len(decode), len(DECODED)),
                 ["0x%04X not in the log" % address for address in missing])
    if missing:
        return checks.finish()

    read_problems, write_problems = [], []
    readable = 0
    for address in DECODED:
        status, data, write_status = decode[address]
        access = access_of.get(address)
        if access in ("R", "RW"):
            readable += 1
            if status != STATUS_OK:
                read_problems.append("0x%04X %s: read answers %d, expected ok" % (address, access, status))
        elif access == "W" and address in zero_reads:
            if status != STATUS_OK or data != 0:
                read_problems.append("0x%04X W: read answers %d with %08X, expected ok with zero" % (address, status, data))
        elif status != STATUS_BAD_ADDRESS:
            read_problems.append("0x%04X %s: read answers %d, expected bad-address" % (address, access or "hole", status))
        if access in ("W", "RW"):
            if write_status == STATUS_BAD_ADDRESS:
                write_problems.append("0x%04X %s: write answers bad-address" % (address, access))
        elif write_status != STATUS_BAD_ADDRESS:
            write_problems.append("0x%04X %s: write answers %d, expected bad-address" % (address, access or "hole", write_status))
    checks.check(not read_problems, "reads",
                 "%d addresses read, ok expected at %d readable addresses and %d that read zero, %d wrong"
                 % (len(DECODED), readable, len([a for a in zero_reads if a in DECODED]), len(read_problems)), read_problems)
    writes = len([address for address in DECODED if access_of.get(address) in ("W", "RW")])
    checks.check(not write_problems, "writes",
                 "%d addresses written, accepted or refused expected at %d writable addresses, %d wrong"
                 % (len(DECODED), writes, len(write_problems)), write_problems)
    outside = [row for row in table if any(0x3000 <= address < 0x8000 or address > 0xFFFF for address in expand(row))]
    checks.check(not outside, "blocks", "%d table rows outside blocks 0 to 2 and the capture page" % len(outside),
                 [format_row(row) for row in outside])
    return checks.finish()


def format_row(row):
    address, name, access, count, stride = row
    return "0x%04X %s %s %d 0x%X" % (address, name, access, count, stride)


if __name__ == "__main__":
    sys.exit(main())
