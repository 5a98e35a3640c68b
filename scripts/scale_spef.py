#!/usr/bin/env python3

import argparse
import re
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                nets += 1
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
            elif words[:1] == ["*C_UNIT"] and (len(words) != 3 or float(words[1]) != 1.0 or words[2] != "PF"):
                sys.exit(f"{source}: capacitance unit {' '.join(words[1:])}, 1 PF expected")
            elif words[:1] and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"{source} holds no nets")
    return nets


def corner_scale(settings, corner):
    match = re.search(rf"^set capacitance_scale\({re.escape(corner)}\) (\S+)", open(settings).read(), re.M)
    if not match:
        sys.exit(f"{settings} sets no capacitance scale for the corner {corner}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a SPEF file with every capacitance scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--settings", required=True, help="flow settings with capacitance_scale(CORNER)")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    factor = corner_scale(args.settings, args.corner)
    nets = scale(args.source, args.target, factor)
    print(f"{args.target}: {nets} nets, capacitance x {factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
