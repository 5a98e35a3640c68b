#!/usr/bin/env python3

import argparse
import re
import sys
from collections import OrderedDict

SIDES = ["west", "east", "north", "south"]


# READERS
def read_tsv(path):
    return [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]


def read_lef_pins(path):
    text = open(path).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
        use = re.search(r"USE (\S+) ;", body).group(1)
        layer = None
        shapes = []
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        pins.append((pin.group(1), direction, use, shapes))
    return width, height, pins


def side_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 1e-3:
        return "west", (y0 + y1) / 2
    if x1 >= width - 1e-3:
        return "east", (y0 + y1) / 2
    if y1 >= height - 1e-3:
        return "north", (x0 + x1) / 2
    if y0 <= 1e-3:
        return "south", (x0 + x1) / 2
    return None, None


def compress(names):
    """smp_i[0] .. smp_i[7] as smp_i[7:0]; single names stay."""
    buses = OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        key, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(index)
    words = []
    for key, indices in buses.items():
        if indices == [None]:
            words.append(f"``{key}``")
        else:
            words.append(f"``{key}[{max(indices)}:{min(indices)}]``")
    return ", ".join(words)


# TABLES
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def pin_table(lef):
    width, height, pins = read_lef_pins(lef)
    groups = OrderedDict()
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND") or not shapes:
            continue
        side, along = side_of(shapes[0], width, height)
        key = (side or "inside", shapes[0][0], direction.lower())
        groups.setdefault(key, []).append((name, along))
    rows = []
    for key in sorted(groups, key=lambda key: (SIDES.index(key[0]) if key[0] in SIDES else 9, key[2], key[1])):
        side, layer, direction = key
        entries = groups[key]
        names = [name for name, along in sorted(entries, key=lambda entry: entry[0])]
        positions = [along for name, along in entries]
        rows.append([side, layer, direction, str(len(entries)),
                     span(min(positions), max(positions)), compress(sorted(names, key=natural))])
    supplies = []
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            xs = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
            layers = sorted({shape[0] for shape in shapes})
            pitch = xs[1] - xs[0] if len(xs) > 1 else 0.0
            shape = shapes[0]
            supplies.append([f"``{name}``", use.lower(), ", ".join(layers), str(len(shapes)),
                             f"{shape[3] - shape[1]:.2f} um wide at x = {xs[0]:.2f} to {xs[-1]:.2f} um, "
                             f"pitch {pitch:.2f} um, y = {shape[2]:.2f} to {shape[4]:.2f} um"])
    signal = list_table(["side", "layer", "direction", "pins", "centres along the edge (um)", "ports"], rows,
                        [8, 8, 8, 6, 16, 54])
    supply = list_table(["pin", "use", "layer", "straps", "shapes"], supplies, [8, 8, 10, 8, 66])
    return signal, supply


def span(low, high):
    return f"{low:.2f}" if abs(high - low) < 5e-3 else f"{low:.2f} to {high:.2f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def chain_table(report):
    rows = []
    latches = []
    total = None
    for line in open(report):
        line = line.strip()
        if match := re.match(r"(\d+) chains over (\d+) flops, (\d+) lockup", line):
            total = match.groups()
        elif match := re.match(r"chain (\d+): (\d+) flops, lockups (\d+), domains ([\w ]+), first (\S+), last (\S+)", line):
            number, flops, lockups, domains, first, last = match.groups()
            rows.append([number, f"``scan_in[{number}]``", flops, lockups, domains.replace(" ", ", "),
                         f"``{first}``", f"``{last}``", f"``scan_out[{number}]``"])
        elif match := re.match(r"lockup (\S+): chain (\d+), after (\S+), from (\w+) to (\w+)", line):
            latches.append(match.groups())
    if total is None or not rows:
        sys.exit(f"{report} holds no chain summary")
    table = list_table(["chain", "input", "flops", "lockup latches", "domains", "first flop", "last flop", "output"],
                       rows, [5, 9, 6, 6, 8, 28, 28, 10])
    text = f"{total[0]} chains hold {int(total[1]):,} scan flops and {total[2]} lockup latch"
    text += "es." if total[2] != "1" else "."
    for name, chain, after, source, target in latches:
        text += (f" The lockup latch ``{name}`` sits in chain {chain} after ``{after}``, where the chain passes "
                 f"from {source} to {target}.")
    return table + "\n\n" + text


