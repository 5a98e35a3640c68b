#!/usr/bin/env python3
# Usage: scripts/spef_compare.py FLOW.spef SIGNOFF.spef --def FINAL.def [--net NAME ...] [--out DIR]
# Capacitance is read in each file's own C_UNIT, so a scaled copy compares as the timer reads it.

import argparse
import heapq
import math
import os
import re
import sys

import numpy

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "F": 1.0, "OHM": 1.0, "KOHM": 1e3}
LENGTH_BINS = [0, 20, 50, 100, 200, 500, 1000, math.inf]
COUPLING_THRESHOLD_FF = 0.1
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")

    units = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]

            # HEADER
            if net is None and key != "*D_NET":
                if key in ("*C_UNIT", "*R_UNIT"):
                    if len(words) != 3 or words[2].upper() not in UNITS:
                        raise InputError(f"{path}:{number}: unit not understood: {line.strip()}")
                    units[key] = float(words[1]) * UNITS[words[2].upper()]
                elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = key
                elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                    names[key] = plain(words[1])
                elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and not key.startswith("*"):
                    pass
                elif key not in HEADER:
                    raise InputError(f"{path}:{number}: unparsed header line: {line.strip()}")
                continue

            # NETS
            if key == "*D_NET":
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed net header: {line.strip()}")
                name = names.get(words[1], plain(words[1]))
                net = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "small": 0, "zero": 0,
                       "couplings": 0, "res": [], "conn": [], "driver": None}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                node = words[1]
                net["conn"].append(node)
                driving = words[2] == ("O" if key == "*I" else "I")
                if driving and net["driver"] is None:
                    net["driver"] = node
            elif section == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3])
                net["coupling"] += value
                net["couplings"] += 1
                if value == 0.0:
                    net["zero"] += 1
                elif value * units.get("*C_UNIT", 1e-12) < COUPLING_THRESHOLD_FF * 1e-15:
                    net["small"] += 1
            elif section == "*RES" and len(words) == 4:
                net["res"].append((words[1], words[2], float(words[3])))
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")

    if "*C_UNIT" not in units or "*R_UNIT" not in units:
        raise InputError(f"{path} gives no C_UNIT or R_UNIT")
    if not nets:
        raise InputError(f"{path} holds no *D_NET")

    # FEMTOFARADS AND OHMS
    farad = units["*C_UNIT"] / 1e-15
    ohm = units["*R_UNIT"]
    for net in nets.values():
        for key in ("total", "ground", "coupling"):
            net[key] *= farad
        net["rsum"] = sum(value for *_, value in net["res"]) * ohm
        net["rpath"] = worst_path(net) * ohm
        net["resistors"] = len(net["res"])
        del net["res"]
    return {"units": units, "nets": nets, "farad": farad}


# Largest resistance from the driver to any pin of the net, along the least resistive way.
def worst_path(net):
    if not net["res"] or net["driver"] is None:
        return 0.0
    graph = {}
    for left, right, value in net["res"]:
        graph.setdefault(left, []).append((right, value))
        graph.setdefault(right, []).append((left, value))
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        reach, node = heapq.heappop(queue)
        if reach > distance.get(node, math.inf):
            continue
        for other, value in graph.get(node, []):
            if reach + value < distance.get(other, math.inf):
                distance[other] = reach + value
                heapq.heappush(queue, (reach + value, other))
    return max((distance.get(pin, 0.0) for pin in net["conn"]), default=0.0)


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    per_micron = None
    routes = {}
    inside = False
    name = None
    layer = None
    point = None
    with open(path) as lines:
        for line in lines:
            if per_micron is None and line.startswith("UNITS DISTANCE MICRONS"):
                per_micron = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    routes[name] = {"length": {}, "vias": {}, "clock": False}
                if name is not None and "+ USE CLOCK" in stripped:
                    routes[name]["clock"] = True
                if stripped.startswith("- "):
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
                if match is None or name is None:
                    continue
                layer = match.group(1)
                point = None
                tokens = match.group(2).replace(";", " ").split()
                index = 0
                while index < len(tokens):
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        x = point[0] if x == "*" else float(x)
                        y = point[1] if y == "*" else float(y)
                        if point is not None:
                            length = (abs(x - point[0]) + abs(y - point[1])) / per_micron
                            routes[name]["length"][layer] = routes[name]["length"].get(layer, 0.0) + length
                        point = (x, y)
                        index += 4
                    elif tokens[index] == "RECT":
                        routes[name]["vias"]["patch"] = routes[name]["vias"].get("patch", 0) + 1
                        index += 6
                    elif tokens[index].startswith(("Via", "TopVia", "via")):
                        cut = re.sub(r"_.*", "", tokens[index])
                        routes[name]["vias"][cut] = routes[name]["vias"].get(cut, 0) + 1
                        index += 1
                    else:
                        index += 1
    if per_micron is None or not routes:
        raise InputError(f"{path} holds no units or no routed nets")
    return routes


