#!/usr/bin/env python3
"""Timing and utilisation report of nextpnr-ecp5 runs"""

import argparse
import json
import os
import re
import sys

# Clock nets of the image with their constraint in MHz. A net can appear
# under the port name when nextpnr times the pad directly.
CLOCKS = {
    "dsp_clk": (80.0, ["dsp_clk"]),
    "adc_eclk": (140.0, ["adc_eclk"]),
    "adc_sclk": (40.0, ["adc_sclk"]),
    "link_clk": (100.0, ["link_clk"]),
    "eth_rx_clk": (125.0, ["eth_rx_clk", "rgmii_rxc"]),
    "eth_tx_clk": (125.0, ["eth_tx_clk"]),
    "eth_tx_clk90": (125.0, ["eth_tx_clk90"]),
    "guard_clk": (72.0, ["guard_clk"]),
    "reference": (40.0, ["reference"]),
}

# Clocks that clock no path between two flops in fabric, so nextpnr does not
# list them. The 90 degree clock only clocks the forwarded RGMII clock, and
# the ADC edge clock only the IDDR71B gearboxes, which the ADC input budget
# covers.
UNTIMED_ALLOWED = {"eth_tx_clk90", "adc_eclk"}

UTILISATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
               "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCSC", "OSCG",
               "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA"]

FMAX_LINE = re.compile(r"^(?:Info|ERROR): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at "
                       r"(?P<constraint>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<from>.+?) +-> (?P<to>.+?) *: (?P<delay>[0-9.]+) ns$")
UTIL_LINE = re.compile(r"^Info:\s+(?P<bel>[A-Z0-9_]+):\s+(?P<used>[0-9]+)/\s*(?P<available>[0-9]+)\s+"
                       r"(?P<percent>[0-9]+)%$")
HOLD_COUNT = re.compile(r"(?P<count>[0-9]+) Hold/min time violations")
IGNORED_CONSTRAINT = re.compile(r"net '(?P<net>[^']+)' does not exist in design, ignoring clock constraint")


class ReportError(Exception):
    pass


def clock_name(raw):
    """Strip nextpnr's decorations from a clock net name."""
    name = raw.strip()
    for prefix in ("posedge ", "negedge "):
        if name.startswith(prefix):
            name = name[len(prefix):]
    name = name.replace("$glbnet$", "")
    name = name.replace("$TRELLIS_IO_IN", "")
    return name


def canonical(name):
    for clock, (_, aliases) in CLOCKS.items():
        if name in aliases or name.split(".")[-1] in aliases:
            return clock
    return name


def parse_log(path):
    """Return the last timing block, the utilisation block and hold findings."""
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]

    fmax_blocks = []
    delay_blocks = []
    utilisation = {}
    in_utilisation = False
    hold_violations = 0
    hold_lines = 0
    ignored = []
    finished = False

    routed_at = None
    for number, line in enumerate(lines):
        if line.startswith("Info: Routing complete."):
            routed_at = number
        if line.startswith("Info: Device utilisation:"):
            in_utilisation = True
            utilisation = {}
            continue
        if in_utilisation:
            match = UTIL_LINE.match(line)
            if match:
                utilisation[match["bel"]] = (int(match["used"]), int(match["available"]))
                continue
            if line.strip() in ("", "Info:"):
                if utilisation:
                    in_utilisation = False
                continue
            in_utilisation = False

        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            if not fmax_blocks or fmax_blocks[-1]["closed"]:
                fmax_blocks.append({"closed": False, "clocks": {}, "line": number})
            fmax_blocks[-1]["clocks"][canonical(clock_name(match["clock"]))] = (
                float(match["achieved"]), float(match["constraint"]), match["verdict"])
            continue
        if fmax_blocks and not fmax_blocks[-1]["closed"]:
            fmax_blocks[-1]["closed"] = True

        if line.startswith("Info: Max delay "):
            match = DELAY_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            if not delay_blocks or delay_blocks[-1]["closed"]:
                delay_blocks.append({"closed": False, "paths": {}})
            key = (canonical(clock_name(match["from"])), canonical(clock_name(match["to"])))
            delay = float(match["delay"])
            delay_blocks[-1]["paths"][key] = max(delay, delay_blocks[-1]["paths"].get(key, 0.0))
            continue
        if delay_blocks and not delay_blocks[-1]["closed"]:
            delay_blocks[-1]["closed"] = True

        if "Hold/min time violation" in line:
            hold_lines += 1
            match = HOLD_COUNT.search(line)
            if match:
                hold_violations = max(hold_violations, int(match["count"]))
        match = IGNORED_CONSTRAINT.search(line)
        if match:
            ignored.append(match["net"])
        if "Program finished normally" in line:
            finished = True

    if hold_lines and not hold_violations:
        hold_violations = hold_lines
    # Hold violations are printed, if any, with the timing analysis after routing, so
    # that analysis must be in the log for a count of zero to mean anything.
    routed_timing = routed_at is not None and bool(fmax_blocks) and fmax_blocks[-1]["line"] > routed_at
    return {
        "routed_timing": routed_timing,
        "fmax": fmax_blocks[-1]["clocks"] if fmax_blocks else None,
        "delays": delay_blocks[-1]["paths"] if delay_blocks else {},
        "utilisation": utilisation,
        "hold_violations": hold_violations,
        "ignored": ignored,
        "finished": finished,
    }