def clock_table(paths):
    rows = []
    for path in paths:
        for words in read_tsv(path)[1:]:
            clock, corner, sinks, earliest, mean, latest, spread, lead_least, lead_most = words
            times = [f"{float(value):.3f}" for value in (earliest, mean, latest, spread)]
            srams = f"{float(lead_least):.3f} to {float(lead_most):.3f}" if lead_least != "-" else "none"
            rows.append([f"``{clock}``", corner, f"{int(sinks):,}", *times, srams])
    order = {"slow": 0, "typ": 1, "fast": 2}
    rows.sort(key=lambda row: (row[0], order.get(row[1], 9)))
    return list_table(["clock", "corner", "register sinks", "earliest (ns)", "mean (ns)", "latest (ns)",
                       "skew (ns)", "SRAM lead on the mean (ns)"], rows)


def read_arcs(path):
    arcs = OrderedDict()
    for words in read_tsv(path):
        for kind_at, value_at in ((2, 3), (5, 6)):
            arcs[(words[0], words[kind_at])] = (words[1], float(words[value_at]))
    return arcs


def model_rows(flat_path, model_path):
    flat = read_arcs(flat_path)
    model = read_arcs(model_path)
    rows = []
    for key, (clock, flat_value) in flat.items():
        if key not in model:
            sys.exit(f"{model_path} lacks {key}")
        model_value = model[key][1]
        rows.append([key[0], clock, key[1], f"{model_value:.3f}", f"{flat_value:.3f}",
                     f"{model_value - flat_value:+.3f}"])
    return rows


def model_table(path):
    rows = [words for words in read_tsv(path)[1:]]
    names = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, max",
             "clock_to_output_min": "clock to output, min", "insertion_min": "insertion, earliest",
             "insertion_max": "insertion, latest"}
    return list_table(["path", "clock", "arc", "model (ns)", "flat (ns)", "model - flat (ns)"],
                      [[f"``{row[0]}``", f"``{row[1]}``", names[row[2]], *row[3:]] for row in rows])


# A model arc is optimistic where the chip would read the block as easier than flat timing does:
# less setup or hold to meet at an input, an earlier latest output, a later earliest output.
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "clock_to_output_max": -1, "clock_to_output_min": 1}


def model_class_table(paths):
    rows = []
    for path in paths:
        match = re.search(r"model_(\d+)_([a-z]+)\.tsv$", path)
        if not match:
            sys.exit(f"{path} names no grade and corner")
        grade, corner = match.groups()
        worst = OrderedDict()
        for words in read_tsv(path)[1:]:
            kind = words[2]
            if kind not in OPTIMISTIC_SIGN:
                continue
            clock = words[1]
            difference = float(words[5])
            optimism = OPTIMISTIC_SIGN[kind] * difference
            key = (clock, kind)
            low, high = worst.get(key, (optimism, optimism))
            worst[key] = (min(low, optimism), max(high, optimism))
        if not worst:
            sys.exit(f"{path} holds no arcs")
        for (clock, kind), (low, high) in worst.items():
            verdict = "pessimistic" if high <= 0 else ("within 0.005 ns" if high <= 0.005 else "optimistic")
            rows.append([grade, corner, f"``{clock}``", kind.replace("_", " "), f"{high:+.3f}", f"{low:+.3f}", verdict])
    return list_table(["grade", "corner", "clock", "arc class", "most optimistic (ns)", "most pessimistic (ns)",
                       "reading"], rows)


def sdc_table(paths):
    rows = []
    for path in paths:
        line = open(path).read().splitlines()[0]
        match = re.match(r"(PASS|FAIL) ([a-z]+)_(\d+)_([a-z]+): worst setup (\S+) / (\S+) ns, hold (\S+) / (\S+) ns .*?"
                         r"lower by at most (\S+) ns setup, (\S+) ns hold; other timer standalone setup (\S+), hold (\S+) ns", line)
        if not match:
            sys.exit(f"{path}: unreadable result: {line}")
        verdict, mode, grade, corner, setup_p, setup_s, hold_p, hold_s, lower_setup, lower_hold, setup_o, hold_o = \
            match.groups()
        rows.append([mode, f"{grade} MHz", corner, setup_p, setup_s, setup_o, hold_p, hold_s, hold_o, lower_setup,
                     lower_hold, verdict.lower()])
    return list_table(["mode", "grade", "corner", "setup, project", "setup, standalone", "setup, router",
                       "hold, project", "hold, standalone", "hold, router", "worst port loss, setup",
                       "worst port loss, hold", "check"], rows)


