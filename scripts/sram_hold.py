#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import statistics
import sys

FIELDS = {"fact": 3, "input": 15, "end_of_dump": 1}
NUMBERS = [("launch", "launch clock arrival"), ("launch_late", "late launch clock arrival"),
           ("clock", "macro clock arrival"), ("clock_slew", "clock slew"), ("pin_slew", "input slew"),
           ("library_hold", "library hold time"), ("uncertainty", "hold uncertainty"),
           ("credit", "reconvergence credit"), ("arrival", "data arrival"), ("slack", "slack")]
CORNERS = ("slow", "fast")
POWER_RUNS = ("workload", "one_slot", "idle")

# INPUT GROUPS
# Macros by instance name, inputs by pin name. A timed input outside these groups fails the summary.
MACRO_KINDS = [("u_bbuf", "burst buffers"), ("u_smem", "survivor memories")]
PIN_CLASSES = [(r"A_DIN\[\d+\]$", "A_DIN"), (r"A_ADDR\[\d+\]$", "A_ADDR"), (r"A_(WEN|REN|MEN)$", "enables")]
GROUPS = [("burst buffers A_DIN", "burst buffers", "A_DIN"),
          ("survivor memories A_DIN", "survivor memories", "A_DIN"),
          ("A_ADDR", None, "A_ADDR"),
          ("A_WEN, A_REN, A_MEN", None, "enables")]


class Unmade(Exception):
    pass


def read_dump(path, corner):
    if not os.path.isfile(path):
        raise Unmade(f"input: {path} is missing")
    facts = {}
    inputs = {}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if complete or FIELDS.get(words[0]) != len(words):
                raise Unmade(f"input: {path}:{number}: unreadable line: {line.strip()}")
            if words[0] == "fact":
                facts[words[1]] = words[2]
            elif words[0] == "end_of_dump":
                complete = True
            else:
                row = read_input(path, number, words[1:])
                inputs[(row["macro"], row["pin"])] = row
    if not complete:
        raise Unmade(f"input: {path} ends before the end of the dump")
    if facts.get("corner") != corner:
        raise Unmade(f"input: {path} is the dump of the {facts.get('corner')} corner, not the {corner} corner")
    if not inputs:
        raise Unmade(f"input: {path} holds no SRAM input")
    return facts, inputs


def read_input(path, number, words):
    macro, pin, start = words[:3]
    row = {"macro": macro, "pin": pin, "start": start}
    for (key, what), text in zip(NUMBERS, words[3:13]):
        try:
            row[key] = float(text)
        except ValueError:
            raise Unmade(f"input: {path}:{number}: {macro}/{pin} has no {what} ({text!r})")
    row["cells"] = []
    if words[13] != "-":
        for entry in words[13].split(","):
            parts = entry.split(":")
            if len(parts) != 3 or not re.fullmatch(r"-?\d+\.\d+", parts[2]):
                raise Unmade(f"input: {path}:{number}: {macro}/{pin} has an unreadable hold cell {entry!r}")
            row["cells"].append((parts[0], parts[1], float(parts[2])))
    row["kind"] = next((label for prefix, label in MACRO_KINDS if macro.startswith(prefix)), None)
    row["class"] = next((label for pattern, label in PIN_CLASSES if re.match(pattern, pin)), None)
    if row["kind"] is None or row["class"] is None:
        raise Unmade(f"input: {path}:{number}: {macro}/{pin} belongs to no input group")
    row["cell_delay"] = sum(delay for *_, delay in row["cells"])
    row["without"] = row["slack"] - row["cell_delay"]
    row["path"] = row["arrival"] - row["launch"] - row["cell_delay"]
    return row


def span(values, digits=2):
    return f"{min(values):.{digits}f}-{max(values):.{digits}f}"


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(f"{str(text):<{width}}" for text, width in zip(header, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(line, widths)) for line in rows]
    return lines


def advances(rows):
    """The advance in the check for each macro: its inputs' mean launch arrival less its clock arrival."""
    by_macro = collections.defaultdict(list)
    for row in rows:
        by_macro[row["macro"]].append(row)
    return [statistics.mean(row["launch"] - row["clock"] for row in group) for group in by_macro.values()]


