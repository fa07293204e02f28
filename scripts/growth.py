#!/usr/bin/env python3
"""Growth of the oscillator and the timing engine against release 1.0"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE = "6820e9a"
TARGET_MHZ = 107.0
GROWTH_LIMIT = 0.10

# units synthesized alone, with their sources in package order
UNITS = {
    "oscillator": ["otfb_pkg.sv", "generated/filters_pkg.sv", "constant_multiplier.sv", "oscillator.sv"],
    "timing_engine": ["otfb_pkg.sv", "timing_ratio.sv", "timing_engine.sv"],
}

FMAX_LINE = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<constraint>[0-9.]+) MHz\)$")


class GrowthError(Exception):
    pass


def run(command, log):
    print("growth: " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)


def wait_all(jobs):
    return {key: job.wait() for key, job in jobs.items()}


def extract_release(build):
    """Write the RTL of the release commit into build/growth/release/rtl."""
    target = os.path.join(build, "release")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    print(f"growth: git archive {RELEASE} rtl into {target}", flush=True)
    archive = subprocess.run(["git", "-C", ROOT, "archive", "--format=tar", RELEASE, "rtl"],
                             capture_output=True)
    if archive.returncode != 0:
        raise GrowthError(f"git archive {RELEASE} failed: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", target], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        raise GrowthError(f"unpacking the release RTL failed: {unpack.stderr.decode().strip()}")
    return os.path.join(target, "rtl")


def synthesize(versions, build):
    jobs = {}
    for version, rtl in versions.items():
        for unit, files in UNITS.items():
            out = os.path.join(build, version, unit)
            os.makedirs(out, exist_ok=True)
            sources = [os.path.join(rtl, name) for name in files]
            for source in sources:
                if not os.path.isfile(source):
                    raise GrowthError(f"{version} {unit}: source {source} missing")
            # Keep the flops of (* keep *) registers apart, as flow/synth.tcl does for the image.
            script = (f"read_slang {' '.join(sources)} --top {unit}; "
                      "setattr -set keep 1 a:keep %ci1 c:* %i; "
                      f"synth_ecp5 -top {unit} -json {out}/{unit}.json; "
                      f"tee -q -o {out}/stat.json stat -json")
            jobs[version, unit] = run(["yosys", "-q", "-l", f"{out}/yosys.log", "-p", script],
                                      f"{out}/yosys.stdout")
    for (version, unit), status in wait_all(jobs).items():
        if status != 0:
            raise GrowthError(f"{version} {unit}: yosys exit status {status}, see {build}/{version}/{unit}/yosys.log")


def place(versions, build):
    jobs = {}
    for version in versions:
        for unit in UNITS:
            out = os.path.join(build, version, unit)
            jobs[version, unit] = run(
                ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--out-of-context",
                 "--freq", f"{TARGET_MHZ:g}", "--json", f"{out}/{unit}.json", "--placer", "static",
                 "--seed", "1", "--threads", "1", "--quiet", "--report", f"{out}/report.json",
                 "--log", f"{out}/nextpnr.log"],
                f"{out}/nextpnr.stdout")
    return wait_all(jobs)


def figures(build, version, unit, status):
    out = os.path.join(build, version, unit)
    with open(f"{out}/stat.json") as handle:
        cells = json.load(handle)["design"].get("num_cells_by_type", {})
    result = {
        "LUT4": cells.get("LUT4", 0),
        "CCU2C": cells.get("CCU2C", 0),
        "DP16KD": cells.get("DP16KD", 0),
        "MULT18X18D": cells.get("MULT18X18D", 0),
    }
    report_path = f"{out}/report.json"
    if not os.path.isfile(report_path):
        raise GrowthError(f"{version} {unit}: nextpnr wrote no report (exit status {status}), see {out}/nextpnr.log")
    with open(report_path) as handle:
        report = json.load(handle)
    used = report.get("utilization", {})
    for bel in ("TRELLIS_COMB", "TRELLIS_FF"):
        if bel not in used:
            raise GrowthError(f"{version} {unit}: {bel} missing from {report_path}")
        result[bel] = int(used[bel]["used"])
    fmax = None
    with open(f"{out}/nextpnr.log") as handle:
        for line in handle:
            match = FMAX_LINE.match(line.rstrip("\n"))
            if match:
                achieved = float(match["achieved"])
                fmax = achieved if fmax is None else min(fmax, achieved)
    if fmax is None:
        raise GrowthError(f"{version} {unit}: no Fmax line in {out}/nextpnr.log")
    result["Fmax"] = fmax
    result["status"] = status
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL of the tree under test")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "growth"), help="work folder")
    arguments = parser.parse_args()

    problems = []
    try:
        for tool in ("git", "yosys", "nextpnr-ecp5"):
            if shutil.which(tool) is None:
                raise GrowthError(f"{tool} not found")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        versions = {"release": extract_release(build), "working": os.path.abspath(arguments.rtl)}
        synthesize(versions, build)
        statuses = place(versions, build)
        results = {key: figures(build, *key, status) for key, status in statuses.items()}
    except (GrowthError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        print("growth: 0 passed, 1 failed")
        return 1

    # table of both versions
    columns = ["TRELLIS_COMB", "LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
    print()
    print(f"{'unit':<14} {'version':<8} " + " ".join(f"{c:>12}" for c in columns) + f" {'Fmax':>10}")
    for unit in UNITS:
        for version in ("release", "working"):
            entry = results[version, unit]
            label = RELEASE if version == "release" else "working"
            print(f"{unit:<14} {label:<8} " + " ".join(f"{entry[c]:>12}" for c in columns)
                  + f" {entry['Fmax']:>6.1f} MHz")

    # limits on the working tree
    passed = 0
    for unit in UNITS:
        before = results["release", unit]
        after = results["working", unit]
        checks = []
        for column in ("TRELLIS_COMB", "TRELLIS_FF"):
            limit = before[column] * (1.0 + GROWTH_LIMIT)
            checks.append((after[column] <= limit,
                           f"{unit}: {column} {after[column]} against {before[column]} at release 1.0, "
                           f"at most {limit:.0f}"))
        for column in ("DP16KD", "MULT18X18D"):
            checks.append((after[column] <= before[column],
                           f"{unit}: {column} {after[column]}, release 1.0 has {before[column]}"))
        checks.append((after["Fmax"] >= TARGET_MHZ and after["status"] == 0,
                       f"{unit}: {after['Fmax']:.1f} MHz against {TARGET_MHZ:g} MHz, nextpnr exit status "
                       f"{after['status']}"))
        for ok, text in checks:
            print(f"{'pass' if ok else 'FAIL'} {text}")
            if ok:
                passed += 1
            else:
                problems.append(text)
    print(f"growth: {passed} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
