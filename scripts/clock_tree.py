"""Clock arrival figures of a layout from the tables that clock_tree.tcl writes."""

import argparse
import collections
import csv
import statistics
import sys
from pathlib import Path


def read_sinks(folder, corner):
    path = Path(folder) / f"sinks_{corner}.tsv"
    if not path.is_file():
        sys.exit(f"FAIL no sink table {path}")
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} holds no sinks")
    for row in rows:
        try:
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
        except ValueError:
            sys.exit(f"FAIL {path}: unreadable arrival in {row}")
        row["middle"] = (row["early"] + row["late"]) / 2
        row["is_register"] = not row["master"].startswith("RM_") and "dllrq" not in row["master"]
    return rows


def read_cells(folder, corner):
    path = Path(folder) / f"cells_{corner}.tsv"
    if not path.is_file():
        sys.exit(f"FAIL no tree cell table {path}")
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def registers(rows, clock):
    chosen = [row for row in rows if row["clock"] == clock and row["is_register"]]
    if not chosen:
        sys.exit(f"FAIL no {clock} registers")
    return chosen


def summary(rows, clock):
    middles = [row["middle"] for row in rows]
    return {
        "clock": clock,
        "sinks": len(rows),
        "earliest": min(row["early"] for row in rows),
        "mean": statistics.mean(middles),
        "latest": max(row["late"] for row in rows),
        "spread": max(middles) - min(middles),
    }


def branch(row):
    gate = row["gate"]
    if gate == "-":
        return "ungated"
    return gate.replace("\\", "")


def root_gate(row, gates_by_register):
    return gates_by_register.get(row["register"], "ungated")


def print_table(title, header, lines):
    print(title)
    print("\t".join(header))
    for line in lines:
        print("\t".join(str(value) for value in line))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of clock_tree.tcl's tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--ends", type=int, default=10)
    parser.add_argument("--limit", nargs="+", default=[], metavar="CLOCK/CORNER/FIGURE=NS",
                        help="a bound of the clock plan, such as clk/fast/spread=0.15; hclk-clk/slow/mean=0.05 "
                             "bounds the distance between the two clocks' means")
    parser.add_argument("--plan-only", action="store_true", help="judge the limits and print nothing else")
    args = parser.parse_args()
    if args.plan_only:
        return plan(args)

    lines = []
    for corner in args.corners:
        rows = read_sinks(args.tables, corner)
        for clock in ("clk", "hclk"):
            figures = summary(registers(rows, clock), clock)
            lines.append([clock, corner, figures["sinks"]] + [f"{figures[key]:.3f}" for key in
                         ("earliest", "mean", "latest", "spread")] +
                         [f"{figures['latest'] - figures['earliest']:.3f}"])
    print_table("ARRIVALS", ["clock", "corner", "registers", "earliest", "mean", "latest", "spread",
                             "earliest_to_latest"], lines)

    # Sign-off bounds the slew at the clock pins of registers, gates and SRAMs at the typical corner.
    lines = []
    for corner in args.corners:
        rows = read_sinks(args.tables, corner)
        cells = read_cells(args.tables, corner)
        for clock in ("clk", "hclk"):
            groups = {
                "registers": [(float(row["slew"]), row["register"]) for row in rows
                              if row["clock"] == clock and row["is_register"]],
                "SRAMs": [(float(row["slew"]), row["register"]) for row in rows
                          if row["clock"] == clock and row["master"].startswith("RM_")],
                "gates": [(float(row["slew"]), row["cell"]) for row in cells
                          if row["clock"] == clock and row["kind"] == "gate"],
                "tree cells": [(float(row["slew"]), row["cell"]) for row in cells
                               if row["clock"] == clock and row["kind"] != "gate"],
            }
            for kind, pins in groups.items():
                if pins:
                    worst = max(pins)
                    lines.append([clock, corner, kind, len(pins), f"{worst[0]:.3f}", worst[1].replace("\\", "")])
    print_table("CLOCK PIN SLEW", ["clock", "corner", "pins of", "count", "worst", "at"], lines)

    rows = read_sinks(args.tables, args.corners[0])
    clk = registers(rows, "clk")
    mean = statistics.mean(row["middle"] for row in clk)
    ordered = sorted(clk, key=lambda row: row["middle"])
    ends = ordered[:args.ends] + ordered[-args.ends:]
    print_table(f"ENDS ({args.corners[0]}, clk, midway arrival against the mean of {mean:.3f} ns)",
                ["register", "gate", "gates", "buffers", "arrival", "from_mean", "d_slack", "q_slack"],
                [[row["register"].replace("\\", ""), branch(row), row["gates"], row["buffers"],
                  f"{row['middle']:.3f}", f"{row['middle'] - mean:+.3f}", row["d_slack"], row["q_slack"]]
                 for row in ends])

    groups = collections.defaultdict(list)
    for row in clk:
        groups[(row["gates"], branch(row).split(".")[0])].append(row["middle"])
    print_table(f"BRANCHES ({args.corners[0]}, clk, by gates passed and unit of the last gate)",
                ["gates", "unit", "registers", "earliest", "mean", "latest"],
                [[gates, unit, len(values), f"{min(values):.3f}", f"{statistics.mean(values):.3f}",
                  f"{max(values):.3f}"] for (gates, unit), values in sorted(groups.items())])

    # A register moved to the mean loses on its data input what it gained there, and gains on
    # its outputs what it lost there: the figures are first order, with the other end fixed.
    needs_late = []
    needs_early = []
    for row in clk:
        shift = row["middle"] - mean
        if row["d_slack"] != "-" and shift > 0 and float(row["d_slack"]) - shift < 0:
            needs_late.append((float(row["d_slack"]) - shift, row))
        if row["q_slack"] != "-" and shift < 0 and float(row["q_slack"]) + shift < 0:
            needs_early.append((float(row["q_slack"]) + shift, row))
    lines = []
    for kind, found in (("late on purpose", needs_late), ("early on purpose", needs_early)):
        for slack, row in sorted(found, key=lambda entry: entry[0])[:args.ends]:
            lines.append([kind, row["register"].replace("\\", ""), f"{row['middle'] - mean:+.3f}",
                          row["d_slack"] if kind.startswith("late") else row["q_slack"], f"{slack:.3f}"])
    print_table(f"BORROWING ({args.corners[0]}, clk: {len(needs_late)} registers need their lateness, "
                f"{len(needs_early)} their earliness)",
                ["kind", "register", "from_mean", "slack", "slack_at_mean"], lines)


