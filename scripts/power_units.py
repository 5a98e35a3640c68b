#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_ratios import (RUNS, SPLIT_TOLERANCE_PCT, TITLES, Unmeasurable, plain, read_classes, read_instances,
                          require_file)

ROOT_GATE_SCOPE = "u_clk_ctrl."
CLOCK_PORTS = ("clk", "hclk")
ABOVE_ROOT = "clock tree above root gates"
PORTS = "ports"
FILL = "fill cells"
UNLOADED = "no load"
ENDPOINT_CLASSES = ("flops", "macro", "clock gates")
COLUMNS = ("clock tree", "clock gates", "flops", "logic", "macro")
HEADINGS = ("clock tree", "clock gates", "flops", "logic", "SRAMs")


# CONNECTIONS
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.ports = {}
        for number, line in enumerate(require_file(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                if fields[0] == "port":
                    name, direction, net = plain(fields[1]), fields[2], plain(fields[3])
                    self.ports[name] = net
                    (self.drivers if direction == "INPUT" else self.sinks)[net].append((None, name))
                elif fields[0] == "cell":
                    name = plain(fields[1])
                    pins = []
                    for field in fields[3:]:
                        pin, direction, net = field.split(" ", 2)
                        pins.append((pin, direction, plain(net)))
                        (self.drivers if direction == "OUTPUT" else self.sinks)[plain(net)].append((name, pin))
                    self.cells[name] = (fields[2], pins)
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                raise Unmeasurable(f"{path}:{number}: unreadable connection line")
        if not self.cells:
            raise Unmeasurable(f"{path}: no cells")

    def outputs(self, cell):
        return [net for pin, direction, net in self.cells[cell][1] if direction == "OUTPUT"]

    def inputs(self, cell):
        return [net for pin, direction, net in self.cells[cell][1] if direction != "OUTPUT"]

    def pin_net(self, cell, name):
        for pin, direction, net in self.cells[cell][1]:
            if pin == name:
                return net
        raise Unmeasurable(f"{cell} has no connected pin {name}")


# ROOT GATES AND THE TREE ABOVE THEM
def root_gates(netlist, classes):
    gates = sorted(cell for cell in netlist.cells
                   if cell.startswith(ROOT_GATE_SCOPE) and classes.get(cell) == "clock gates")
    if not gates:
        raise Unmeasurable(f"no clock gates under {ROOT_GATE_SCOPE.rstrip('.')}")
    return gates


def clock_path(netlist, classes, gate):
    """Clock tree cells from a root gate's clock pin back to its clock port, nearest first."""
    path = []
    net = netlist.pin_net(gate, "CLK")
    while True:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Unmeasurable(f"clock net {net} above {gate} has {len(drivers)} drivers")
        cell, pin = drivers[0]
        if cell is None:
            if pin not in CLOCK_PORTS:
                raise Unmeasurable(f"the clock of {gate} comes from port {pin}")
            return path, pin
        if classes.get(cell) != "clock tree" or len(netlist.inputs(cell)) != 1:
            raise Unmeasurable(f"the clock of {gate} passes {cell}, which is not a clock buffer")
        path.append(cell)
        net = netlist.inputs(cell)[0]


# UNITS
def attribute(netlist, classes, above):
    """Unit of every cell of the layout."""
    units = {}
    for cell in netlist.cells:
        if cell in above:
            units[cell] = ABOVE_ROOT
        elif "." in cell:
            units[cell] = cell.split(".", 1)[0]
        elif not netlist.cells[cell][1]:
            units[cell] = FILL

    # A net's endpoints are the register, SRAM and clock gate inputs that it reaches through
    # combinational cells, with a flag for output ports. Cones are walked once, from the outputs up.
    endpoints = {}

    def net_endpoints(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in endpoints and not expanded:
                continue
            onward = [output for cell, pin in netlist.sinks.get(net, ())
                      if cell is not None and classes.get(cell) not in ENDPOINT_CLASSES
                      for output in netlist.outputs(cell)]
            if not expanded:
                endpoints[net] = None
                stack.append((net, True))
                stack.extend((output, False) for output in onward if output not in endpoints)
                continue
            reached = set()
            port = False
            for cell, pin in netlist.sinks.get(net, ()):
                if cell is None:
                    port = True
                elif classes.get(cell) in ENDPOINT_CLASSES:
                    reached.add(cell)
            for output in onward:
                # A combinational loop leaves None here, and the loop adds nothing.
                if endpoints.get(output):
                    reached |= endpoints[output][0]
                    port = port or endpoints[output][1]
            endpoints[net] = (frozenset(reached), port)
        return endpoints[start]

    def majority(cells, port):
        votes = Counter(unit_of(cell) for cell in cells)
        votes.pop(None, None)
        if votes:
            best = max(votes.values())
            return min(unit for unit, count in votes.items() if count == best)
        return PORTS if port else None

    resolving = set()

    def unit_of(cell):
        if cell in units:
            return units[cell]
        if cell in resolving:
            return None
        resolving.add(cell)
        if classes.get(cell) == "clock tree":
            sinks, port = clock_sinks(cell)
        else:
            nets = netlist.outputs(cell) or netlist.inputs(cell)
            sinks, port = set(), False
            for net in nets:
                cone = net_endpoints(net)
                sinks |= cone[0]
                port = port or cone[1]
        resolving.discard(cell)
        units[cell] = majority(sinks, port) or UNLOADED
        return units[cell]

    def clock_sinks(cell):
        sinks, port = set(), False
        stack = list(netlist.outputs(cell))
        while stack:
            for sink, pin in netlist.sinks.get(stack.pop(), ()):
                if sink is None:
                    port = True
                elif classes.get(sink) == "clock tree" and sink not in above:
                    stack.extend(netlist.outputs(sink))
                else:
                    sinks.add(sink)
        return sinks, port

    for cell in netlist.cells:
        unit_of(cell)
    return units


def unit_table(run, measure_dir, classes, units):
    path = measure_dir / f"{run}.power.json"
    try:
        groups = json.loads(require_file(path).read_text())
        measured = groups["Total"]["total"] - groups["Pad"]["total"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unmeasurable(f"{path}: {error}")
    table = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    counts = Counter()
    unclassed = []
    instances = read_instances(measure_dir / f"{run}.instances.json")
    for name, power in instances:
        if name not in units:
            raise Unmeasurable(f"{name} draws power in the {run} run but is not in the layout's connections")
        if name not in classes:
            unclassed.append(name)
            continue
        table[units[name]][classes[name]] += power
        counts[units[name]] += 1
    total = sum(sum(row.values()) for row in table.values())
    if measured <= 0.0 or abs(total - measured) > SPLIT_TOLERANCE_PCT / 100.0 * measured:
        raise Unmeasurable(f"the {run} run's units add up to {total * 1e3:.3f} mW, but the run draws "
                           f"{measured * 1e3:.3f} mW ({len(unclassed)} cells without a class)")
    return {"rows": table, "counts": counts, "total": total, "measured": measured, "instances": dict(instances)}


# WIRES OF THE LAYOUT
def wire_lengths(def_path, wanted):
    """Routed length in um of each wanted net, by layer, from the DEF's NETS section."""
    lengths = {}
    scale = None
    current = None
    words = []
    in_nets = False
    with open(require_file(def_path)) as stream:
        for line in stream:
            stripped = line.strip()
            if scale is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                if scale is None:
                    raise Unmeasurable(f"{def_path}: no distance units before the nets")
                in_nets = True
            elif stripped.startswith("END NETS"):
                break
            elif in_nets:
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    current = name if name in wanted else None
                    words = []
                if current:
                    words.extend(stripped.split())
                    if stripped.endswith(";"):
                        try:
                            lengths[current] = route_length(words, scale)
                        except (ValueError, IndexError, TypeError):
                            raise Unmeasurable(f"{def_path}: unreadable routing of {current}")
                        current = None
    missing = sorted(net for net in wanted if not lengths.get(net))
    if missing:
        raise Unmeasurable(f"{def_path}: no routing for {', '.join(missing)}")
    return lengths


def route_length(words, scale):
    layers = Counter()
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            end = words.index(")", index)
            if word == "VIRTUAL":
                previous = tuple(float(value) for value in words[index + 2:index + 4])
            index = end + 1
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            values = words[index + 1:end]
            if previous is None and "*" in values[:2]:
                raise Unmeasurable(f"a route point repeats no earlier point: {' '.join(values)}")
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None:
                layers[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
            previous = (x, y)
            index = end + 1
            continue
        index += 1
    return layers


# REPORTS
def unit_tables_text(tables, row_order):
    lines = []
    for run in RUNS:
        table, counts, total, measured = (tables[run][key] for key in ("rows", "counts", "total", "measured"))
        lines.append(f"{TITLES[run]}: standard cells and SRAMs by unit and class, mW")
        lines.append(f"{'unit':<30}{'cells':>7}" + "".join(f"{heading:>13}" for heading in HEADINGS) + f"{'total':>11}")
        for unit in row_order:
            row = table.get(unit, dict.fromkeys(COLUMNS, 0.0))
            lines.append(f"{unit:<30}{counts.get(unit, 0):7d}" + "".join(f"{row[column] * 1e3:13.3f}" for column in COLUMNS)
                         + f"{sum(row.values()) * 1e3:11.3f}")
        sums = {column: sum(row[column] for row in table.values()) for column in COLUMNS}
        lines.append(f"{'total':<30}{sum(counts.values()):7d}" + "".join(f"{sums[column] * 1e3:13.3f}" for column in COLUMNS)
                     + f"{total * 1e3:11.3f}")
        lines.append(f"measured total {measured * 1e3:.3f} mW, rows add up to {total * 1e3:.3f} mW "
                     f"({100.0 * (total - measured) / measured:+.3f}%, within {SPLIT_TOLERANCE_PCT}%)")
        lines.append("")
    return "\n".join(lines)


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(require_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            arrivals[plain(fields[0]).rsplit("/", 1)[0]] = [float(value) for value in fields[1:5]]
        except (IndexError, ValueError):
            raise Unmeasurable(f"{path}:{number}: unreadable arrival line")
    return arrivals


def clock_root_text(netlist, classes, units, gates, paths, arrivals, lengths, tables):
    above = sorted({cell for cell_path, port in paths.values() for cell in cell_path})
    masters = Counter(netlist.cells[cell][0] for cell in above)
    lines = [f"Clock tree above the root gates: {len(gates)} root gates ({ROOT_GATE_SCOPE}*) and "
             f"{len(above)} buffers between them and the clock ports", ""]

    lines.append(f"{'cell':<24}{'count':>6}")
    for master, count in sorted(masters.items()):
        lines.append(f"{master:<24}{count:6d}")
    lines.append("")

    lines.append(f"{'buffer':<24}{'cell':<18}{'root gates below':>17}{'other sinks':>13}")
    for cell in above:
        below = sum(1 for gate in gates if cell in paths[gate][0])
        others = 0
        for net in netlist.outputs(cell):
            others += sum(1 for sink, pin in netlist.sinks.get(net, ())
                          if sink is not None and sink not in above and sink not in gates)
        lines.append(f"{cell:<24}{netlist.cells[cell][0]:<18}{below:17d}{others:13d}")
    lines.append("")

    # A clock without a root gate has its whole tree attributed by the sinks.
    for port in CLOCK_PORTS:
        if any(port == gate_port for cell_path, gate_port in paths.values()):
            continue
        buffers = set()
        stack = [netlist.ports[port]]
        while stack:
            for sink, pin in netlist.sinks.get(stack.pop(), ()):
                if sink is not None and classes.get(sink) == "clock tree" and sink not in buffers:
                    buffers.add(sink)
                    stack.extend(netlist.outputs(sink))
        sinks_units = Counter(units[cell] for cell in buffers)
        lines.append(f"{port} has no root gate. Its {len(buffers)} clock buffers are counted with the units of their "
                     f"sinks ({', '.join(f'{unit} {count}' for unit, count in sorted(sinks_units.items()))}).")
        lines.append("")

    nets = sorted(lengths)
    layer_names = sorted({layer for layers in lengths.values() for layer in layers})
    lines.append("Routed wire of the nets driven by the clock ports and by these buffers, um (from the DEF); "
                 "the leaf nets also reach the other clock sinks above")
    lines.append(f"{'net':<24}" + "".join(f"{layer:>10}" for layer in layer_names) + f"{'total':>10}")
    for net in nets:
        lines.append(f"{net:<24}" + "".join(f"{lengths[net].get(layer, 0.0):10.1f}" for layer in layer_names)
                     + f"{sum(lengths[net].values()):10.1f}")
    lines.append(f"{'total':<24}" + "".join(f"{sum(lengths[net].get(layer, 0.0) for net in nets):10.1f}"
                                           for layer in layer_names)
                 + f"{sum(sum(layers.values()) for layers in lengths.values()):10.1f}")
    lines.append("")

    lines.append("Insertion delay to the root gates' clock pins, ns (typical corner, propagated clocks, "
                 "min and max analysis)")
    lines.append(f"{'root gate':<40}{'port':<6}{'levels':>7}{'rise min':>10}{'rise max':>10}{'fall min':>10}"
                 f"{'fall max':>10}  buffers from the port")
    for gate in gates:
        cell_path, port = paths[gate]
        if gate not in arrivals:
            raise Unmeasurable(f"no clock arrival at {gate}")
        lines.append(f"{gate:<40}{port:<6}{len(cell_path):7d}" + "".join(f"{value:10.3f}" for value in arrivals[gate])
                     + "  " + " ".join(reversed(cell_path)))
    lines.append("")

    lines.append(f"{'power of these buffers, mW':<28}" + "".join(f"{run:>11}" for run in RUNS))
    lines.append(f"{'clock tree above root gates':<28}"
                 + "".join(f"{tables[run]['rows'][ABOVE_ROOT]['clock tree'] * 1e3:11.3f}" for run in RUNS))
    lines.append(f"{'root gates':<28}" + "".join(
        f"{sum(tables[run]['instances'][gate] for gate in gates) * 1e3:11.3f}" for run in RUNS))
    lines.append("")
    return "\n".join(lines)


def register_name(cell):
    """A register's name with its bus index and the synthesis suffix taken out."""
    return re.sub(r"(\[\d+\])?(\$_\w+)?$", "", cell)


def read_clock_pins(path):
    pins = {}
    for number, line in enumerate(require_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            pins[plain(fields[0]).rsplit("/", 1)[0]] = (float(fields[1]), fields[3])
        except (IndexError, ValueError):
            raise Unmeasurable(f"{path}:{number}: unreadable clock pin line")
    if not pins:
        raise Unmeasurable(f"{path}: no clock pins")
    return pins


def idle_clocked_text(classes, units, pins, ungated, idle_power, period_ns):
    flops = [cell for cell, kind in classes.items() if kind == "flops"]
    missing = [cell for cell in flops if cell not in pins]
    if missing:
        raise Unmeasurable(f"no idle clock activity for {len(missing)} flops, {missing[0]} first")
    clocked = [cell for cell in flops if pins[cell][0] > 0.0]
    origins = Counter(pins[cell][1] for cell in clocked)

    def grouped(cells, heading):
        groups = defaultdict(list)
        for cell in cells:
            groups[register_name(cell)].append(cell)
        order = sorted(groups, key=lambda name: (-sum(idle_power.get(cell, 0.0) for cell in groups[name]), name))
        lines = [f"{heading:<64}{'flops':>6}{'edges/cycle':>12}{'idle uW':>10}{'gated':>7}"]
        for name in order:
            members = groups[name]
            edges = sum(pins[cell][0] for cell in members) / len(members) * period_ns * 1e-9 / 2.0
            power = sum(idle_power.get(cell, 0.0) for cell in members)
            gated = sum(1 for cell in members if cell not in ungated)
            lines.append(f"{name:<64}{len(members):6d}{edges:12.3f}{power * 1e6:10.2f}{gated:4d}/{len(members):<2d}")
        power = sum(idle_power.get(cell, 0.0) for cell in cells)
        lines.append(f"{'total':<64}{len(cells):6d}{'':12}{power * 1e6:10.2f}")
        return lines

    lines = [f"Flops whose clock pin toggles in the idle window: {len(clocked)} of {len(flops)}, "
             f"{sum(idle_power.get(cell, 0.0) for cell in clocked) * 1e3:.3f} mW of flop power at idle",
             "Clock activity from the idle activity file for "
             f"{origins.get('saif', 0)} of them. For {origins.get('clock', 0)} the timing graph gives the clock's own "
             "activity, since they are on an ungated clock.",
             f"Edges per cycle are rising clock edges per period of {period_ns} ns, the mean over the group.",
             ""]
    by_unit = Counter(units[cell] for cell in clocked)
    lines.append(f"{'unit':<30}{'flops':>6}{'idle uW':>10}")
    for unit, count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
        power = sum(idle_power.get(cell, 0.0) for cell in clocked if units[cell] == unit)
        lines.append(f"{unit:<30}{count:6d}{power * 1e6:10.2f}")
    lines.append("")
    lines.extend(grouped(clocked, "clocked at idle"))
    lines.append("")
    lines.append(f"Ungated flops (ungated_flops.txt): {len(ungated)}, of which "
                 f"{sum(1 for cell in ungated if pins.get(cell, (0.0,))[0] > 0.0)} are clocked at idle")
    lines.extend(grouped(sorted(ungated), "ungated"))
    lines.append("")
    return "\n".join(lines)


def flop_kinds_text(classes, tables):
    """Flops that load through a multiplexer, by the synthesis tag in their names, against the rest."""
    kinds = {"with a load multiplexer": [], "without one": []}
    for cell, kind in classes.items():
        if kind == "flops":
            kinds["with a load multiplexer" if "$_DFFE_" in cell else "without one"].append(cell)
    lines = ["Flops by load, mW of flop power (a load multiplexer shows as $_DFFE_ in the register's name)",
             f"{'flops':<28}{'count':>7}" + "".join(f"{run.replace('workload', 'four slots'):>14}" for run in RUNS)]
    for name, cells in kinds.items():
        lines.append(f"{name:<28}{len(cells):7d}" + "".join(
            f"{sum(tables[run]['instances'].get(cell, 0.0) for cell in cells) * 1e3:14.3f}" for run in RUNS))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Power by unit and class, the clock tree above the root gates, and the flops clocked at idle.")
    parser.add_argument("--measure", required=True, help="folder of the power measurement")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", help="folder of the reports; the measurement folder when absent")
    args = parser.parse_args()
    measure_dir = Path(args.measure)
    out_dir = Path(args.out or args.measure)
    out_dir.mkdir(parents=True, exist_ok=True)
    names = ("units_by_class.rpt", "clock_root.rpt", "idle_clocked.rpt")
    for name in names:
        (out_dir / name).unlink(missing_ok=True)
    try:
        classes = read_classes(measure_dir / "cell_classes.tsv")
        netlist = Netlist(measure_dir / "connections.tsv")
        gates = root_gates(netlist, classes)
        paths = {gate: clock_path(netlist, classes, gate) for gate in gates}
        above = {cell for cell_path, port in paths.values() for cell in cell_path}
        units = attribute(netlist, classes, above)

        tables = {run: unit_table(run, measure_dir, classes, units) for run in RUNS}
        workload = tables["workload"]["rows"]
        row_order = [ABOVE_ROOT] + sorted((unit for unit in workload if unit not in (ABOVE_ROOT, PORTS, UNLOADED, FILL)),
                                          key=lambda unit: -sum(workload[unit].values()))
        row_order += [unit for unit in (PORTS, UNLOADED, FILL) if any(unit in tables[run]["rows"] for run in RUNS)]
        row_order += sorted({unit for run in RUNS for unit in tables[run]["rows"]} - set(row_order))
        texts = [unit_tables_text(tables, row_order) + "\n" + flop_kinds_text(classes, tables)]

        tree_nets = {netlist.ports[port] for cell_path, port in paths.values()}
        tree_nets |= {net for cell in above for net in netlist.outputs(cell)}
        lengths = wire_lengths(args.def_file, tree_nets)
        arrivals = read_arrivals(measure_dir / "clock_gate_arrivals.tsv")
        texts.append(clock_root_text(netlist, classes, units, gates, paths, arrivals, lengths, tables))

        ungated = {plain(line.strip()) for line in require_file(measure_dir / "ungated_flops.txt").read_text().splitlines()
                   if line.strip()}
        pins = read_clock_pins(measure_dir / "idle.clock_pins.tsv")
        texts.append(idle_clocked_text(classes, units, pins, ungated, tables["idle"]["instances"], args.period_ns))
    except Unmeasurable as error:
        print(f"FAIL unmeasurable: {error}")
        return 1
    for name, text in zip(names, texts):
        (out_dir / name).write_text(text)
        print(f"wrote {out_dir / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
