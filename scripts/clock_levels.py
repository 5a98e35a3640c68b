"""The clock tree between the root gates and the unit gates, with its power, from clock_tree.tcl's tables."""

import argparse
import collections
import csv
import json
import re
import statistics
import sys
from pathlib import Path

# A cell that drives one load over a short wire could be left out without its driver seeing
# much more load, so it is there for its delay.
SHORT_WIRE_UM = 50.0


def clean(name):
    return name.replace("\\", "")


def read_table(path):
    if not path.is_file():
        sys.exit(f"FAIL no table {path}")
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} is empty")
    return rows


def read_wires(path, names):
    """Routed length in um of each named net, from the DEF's NETS section."""
    if not path.is_file():
        sys.exit(f"FAIL no DEF {path}")
    lengths = {}
    units = None
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                break
            elif in_nets and words[0] == "-":
                net = words[1].replace("\\", "") if words[1].replace("\\", "") in names else None
                if net is not None:
                    lengths[net] = 0.0
            elif in_nets and net is not None and words[0] in ("+", "NEW") and \
                    (words[0] == "NEW" or words[1] in ("ROUTED", "FIXED", "COVER")):
                previous = None
                for x_text, y_text in point.findall(line):
                    if previous is None:
                        previous = (float(x_text), float(y_text))
                        continue
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    lengths[net] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
    if units is None:
        sys.exit(f"FAIL {path} has no distance units")
    missing = sorted(set(names) - set(lengths))
    if missing:
        sys.exit(f"FAIL {len(missing)} clock nets are not in {path}, first {missing[0]}")
    return {name: length / units for name, length in lengths.items()}


def read_power(path):
    if not path.is_file():
        sys.exit(f"FAIL no instance power {path}")
    # The report keeps the layout's escaped brackets, which JSON does not allow.
    try:
        entries = json.loads(path.read_text().replace("\\[", "[").replace("\\]", "]"))
    except ValueError as error:
        sys.exit(f"FAIL {path}: {error}")
    power = {}
    for entry in entries:
        try:
            power[clean(entry["name"])] = (float(entry["internal"]), float(entry["switching"]))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"FAIL {path}: unreadable entry {entry}")
    if not power:
        sys.exit(f"FAIL {path} holds no instances")
    return power


class Tree:
    def __init__(self, cells, sinks):
        self.cells = {}
        self.children = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        for row in cells:
            if row["clock"] != "clk":
                continue
            name = clean(row["cell"])
            if "net" not in row:
                sys.exit("FAIL the tree cell table has no net column")
            row["x"], row["y"] = float(row["x"]), float(row["y"])
            row["fanout"] = int(row["fanout"])
            self.cells[name] = row
            self.children[clean(row["parent"])].append(name)
        for row in sinks:
            if row["clock"] == "clk":
                self.sinks[clean(row["driver"])].append(row)

    def is_gate(self, name):
        return self.cells[name]["kind"] == "gate"

    def below(self, name):
        """Cells below a cell, down to and including the next gates."""
        found = []
        queue = list(self.children[name])
        while queue:
            child = queue.pop()
            found.append(child)
            if not self.is_gate(child):
                queue.extend(self.children[child])
        return found

    def holds_gate(self, name, memo):
        if name not in memo:
            memo[name] = any(self.is_gate(child) or self.holds_gate(child, memo) for child in self.children[name])
        return memo[name]