# CLOCK PLAN
# Each limit is an upper bound on one figure of the ARRIVALS table, compared unrounded. A limit that names
# a clock, corner or figure that the tables lack fails, as does an unreadable limit.
FIGURES = ("earliest", "mean", "latest", "spread", "earliest_to_latest")


def plan(args):
    if not args.limit:
        sys.exit("FAIL plan: no limits given")
    figures = {}
    for corner in args.corners:
        rows = read_sinks(args.tables, corner)
        for clock in ("clk", "hclk"):
            found = summary(registers(rows, clock), clock)
            found["earliest_to_latest"] = found["latest"] - found["earliest"]
            figures[(clock, corner)] = found
    failed = 0
    print("CLOCK PLAN")
    print("\t".join(["clock", "corner", "figure", "value", "limit", "verdict"]))
    for text in args.limit:
        try:
            name, bound = text.split("=")
            clock, corner, figure = name.split("/")
            bound = float(bound)
        except ValueError:
            sys.exit(f"FAIL plan: unreadable limit {text}")
        if figure not in FIGURES:
            sys.exit(f"FAIL plan: unknown figure in {text}")
        if clock == "hclk-clk":
            if ("clk", corner) not in figures:
                sys.exit(f"FAIL plan: no {corner} corner for {text}")
            value = abs(figures[("hclk", corner)][figure] - figures[("clk", corner)][figure])
        elif (clock, corner) in figures:
            value = figures[(clock, corner)][figure]
        else:
            sys.exit(f"FAIL plan: no {clock} at the {corner} corner for {text}")
        verdict = "pass" if value <= bound else "FAIL"
        failed += verdict == "FAIL"
        print("\t".join([clock, corner, figure, f"{value:.4f}", f"{bound:.3f}", verdict]))
    print()
    if failed:
        print(f"FAIL plan: {failed} of {len(args.limit)} limits missed")
        return 1
    print(f"PASS plan: {len(args.limit)} limits met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