def reference_table(paths):
    rows = []
    for path in paths:
        match = re.search(r"_(func|shift)_(\d+)_(slow|typ|fast)\.sdc$", path)
        if not match:
            sys.exit(f"{path}: no mode, grade and corner in the name")
        mode, grade, corner = match.groups()
        for line in open(path):
            found = re.match(r"#   (\w+): (\S+) ns early, (\S+) ns late, at (\S+)", line)
            if found:
                clock, early, late, pin = found.groups()
                rows.append([mode, f"{grade} MHz", corner, f"``{clock}``", early, late, f"``{pin}``"])
    if not rows:
        sys.exit("no budget references in the SDC files")
    order = {"slow": 0, "typ": 1, "fast": 2}
    rows.sort(key=lambda row: (row[0], row[1], order[row[2]], row[3]))
    return list_table(["mode", "grade", "corner", "clock", "early (ns)", "late (ns)", "reference register pin"], rows)


# UPDATE
def update(document, tables):
    text = open(document).read()
    for name, table in tables.items():
        pattern = re.compile(rf"(\.\. generated {name} begin\n)(.*?)(\n\.\. generated {name} end\n)", re.S)
        if not pattern.search(text):
            sys.exit(f"{document} has no markers for the {name} table")
        text = pattern.sub(lambda match: match.group(1) + "\n" + table + "\n" + match.group(3), text)
    open(document, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes from the hand-off files.")
    commands = parser.add_subparsers(dest="command", required=True)
    model = commands.add_parser("model", help="join the flat and model arcs")
    model.add_argument("--flat", required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--limit-ns", type=float,
                       help="fail where a setup, hold or clock to output arc of the model is more optimistic than "
                            "flat timing by more than this, as the table rounds it")
    refresh = commands.add_parser("update", help="rewrite the generated tables of a document")
    refresh.add_argument("document")
    refresh.add_argument("--lef", required=True)
    refresh.add_argument("--settings", nargs="+")
    refresh.add_argument("--chains", required=True)
    refresh.add_argument("--clocks", nargs="+", required=True)
    refresh.add_argument("--model", required=True)
    refresh.add_argument("--model-corners", nargs="+", required=True, help="model comparisons of every corner")
    refresh.add_argument("--sdc", nargs="+", required=True, help="logs of the SDC checks")
    refresh.add_argument("--references", nargs="+", required=True, help="the hand-off SDC files")
    args = parser.parse_args()

    if args.command == "model":
        print("path\tclock\tarc\tmodel\tflat\tdifference")
        rows = model_rows(args.flat, args.model)
        for row in rows:
            print("\t".join(row))
        if args.limit_ns is None:
            return 0
        judged = [row for row in rows if row[2] in OPTIMISTIC_SIGN]
        if not judged:
            print(f"FAIL model: {args.model} holds no setup, hold or clock to output arc", file=sys.stderr)
            return 1
        missed = [row for row in judged if OPTIMISTIC_SIGN[row[2]] * float(row[5]) > args.limit_ns + 1e-9]
        for row in missed:
            print(f"FAIL model: {row[0]} {row[1]} {row[2]} model {row[3]} ns, flat {row[4]} ns: "
                  f"{OPTIMISTIC_SIGN[row[2]] * float(row[5]):.3f} ns optimistic, limit {args.limit_ns:.3f} ns",
                  file=sys.stderr)
        return 1 if missed else 0
    signal, supply = pin_table(args.lef)
    update(args.document, {"pins": signal, "supplies": supply, "chains": chain_table(args.chains),
                           "clocks": clock_table(args.clocks), "model": model_table(args.model),
                           "model classes": model_class_table(args.model_corners),
                           "sdc": sdc_table(args.sdc), "references": reference_table(args.references)})
    return 0


if __name__ == "__main__":
    sys.exit(main())