def distance(first, second):
    return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def balancing(row):
    return "_trim_" in row["cell"] or row["master"].startswith("sg13g2_dly") or \
        (row["fanout"] == 1 and row["wire"] < SHORT_WIRE_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of clock_tree.tcl's tables")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--power", required=True, help="instance power of the four-slot run (JSON)")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    folder = Path(args.tables)
    tree = Tree(read_table(folder / f"cells_{args.corner}.tsv"), read_table(folder / f"sinks_{args.corner}.tsv"))
    power = read_power(Path(args.power))
    nets = {clean(row["net"]) for row in tree.cells.values() if row["net"] != "-"}
    wires = read_wires(Path(args.def_file), nets)
    for row in tree.cells.values():
        row["wire"] = wires.get(clean(row["net"]), 0.0)
    missing = [name for name in tree.cells if name not in power]
    if missing:
        sys.exit(f"FAIL {len(missing)} tree cells have no power, first {missing[0]}")

    memo = {}
    roots = sorted(name for name, row in tree.cells.items()
                   if row["kind"] == "gate" and row["gates"] == "1" and tree.holds_gate(name, memo))
    if not roots:
        sys.exit("FAIL no root gate drives another gate")

    print(f"ROOT GATES ({args.label}, clk, {args.corner} corner, four slots)")
    header = ["root_gate", "unit_gates", "dist_median_um", "dist_max_um", "trunk_cells", "balancing", "trunk_wire_mm",
              "trunk_internal_mw", "trunk_switching_mw", "gate_output_switching_mw", "leaf_cells", "leaf_mw",
              "registers_on_root"]
    print("\t".join(header))
    totals = collections.Counter()
    masters = collections.Counter()
    for root in roots:
        below = tree.below(root)
        units = [name for name in below if tree.is_gate(name)]
        trunk = [name for name in below if not tree.is_gate(name) and tree.holds_gate(name, memo)]
        leaf = [name for name in below if not tree.is_gate(name) and not tree.holds_gate(name, memo)]
        distances = [distance(tree.cells[root], tree.cells[unit]) for unit in units]
        delay_cells = [name for name in trunk if balancing(tree.cells[name])]
        wire = tree.cells[root]["wire"] + sum(tree.cells[name]["wire"] for name in trunk)
        internal = sum(power[name][0] for name in trunk) * 1e3
        switching = sum(power[name][1] for name in trunk) * 1e3
        gate_switching = power[root][1] * 1e3
        leaf_power = sum(sum(power[name]) for name in leaf) * 1e3
        registers = sum(len(tree.sinks[name]) for name in [root] + leaf)
        for name in trunk:
            masters[tree.cells[name]["master"]] += 1
        print("\t".join(str(value) for value in [
            root.removeprefix("u_clk_ctrl."), len(units), f"{statistics.median(distances):.0f}", f"{max(distances):.0f}",
            len(trunk), len(delay_cells), f"{wire / 1000:.2f}", f"{internal:.3f}", f"{switching:.3f}",
            f"{gate_switching:.3f}", len(leaf), f"{leaf_power:.3f}", registers]))
        totals.update({"units": len(units), "trunk": len(trunk), "balancing": len(delay_cells), "wire": wire,
                       "internal": internal, "switching": switching, "gate": gate_switching, "leaf": len(leaf),
                       "leaf_power": leaf_power, "registers": registers})
    print("\t".join(str(value) for value in [
        "total", totals["units"], "", "", totals["trunk"], totals["balancing"], f"{totals['wire'] / 1000:.2f}",
        f"{totals['internal']:.3f}", f"{totals['switching']:.3f}", f"{totals['gate']:.3f}", totals["leaf"],
        f"{totals['leaf_power']:.3f}", totals["registers"]]))
    print()
    # The trunk's last cells drive the unit gates; below the gates the clock runs only when they open.
    print(f"LAST TRUNK LEVEL AND BELOW THE UNIT GATES ({args.label})")
    print("\t".join(["root_gate", "last_cells", "gates_per_last_cell", "last_wire_mm", "last_mw", "unit_gates_mw",
                     "cells_below", "wire_below_mm", "below_mw", "below_mw_per_mm"]))
    for root in roots:
        below = tree.below(root)
        units = [name for name in below if tree.is_gate(name)]
        last = [name for name in below if not tree.is_gate(name) and
                any(tree.is_gate(child) for child in tree.children[name])]
        under = [name for unit in units for name in tree.below(unit)]
        wire_below = sum(tree.cells[name]["wire"] for name in units + under)
        below_power = sum(sum(power[name]) for name in under) * 1e3
        print("\t".join(str(value) for value in [
            root.removeprefix("u_clk_ctrl."), len(last),
            f"{statistics.mean([sum(tree.is_gate(child) for child in tree.children[name]) for name in last]):.1f}"
            if last else "-",
            f"{sum(tree.cells[name]['wire'] for name in last) / 1000:.2f}",
            f"{sum(sum(power[name]) for name in last) * 1e3:.3f}", f"{sum(sum(power[name]) for name in units) * 1e3:.3f}",
            len(under), f"{wire_below / 1000:.2f}", f"{below_power:.3f}",
            f"{below_power / max(wire_below / 1000, 1e-9):.4f}"]))
    print()
    print(f"TRUNK CELLS BY MASTER ({args.label})")
    for master, count in sorted(masters.items()):
        print(f"{master}\t{count}")
    print()

    # The tree above the root gates runs at every cycle, idle included.
    above = [name for name, row in tree.cells.items() if row["gates"] == "0"]
    print(f"UNGATED TREE ({args.label}): {len(above)} cells, "
          f"{sum(row['wire'] for name, row in tree.cells.items() if row['gates'] == '0') / 1000:.2f} mm, "
          f"internal {sum(power[name][0] for name in above) * 1e3:.3f} mW, "
          f"switching {sum(power[name][1] for name in above) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
