#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import os
import re
import sys

# What made each file, by name. A file that matches no entry fails the manifest, so that
# nothing reaches the chip team without a stated origin.
ORIGINS = [
    ("*.gds", "KLayout merge of the routed DEF with the kit's standard-cell and SRAM layouts (flow/merge_gds.py)"),
    ("*.lef", "router, write_abstract_lef with obstructions recut around the pins (flow/abstract.tcl); "
              "checked by scripts/check_lef.py"),
    ("*_slow.lib", "router, write_timing_model at the slow corner, 1.08 V, 125 C (flow/timing_model.tcl)"),
    ("*_typ.lib", "router, write_timing_model at the typical corner, 1.20 V, 25 C (flow/timing_model.tcl)"),
    ("*_fast.lib", "router, write_timing_model at the fast corner, 1.32 V, -40 C, SRAMs -55 C (flow/timing_model.tcl)"),
    ("*_physical.v", "router, write_verilog of every placed cell (flow/handoff_netlist.tcl)"),
    ("*.v", "router, write_verilog without fill, tie cells and antenna diodes, tie nets as assigns "
            "(flow/handoff_netlist.tcl)"),
    ("*.spef", "extraction of the finishing stage, capacitance scaled for the corner (scripts/scale_spef.py)"),
    ("*_func_140_*.sdc", "OpenROAD, write_sdc of the functional constraints at the 140 MHz grade (clk 7.142 ns) "
                         "with numeric budget references (flow/handoff_sdc.tcl); checked by flow/check_sdc.tcl "
                         "and scripts/compare_slack.py"),
    ("*_func_160_*.sdc", "OpenROAD, write_sdc of the functional constraints at the 160 MHz grade (clk 6.25 ns) "
                         "with numeric budget references (flow/handoff_sdc.tcl); checked by flow/check_sdc.tcl "
                         "and scripts/compare_slack.py"),
    ("*_shift_1[46]0_*.sdc", "OpenROAD, write_sdc of the scan shift constraints with numeric budget references, "
                             "the same in both grades (flow/handoff_sdc.tcl); checked by flow/check_sdc.tcl and "
                             "scripts/compare_slack.py"),
    ("power/140/*.rpt", "copy of the power report of make power at 7.142 ns (140 MHz grade)"),
    ("power/160/*.rpt", "copy of the power report of make power at 6.25 ns (160 MHz grade)"),
]


def origin(name):
    for pattern, text in ORIGINS:
        if fnmatch.fnmatch(name, pattern):
            return text
    return None


def power_period(path):
    """The core period that a power report states for its constraints, or None."""
    for line in open(path, errors="replace"):
        match = re.match(r"Constraints\s.*, clk at (\S+) ns$", line.rstrip())
        if match:
            return float(match.group(1))
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off files with size, digest and origin.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--checks", required=True, help="folder of the check logs, whose results are quoted")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--grade", action="append", default=[], metavar="MHZ:NS",
                        help="a speed grade and its core period, which its power reports must state")
    args = parser.parse_args()
    periods = {}
    for item in args.grade:
        grade, _, period = item.partition(":")
        periods[grade] = float(period)

    names = []
    for root, folders, files in os.walk(args.folder):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative != "MANIFEST.txt" and not relative.endswith(".new"):
                names.append(relative)
    unknown = [name for name in names if origin(name) is None]
    if unknown:
        sys.exit(f"no origin for {', '.join(sorted(unknown))}")
    if not names:
        sys.exit(f"{args.folder} is empty")
    wrong = []
    for name in names:
        if name.startswith("power/"):
            grade = name.split("/")[1]
            stated = power_period(os.path.join(args.folder, name))
            if grade not in periods:
                wrong.append(f"{name}: no period given for grade {grade}")
            elif stated is None:
                wrong.append(f"{name}: no core period in the report")
            elif abs(stated - periods[grade]) > 0.0005:
                wrong.append(f"{name}: measured at {stated} ns, not at the {periods[grade]} ns of its grade")
    if wrong:
        sys.exit("\n".join(f"FAIL power period: {item}" for item in sorted(wrong)))

    print(f"monazite-dem hand-off, commit {args.commit}")
    print()
    print(f"{'file':<34} {'bytes':>12}  sha256")
    for name in sorted(names):
        path = os.path.join(args.folder, name)
        print(f"{name:<34} {os.path.getsize(path):>12}  {digest(path)}")
    print()
    print("Speed grades")
    for grade in sorted(periods):
        print(f"  {grade} MHz: clk {periods[grade]} ns in the functional SDC and the power reports of power/{grade}")
    print()
    print("Origins")
    for name in sorted(names):
        print(f"  {name}: {origin(name)}")
    print()
    print("Checks")
    for name in sorted(os.listdir(args.checks)):
        if name in ("lef.log", "equivalence.log") or \
                (name.startswith("sdc_") and name.endswith(".log") and name.count(".") == 1):
            lines = open(os.path.join(args.checks, name)).read().splitlines()
            results = lines[-1:] if name == "lef.log" else [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
            for line in results:
                print(f"  {line}")
    missing = [grade for grade in sorted(periods) if not any(name.startswith(f"power/{grade}/") for name in names)]
    if missing:
        print()
        print(f"No power reports of the {' and '.join(missing)} MHz grade: make power had not written them when "
              f"this hand-off was built.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
