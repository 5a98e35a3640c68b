#!/usr/bin/env python3

import argparse
import re
import sys

GATE = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser(description="Every clock gate of a netlist must take its test enable from scan_en.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", default="scan_en")
    parser.add_argument("--period-ns", type=float, help="core period of the grade, for the report")
    args = parser.parse_args()
    if args.period_ns:
        print(f"core period {args.period_ns} ns: the check reads the netlist's connections alone")

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL test enables: {error}")
        return 1
    gates = re.findall(rf"^\s*{GATE}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    wrong = []
    for name, pins in gates:
        source = re.search(r"\.SCE\s*\(\s*([^)]*?)\s*\)", pins)
        if not source or source.group(1) != args.net:
            wrong.append(f"{name} on {source.group(1) if source else 'nothing'}")
    if not gates:
        print(f"FAIL test enables: no {GATE} in {args.netlist}")
        return 1
    if wrong:
        print(f"FAIL test enables: {len(wrong)} of {len(gates)} clock gates not on {args.net}: {'; '.join(wrong[:5])}")
        return 1
    print(f"PASS test enables: {len(gates)} clock gates on {args.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
