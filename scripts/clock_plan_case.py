"""Bad input of the clock plan check: a copy of a sink table with the latest clk register moved later."""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="sink table of clock_tree.tcl, rewritten in place")
    parser.add_argument("--later-ns", type=float, default=0.2)
    args = parser.parse_args()
    with open(args.sinks) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    registers = [row for row in rows if row["clock"] == "clk" and not row["master"].startswith("RM_")
                 and "dllrq" not in row["master"]]
    latest = max(registers, key=lambda row: float(row["late"]))
    for key in ("early", "late"):
        latest[key] = f"{float(latest[key]) + args.later_ns:.4f}"
    with open(args.sinks, "w") as target:
        writer = csv.DictWriter(target, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{latest['register']} moved {args.later_ns:.3f} ns later")


if __name__ == "__main__":
    main()