def derating(rows):
    by_macro = collections.defaultdict(list)
    for row in rows:
        by_macro[row["macro"]].append(row["launch_late"] - row["launch"])
    return [statistics.mean(values) for values in by_macro.values()]


# HOLD BUDGET
def budget(dumps, margin):
    lines = table(["corner", "inputs", "count", "Liberty hold ns", "clock slew ns", "advance in the check ns",
                   "launch path min ns", "worst without cells ns", "below 0", f"below {margin:g} ns", "cells",
                   "inputs with cells", "worst slack ns"],
                  [[corner, label, len(rows), span([row["library_hold"] for row in rows]),
                    span([row["clock_slew"] for row in rows]), span(advances(rows)),
                    f"{min(row['path'] for row in rows):.3f}", f"{min(row['without'] for row in rows):+.3f}",
                    sum(row["without"] < 0 for row in rows), sum(row["without"] < margin for row in rows),
                    sum(len(row["cells"]) for row in rows), sum(bool(row["cells"]) for row in rows),
                    f"{min(row['slack'] for row in rows):+.3f}"]
                   for corner in CORNERS for label, kind, pin_class in GROUPS
                   for rows in [[row for row in dumps[corner][1].values()
                                 if row["class"] == pin_class and kind in (None, row["kind"])]]])
    lines.append("")
    for corner in CORNERS:
        facts, inputs = dumps[corner]
        rows = list(inputs.values())
        lines.append(f"{corner}: {len(rows)} timed inputs, {facts['untimed_inputs']} without a check, "
                     f"worst slack {min(row['slack'] for row in rows):+.3f} ns, reconvergence credit "
                     f"{span([-row['credit'] for row in rows])} ns, input slew {span([row['pin_slew'] for row in rows])} "
                     f"ns, late less early launch arrival {span(derating(rows))} ns by macro, "
                     f"hold uncertainty {span([row['uncertainty'] for row in rows], 3)} ns")
    return lines


# HOLD CELLS
def hold_cells(dumps, margin):
    slow, fast = (dumps[corner][1] for corner in CORNERS)
    if set(slow) != set(fast):
        pin = sorted(set(slow) ^ set(fast))[0]
        raise Unmade(f"corners: {pin[0]}/{pin[1]} is timed at one corner only")
    for key in fast:
        if [cell[:2] for cell in slow[key]["cells"]] != [cell[:2] for cell in fast[key]["cells"]]:
            raise Unmade(f"corners: {key[0]}/{key[1]} has other hold cells on its worst path at each corner")
    rows = list(fast.values())
    cells = {name: master for row in rows for name, master, _ in row["cells"]}
    short = [row for row in rows if row["without"] < 0]
    short_cells = {name for row in short for name, *_ in row["cells"]}
    below = [row for row in rows if row["without"] < margin]
    ratios = [slow[key]["cell_delay"] / row["cell_delay"] for key, row in fast.items() if row["cells"]]

    lines = [f"{len(cells)} hold cells on {sum(bool(row['cells']) for row in rows)} of {len(rows)} inputs.",
             f"Fast corner: {len(short_cells)} cells on the {len(short)} inputs below 0 without cells, "
             f"{len(cells) - len(short_cells)} on the others. {sum(bool(row['cells']) for row in below)} of the "
             f"{len(below)} inputs below {margin:g} ns carry cells.",
             f"The cells on an input give {span(ratios)} times their fast delay at the slow corner.", ""]
    lines += table(["macros", "cells", "inputs with cells"],
                   [[label, len({name for row in rows if row["kind"] == label for name, *_ in row["cells"]}),
                     sum(bool(row["cells"]) for row in rows if row["kind"] == label)] for _, label in MACRO_KINDS])
    lines.append("")

    def makeup(row):
        delays = sum(master.startswith("sg13g2_dlygate") for _, master, _ in row["cells"])
        return "buffers" if delays == 0 else "one delay cell" if delays == 1 else "two or more delay cells"

    series = collections.Counter((len(row["cells"]), makeup(row) if row["cells"] else "-") for row in rows)
    lines += table(["in series", "made of", "inputs"],
                   [[count, kind, inputs] for (count, kind), inputs in sorted(series.items())])
    return lines, cells