def spread(values):
    values = numpy.asarray(values)
    return [numpy.min(values), *numpy.percentile(values, [1, 25, 50, 75, 99]), numpy.max(values)]


def row(label, values, digits=3):
    return f"{label:<34} " + " ".join(f"{value:>9.{digits}f}" for value in spread(values)) + f" {len(values):>7}"


def fit(rows, columns, target):
    matrix = numpy.array([[entry.get(column, 0.0) for column in columns] + [1.0] for entry in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(target), rcond=None)
    return dict(zip(columns + ["each net"], solution))


def main():
    parser = argparse.ArgumentParser(description="Compares two extractions of one layout net by net.")
    parser.add_argument("flow", help="the flow's SPEF")
    parser.add_argument("signoff", help="the sign-off's SPEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF both were extracted from")
    parser.add_argument("--net", action="append", default=[], help="a net to list in full")
    parser.add_argument("--out", help="folder for the per-net table (nets.tsv)")
    args = parser.parse_args()

    try:
        flow = read_spef(args.flow)
        signoff = read_spef(args.signoff)
        routes = read_def(args.def_file)
    except (InputError, ValueError, OSError) as error:
        print(f"FAIL input: {error}")
        return 1

    common = sorted(set(flow["nets"]) & set(signoff["nets"]))
    only = len(set(flow["nets"]) ^ set(signoff["nets"]))
    if len(common) < 0.99 * max(len(flow["nets"]), len(signoff["nets"])):
        print(f"FAIL nets: only {len(common)} nets in both files, {only} in one alone")
        return 1
    missing = [name for name in args.net if name not in common]
    if missing:
        print(f"FAIL nets: {missing[0]} is not in both files")
        return 1

    print(f"flow    {args.flow}: C_UNIT {flow['farad']:g} fF, {len(flow['nets'])} nets")
    print(f"signoff {args.signoff}: C_UNIT {signoff['farad']:g} fF, {len(signoff['nets'])} nets")
    print(f"{len(common)} nets in both, {only} in one alone")

    # WHOLE DESIGN
    header = f"{'':<34} {'min':>9} {'p1':>9} {'p25':>9} {'median':>9} {'p75':>9} {'p99':>9} {'max':>9} {'nets':>7}"
    sized = [name for name in common if signoff["nets"][name]["total"] > 0 and flow["nets"][name]["total"] > 0]
    resisted = [name for name in sized if signoff["nets"][name]["rsum"] > 0 and flow["nets"][name]["rsum"] > 0]
    print()
    print(header)
    for label, source in (("flow", flow), ("signoff", signoff)):
        print(row(f"{label} total C fF", [source["nets"][name]["total"] for name in sized]))
        print(row(f"{label} coupling share", [source["nets"][name]["coupling"] / source["nets"][name]["total"] for name in sized]))
        print(row(f"{label} R sum ohm", [source["nets"][name]["rsum"] for name in resisted], 1))
        print(row(f"{label} R driver to pin ohm", [source["nets"][name]["rpath"] for name in resisted], 1))
    print(row("C flow / signoff", [flow["nets"][name]["total"] / signoff["nets"][name]["total"] for name in sized]))
    print(row("ground C flow / signoff", [flow["nets"][name]["ground"] / signoff["nets"][name]["ground"]
                                          for name in sized if signoff["nets"][name]["ground"] > 0]))
    print(row("R sum flow / signoff", [flow["nets"][name]["rsum"] / signoff["nets"][name]["rsum"] for name in resisted]))
    print(row("R to pin flow / signoff", [flow["nets"][name]["rpath"] / signoff["nets"][name]["rpath"]
                                          for name in resisted if signoff["nets"][name]["rpath"] > 0]))
    for label, source in (("flow", flow), ("signoff", signoff)):
        nets = source["nets"].values()
        total = sum(net["total"] for net in nets)
        coupling = sum(net["coupling"] for net in nets)
        print(f"{label}: total {total / 1e3:.1f} pF, couplings {coupling / 1e3:.1f} pF in "
              f"{sum(net['couplings'] for net in nets)} entries, {sum(net['zero'] for net in nets)} of them 0, "
              f"{sum(net['small'] for net in nets)} others under {COUPLING_THRESHOLD_FF} fF, "
              f"{sum(net['resistors'] for net in nets)} resistors")

    # BY LENGTH AND LAYER
    routed = [name for name in sized if name in routes and sum(routes[name]["length"].values()) > 0]
    print()
    print("C flow / signoff by routed length (um)")
    print(header)
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        chosen = [name for name in routed if low <= sum(routes[name]["length"].values()) < high]
        if chosen:
            print(row(f"{low:g} to {high:g}", [flow["nets"][name]["total"] / signoff["nets"][name]["total"] for name in chosen]))
    print()
    print("C flow / signoff by the layer that holds most of a net's length")
    print(header)
    layers = sorted({layer for name in routed for layer in routes[name]["length"]})
    for layer in layers:
        chosen = [name for name in routed if max(routes[name]["length"], key=routes[name]["length"].get) == layer]
        if len(chosen) >= 20:
            print(row(layer, [flow["nets"][name]["total"] / signoff["nets"][name]["total"] for name in chosen]))

    print()
    print("C flow / signoff by use")
    print(header)
    for label, clock in (("signal", False), ("clock", True)):
        chosen = [name for name in routed if routes[name]["clock"] == clock]
        print(row(label, [flow["nets"][name]["total"] / signoff["nets"][name]["total"] for name in chosen]))
        print(row(f"{label} R sum", [flow["nets"][name]["rsum"] / signoff["nets"][name]["rsum"] for name in chosen
                                     if signoff["nets"][name]["rsum"] > 0]))

    # PER UNIT
    cuts = sorted({cut for name in routed for cut in routes[name]["vias"]})
    rows = [{**routes[name]["length"], **{cut: float(count) for cut, count in routes[name]["vias"].items()}} for name in routed]
    print()
    print("Least-squares fit over all routed nets: fF or ohm per um of each layer, per via and patch, and per net")
    fits = {}
    for label, source in (("flow", flow), ("signoff", signoff)):
        fits[label, "C"] = fit(rows, layers + cuts, [source["nets"][name]["total"] for name in routed])
        fits[label, "R"] = fit(rows, layers + cuts, [source["nets"][name]["rsum"] for name in routed])
    fits["difference", "C"] = fit(rows, layers + cuts, [flow["nets"][name]["total"] - signoff["nets"][name]["total"]
                                                        for name in routed])
    keys = (("flow", "C"), ("signoff", "C"), ("difference", "C"), ("flow", "R"), ("signoff", "R"))
    print(f"{'':<12} {'C flow':>9} {'C signoff':>9} {'C diff':>9} {'R flow':>9} {'R signoff':>9}")
    for column in layers + cuts + ["each net"]:
        print(f"{column:<12} " + " ".join(f"{fits[key][column]:>9.4f}" for key in keys))

    short = [name for name in routed if sum(routes[name]["length"].values()) < 50]
    if short:
        rows = [{"um": sum(routes[name]["length"].values()),
                 "via": float(sum(count for cut, count in routes[name]["vias"].items() if cut != "patch")),
                 "patch": float(routes[name]["vias"].get("patch", 0))} for name in short]
        excess = fit(rows, ["um", "via", "patch"], [flow["nets"][name]["total"] - signoff["nets"][name]["total"]
                                                     for name in short])
        print()
        print(f"C flow - signoff on {len(short)} nets under 50 um: " + ", ".join(
            f"{value:.4f} fF per {column.replace('each ', '')}" for column, value in excess.items()))

    # NAMED NETS
    for name in args.net:
        print()
        length = routes.get(name, {"length": {}, "vias": {}})
        print(f"net {name}: {sum(length['length'].values()):.1f} um "
              + ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(length["length"].items()))
              + "; vias " + ", ".join(f"{cut} {count}" for cut, count in sorted(length["vias"].items())))
        for label, source in (("flow", flow), ("signoff", signoff)):
            net = source["nets"][name]
            print(f"  {label:<8} C {net['total']:.3f} fF (ground {net['ground']:.3f}, coupling {net['coupling']:.3f} "
                  f"in {net['couplings']}), R sum {net['rsum']:.1f} ohm in {net['resistors']}, "
                  f"driver to pin {net['rpath']:.1f} ohm")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "nets.tsv"), "w") as table:
            table.write("net\tlength_um\tc_flow_ff\tc_signoff_ff\tcc_flow_ff\tcc_signoff_ff\t"
                        "rsum_flow\trsum_signoff\trpath_flow\trpath_signoff\n")
            for name in common:
                one, two = flow["nets"][name], signoff["nets"][name]
                length = sum(routes.get(name, {"length": {}})["length"].values())
                table.write(f"{name}\t{length:.2f}\t{one['total']:.4f}\t{two['total']:.4f}\t{one['coupling']:.4f}\t"
                            f"{two['coupling']:.4f}\t{one['rsum']:.2f}\t{two['rsum']:.2f}\t{one['rpath']:.2f}\t"
                            f"{two['rpath']:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
