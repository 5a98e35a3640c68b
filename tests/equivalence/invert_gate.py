#!/usr/bin/env python3
"""Copy a netlist with its first two-input NAND gate turned into an AND gate."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gate = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\(\s*)\.Y\(", text, re.M)
    if not gate:
        sys.exit(f"no sg13g2_nand2_1 with its output first in {args.netlist}")
    indent, space, name, opening = gate.group(1, 2, 3, 4)
    text = text[:gate.start()] + f"{indent}sg13g2_and2_1{space}{name}{opening}.X(" + text[gate.end():]
    open(args.output, "w").write(text)
    print(f"{name}: sg13g2_nand2_1 turned into sg13g2_and2_1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
