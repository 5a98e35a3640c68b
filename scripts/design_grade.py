#!/usr/bin/env python3
"""Writes the design file of a speed grade from design.json.

The grade's file differs from design.json in the core clock's period and target alone, so that the bench and
the power run of the grade's sign-off configuration run at its period. The file is generated and committed;
--check fails when the committed file differs from what this script writes.

    python3 scripts/design_grade.py --period-ns 6.25 --output design_160.json [--check]
"""
import argparse
import json
import sys

CORE_CLOCK = "clk"


def grade(source, period_ns):
    design = json.loads(source)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"FAIL design file: expected one clock on port {CORE_CLOCK}, found {len(clocks)}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    args = parser.parse_args()
    with open(args.design) as handle:
        text = grade(handle.read(), args.period_ns)
    if args.check:
        try:
            with open(args.output) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"FAIL {args.output}: {error}")
            return 1
        if committed != text:
            print(f"FAIL {args.output} differs from {args.design} with {CORE_CLOCK} at {args.period_ns} ns: "
                  f"run make design-grades")
            return 1
        print(f"PASS {args.output} is {args.design} with {CORE_CLOCK} at {args.period_ns} ns")
        return 0
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