# COST
def def_masters(path, names):
    if not os.path.isfile(path):
        raise Unmade(f"input: {path} is missing")
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and match.group(1).replace("\\", "") in names:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters


def liberty_areas(path, masters):
    if not os.path.isfile(path):
        raise Unmade(f"input: {path} is missing")
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell in masters and cell not in areas:
                areas[cell] = float(match.group(1))
    missing = sorted(set(masters) - set(areas))
    if missing:
        raise Unmade(f"cost: {path} gives no area for {missing[0]}")
    return areas


def instance_power(directory, run):
    path = os.path.join(directory, f"{run}.instances.json")
    if not os.path.isfile(path):
        raise Unmade(f"power: {path} is missing")
    # The report keeps the layout's escaped brackets, which JSON does not allow.
    with open(path) as handle:
        text = handle.read().replace("\\[", "[").replace("\\]", "]")
    try:
        return {entry["name"].replace("\\", ""): float(entry["total"]) for entry in json.loads(text)}
    except (ValueError, KeyError, TypeError) as error:
        raise Unmade(f"power: {path}: {error}")


def cost(cells, dumps, args):
    masters = def_masters(args.def_file, set(cells))
    missing = sorted(set(cells) - set(masters))
    if missing:
        raise Unmade(f"cost: {len(missing)} hold cells are not in {args.def_file}, such as {missing[0]}")
    for name, master in cells.items():
        if masters[name] != master:
            raise Unmade(f"cost: {name} is a {masters[name]} in the DEF and a {master} in the timing session")
    areas = liberty_areas(args.liberty, set(masters.values()))
    macros = {row["macro"] for row in dumps["fast"][1].values()}

    power = {}
    shares = []
    for run in POWER_RUNS:
        figures = instance_power(args.power, run)
        absent = sorted(set(cells) - set(figures))
        if absent:
            raise Unmade(f"power: {len(absent)} hold cells have no figure in the {run} run, such as {absent[0]}")
        missing = sorted(macros - set(figures))
        if missing:
            raise Unmade(f"power: the {run} run has no figure for the macro {missing[0]}")
        power[run] = figures
        held = sum(figures[name] for name in cells) * 1e3
        standard = sum(value for name, value in figures.items() if name not in macros) * 1e3
        shares.append(f"{run}: hold cells {held:.4f} mW of {standard:.3f} mW in standard cells ({100 * held / standard:.3f}%)")

    kinds = collections.Counter(masters.values())
    rows = [[kind, count, f"{count * areas[kind]:.1f}",
             f"{sum(power['workload'][name] for name in cells if masters[name] == kind) * 1e3:.4f}"]
            for kind, count in sorted(kinds.items())]
    rows.append(["total", len(cells), f"{sum(areas[master] for master in masters.values()):.1f}",
                 f"{sum(power['workload'][name] for name in cells) * 1e3:.4f}"])
    lines = [f"Area from {args.liberty}, power from {args.power} (workload run).", ""]
    lines += table(["cell", "count", "area um2", "power mW"], rows)
    return lines + [""] + shares


def main():
    parser = argparse.ArgumentParser(
        description="Summarizes the SRAM input hold sessions of both corners and prices the hold cells.")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--power", required=True, help="the power check's measure folder")
    parser.add_argument("--margin-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        dumps = {corner: read_dump(path, corner) for corner, path in zip(CORNERS, (args.slow, args.fast))}
        for name in ("def", "netlist", "sdc", "period_ns"):
            if dumps["slow"][0].get(name) != dumps["fast"][0].get(name):
                raise Unmade(f"corners: the sessions read other {name} values")
        facts = dumps["fast"][0]
        lines = ["SRAM input hold on the final layout", "",
                 f"Period {float(facts['period_ns']):.3f} ns, func mode, DEF {facts['def']}, netlist "
                 f"{facts['netlist']}, parasitics {dumps['slow'][0]['spef']} and {facts['spef']}, constraints "
                 f"{facts['sdc']}. The slack without cells is the slack less the hold cells' own delay.", ""]
        lines += budget(dumps, args.margin_ns) + [""]
        cell_lines, cells = hold_cells(dumps, args.margin_ns)
        lines += cell_lines + [""] + cost(cells, dumps, args)
    except Unmade as problem:
        print(f"FAIL {problem}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
