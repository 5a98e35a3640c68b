#!/usr/bin/env python3

import argparse
import math
import sys


def read_slack(path):
    table = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) != 3:
            sys.exit(f"{path}: unreadable line: {line.strip()}")
        table[words[0]] = [math.inf if value == "INF" else float(value) for value in words[1:]]
    if "all" not in table or len(table) < 2:
        sys.exit(f"{path} holds no slack")
    return table


def main():
    parser = argparse.ArgumentParser(description="Compares the slack by port of a standalone SDC with the project's.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--project", required=True, help="slack by port with the project's constraints")
    parser.add_argument("--standalone", required=True, help="slack by port with the standalone SDC, same timer")
    parser.add_argument("--other", help="slack by port with the standalone SDC in another timer, for the record")
    parser.add_argument("--exempt", action="append", default=[], metavar="PORT:KIND",
                        help="a port and check (setup or hold) that may read better, with the reason in the make file")
    parser.add_argument("--tolerance", type=float, default=0.0005)
    args = parser.parse_args()

    project = read_slack(args.project)
    standalone = read_slack(args.standalone)
    other = read_slack(args.other) if args.other else None
    problems = []
    if set(project) != set(standalone):
        problems.append(f"ports differ: {sorted(set(project) ^ set(standalone))[:5]}")
    worse = {"setup": 0.0, "hold": 0.0}
    exempted = []
    for name in sorted(set(project) & set(standalone)):
        for index, kind in enumerate(("setup", "hold")):
            want, got = project[name][index], standalone[name][index]
            if math.isinf(want) or math.isinf(got):
                if want != got:
                    problems.append(f"{name} {kind}: {want} against {got}")
                continue
            gap = got - want
            if gap > args.tolerance:
                if f"{name}:{kind}" in args.exempt:
                    exempted.append(f"{name} {kind} +{gap:.3f}")
                else:
                    problems.append(f"{name} {kind}: {want:.4f} with the project's constraints, {got:.4f} standalone")
            worse[kind] = max(worse[kind], -gap)
    unused = [item for item in args.exempt if not any(entry.startswith(item.replace(":", " ")) for entry in exempted)]
    problems += [f"exemption {item} matches nothing" for item in unused]

    line = (f"{args.label}: worst setup {project['all'][0]:.3f} / {standalone['all'][0]:.3f} ns, "
            f"hold {project['all'][1]:.3f} / {standalone['all'][1]:.3f} ns (project / standalone); "
            f"standalone lower by at most {worse['setup']:.3f} ns setup, {worse['hold']:.3f} ns hold")
    if other:
        line += f"; other timer standalone setup {other['all'][0]:.3f}, hold {other['all'][1]:.3f} ns"
    if exempted:
        line += f"; exempt: {', '.join(exempted)}"
    print(f"{'FAIL' if problems else 'PASS'} {line}")
    for problem in problems[:10]:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