def check_run(directory, problems):
    """Print one run and append every failure to problems."""
    log_path = os.path.join(directory, "nextpnr.log")
    report_path = os.path.join(directory, "report.json")
    name = os.path.basename(os.path.normpath(directory))
    for path in (log_path, report_path):
        if not os.path.isfile(path):
            problems.append(f"{name}: {path} missing")
            return None

    try:
        log = parse_log(log_path)
    except ReportError as error:
        problems.append(str(error))
        return None
    with open(report_path) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization"):
        if section not in report:
            problems.append(f"{name}: report section {section} missing")
            return None
    if log["fmax"] is None:
        problems.append(f"{name}: no Fmax block in the log")
        return None
    if not log["utilisation"]:
        problems.append(f"{name}: no utilisation block in the log")
        return None

    print(f"{name}:")
    if not log["finished"]:
        problems.append(f"{name}: nextpnr did not finish normally")
    for net in log["ignored"]:
        problems.append(f"{name}: clock constraint on {net} ignored, net missing")

    # clocks, from the JSON report, cross-checked against the log
    fmax = {}
    for raw, entry in report["fmax"].items():
        fmax[canonical(clock_name(raw))] = (float(entry["achieved"]), float(entry["constraint"]))
    print(f"  {'clock':<14} {'constraint':>10} {'achieved':>10} {'setup slack':>12}")
    for clock, (required, _) in CLOCKS.items():
        if clock not in fmax:
            if clock not in UNTIMED_ALLOWED:
                problems.append(f"{name}: clock {clock} not timed")
            print(f"  {clock:<14} {required:>8.1f}   not timed")
            continue
        achieved, constraint = fmax[clock]
        slack = 1000.0 / constraint - 1000.0 / achieved
        verdict = "ok" if achieved >= constraint else "FAIL"
        print(f"  {clock:<14} {constraint:>8.1f}   {achieved:>8.1f}   {slack:>9.2f} ns {verdict}")
        if achieved < constraint:
            problems.append(f"{name}: {clock} at {achieved:.1f} MHz misses {constraint:.1f} MHz")
        if constraint + 0.01 < required:
            problems.append(f"{name}: {clock} constrained at {constraint:.1f} MHz, "
                            f"below the specification's {required:.1f} MHz")
        if clock not in log["fmax"]:
            problems.append(f"{name}: {clock} in the report but not in the log")
    for clock in fmax:
        if clock not in CLOCKS:
            print(f"  {clock:<14} {fmax[clock][1]:>8.1f}   {fmax[clock][0]:>8.1f}   (not a listed clock)")
            problems.append(f"{name}: unlisted clock {clock}")

    # hold: nextpnr prints violations only when there are any
    hold = log["hold_violations"]
    if not log["routed_timing"]:
        problems.append(f"{name}: no timing analysis after routing in the log, so hold is unknown")
        print("  hold: unknown, no timing analysis after routing")
    else:
        print(f"  hold: {hold} violations reported in the analysis after routing")
    if hold:
        problems.append(f"{name}: {hold} hold violations")

    # crossings: every routed delay between two domains stays under the
    # shorter of the two periods
    print(f"  {'crossing':<34} {'delay':>8} {'bound':>8}")
    for (source, destination), delay in sorted(log["delays"].items()):
        if destination == "<async>":
            print(f"  {source + ' -> reset pins':<34} {delay:>6.2f} ns      n/a")
            continue
        # Pad inputs have no launching clock. Their bounds are the input budgets, which the
        # crossing report checks.
        if source == "<async>":
            print(f"  {'input pins -> ' + destination:<34} {delay:>6.2f} ns      n/a")
            continue
        periods = [1000.0 / CLOCKS[c][0] for c in (source, destination) if c in CLOCKS]
        if len(periods) != 2:
            problems.append(f"{name}: crossing {source} -> {destination} between unlisted clocks")
            continue
        bound = min(periods)
        verdict = "ok" if delay <= bound else "FAIL"
        print(f"  {source + ' -> ' + destination:<34} {delay:>6.2f} ns {bound:>6.2f} ns {verdict}")
        if delay > bound:
            problems.append(f"{name}: crossing {source} -> {destination} {delay:.2f} ns over {bound:.2f} ns")

    # utilisation
    used = {bel: (int(entry["used"]), int(entry["available"]))
            for bel, entry in report["utilization"].items()}
    for bel in UTILISATION:
        if bel not in used:
            problems.append(f"{name}: utilisation of {bel} missing")
            continue
        count, available = used[bel]
        if log["utilisation"].get(bel) != (count, available):
            problems.append(f"{name}: {bel} differs between the log and the report")
        print(f"  {bel:<14} {count:>6} of {available:>6}")
    comb = used.get("TRELLIS_COMB", (0, 0))[0]
    print(f"  LUT4 (TRELLIS_COMB) {comb}, EBR {used.get('DP16KD', (0, 0))[0]}, "
          f"MULT18 {used.get('MULT18X18D', (0, 0))[0]}, IO {used.get('TRELLIS_IO', (0, 0))[0]}")
    dcsc = used.get("DCSC", (0, 0))[0]
    print(f"  DCSC placed: {'yes' if dcsc else 'no'}")
    if not dcsc:
        problems.append(f"{name}: no DCSC placed")
    return fmax


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run directories with nextpnr.log and report.json")
    parser.add_argument("--committed-seed", type=int, help="seed that must meet timing")
    parser.add_argument("--passing", help="file to write the run directories that meet every check to")
    arguments = parser.parse_args()

    problems = []
    passing = []
    passing_directories = []
    for directory in arguments.runs:
        before = len(problems)
        check_run(directory, problems)
        if len(problems) == before:
            passing.append(os.path.basename(os.path.normpath(directory)))
            passing_directories.append(directory)
    if arguments.passing:
        with open(arguments.passing, "w") as handle:
            handle.writelines(directory + "\n" for directory in passing_directories)

    # The committed seed and one other must meet every check. Without a
    # committed seed every run must.
    print()
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"runs meeting every check: {', '.join(passing) if passing else 'none'}")
    if arguments.committed_seed is not None:
        committed = f"seed{arguments.committed_seed}"
        others = [run for run in passing if run != committed]
        met = committed in passing and (len(arguments.runs) == 1 or bool(others))
        print(f"committed {committed}: {'meets' if committed in passing else 'FAILS'}, "
              f"other seeds meeting: {len(others)}")
    else:
        met = not problems
    print(f"timing_report: {len(arguments.runs)} runs, {len(problems)} problems, "
          f"{'pass' if met else 'fail'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
