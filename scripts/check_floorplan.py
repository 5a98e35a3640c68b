#!/usr/bin/env python3

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 8
SIDES = {
    "west": ["smp_*"],
    "east": ["frm_*", "trk_*"],
    "north": ["ahb_*", "hclk", "hresetn"],
    "south": ["scan_*", "clk", "rst_n"],
}
SURVIVOR_MEMORY = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BURST_BUFFER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MIN_HALO_UM = 5.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOP = "sg13g2_sdf*"
LOCKUP_LATCH = "sg13g2_dllrq_1"
FILL = "sg13g2_fill_*"
BUFFERS = {"sg13g2_buf_*": ("A", "X", 0), "sg13g2_dlygate*": ("A", "X", 0), "sg13g2_inv_*": ("A", "Y", 1)}
CHECKS = ["settings", "outline", "utilization", "pins", "macros", "reference", "chains", "layers"]
REFERENCE_TOLERANCE_UM = 0.001
SITE_WIDTH = 0.48
TRACK_Y = 0.42
MARGIN_ROWS = 3

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# SETTINGS
def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else [value]
    return settings


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF
class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units, count_y))
        self.components = {}
        for entry in self.statements(text, "COMPONENTS"):
            words = entry.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = None
            if placed:
                location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units, placed.group(3))
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for entry in self.statements(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
            special = "+ SPECIAL" in entry
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
                "special": special,
            }
        self.blockages = []
        for entry in self.statements(text, "BLOCKAGES"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if "PLACEMENT" in entry and rect:
                box = [int(value) / self.units for value in rect.groups()]
                self.blockages.append(("SOFT" in entry, box))
        self.nets = {}
        self.net_layers = set()
        for entry in self.statements(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
        self.special_layers = set()
        for entry in self.statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
        self.has_nets = re.search(r"^NETS \d+", text, re.M) is not None

    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    def core(self):
        if not self.rows:
            return None
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] for row in self.rows) + ROW_HEIGHT)


ROW_HEIGHT = 3.78


def macro_box(layout, sizes, name):
    master, (x, y, orient) = layout.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def matches(name, patterns):
    base = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


# CHECKS
# The release's outline follows from its starting utilization at 3:2. A die fixed by the
# chip's slot replaces that rule.
def check_settings(settings, limits, slot):
    targets = {"core_utilization": str(UTILIZATION), "core_aspect": str(ASPECT)}
    if slot:
        targets = {}
    targets.update({
        "scan_chains": str(SCAN_CHAINS),
        "max_routing_layer": limits["routing"]["top_layer"],
        "grid_pin_layer": limits["routing"]["top_supply_layer"],
    })
    for name, target in targets.items():
        value = " ".join(settings.get(name, []))
        report(float_or_text(value) == float_or_text(target),
               f"settings {name}", f"{value} against {target}")
    if slot:
        value = [float_or_text(size) for size in settings.get("die_size", [])]
        report(value == [round(size, 6) for size in slot], "settings die_size", f"{value} against {slot}")
    for side, patterns in SIDES.items():
        value = settings.get(f"{side}_pins")
        report(value is not None and sorted(value) == sorted(patterns), f"settings {side}_pins",
               f"{value} against {patterns}")


def float_or_text(value):
    try:
        return round(float(value), 6)
    except ValueError:
        return value


def check_outline(layout):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    report(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "outline aspect",
           f"{width:.2f} x {height:.2f} um, {aspect:.4f} against {ASPECT}")


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) * pitch < 1e-4


# The die is the slot exactly, within the limits' die area. The core starts three rows in
# from the die's corner, at the next whole site across, and is the largest whole number of
# rows and sites that leaves at least that margin on the far sides, so rows and sites stay
# on the track grid and the leftover goes to the east and north margins.
def check_slot(layout, slot, limits):
    problems = []
    die = layout.die
    if not (near(die[0], 0) and near(die[1], 0) and near(die[2], slot[0]) and near(die[3], slot[1])):
        problems.append(f"die {die} against the slot of {slot[0]:.2f} x {slot[1]:.2f} um")
    area = (die[2] - die[0]) * (die[3] - die[1])
    window = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not window:
        problems.append("the limits set no die_area_um2 goal")
    elif not window[0].get("min", 0) <= area <= window[0].get("max", float("inf")):
        problems.append(f"die area {area:.0f} um2 outside {window[0].get('min')} to {window[0].get('max')}")
    core = layout.core()
    if core is None:
        report(False, "outline slot", "no rows")
        return
    margin_y = MARGIN_ROWS * ROW_HEIGHT
    margin_x = math.ceil(round(margin_y / SITE_WIDTH, 6)) * SITE_WIDTH
    if not (abs(core[0] - margin_x) < 1e-4 and abs(core[1] - margin_y) < 1e-4):
        problems.append(f"core origin ({core[0]:.3f}, {core[1]:.3f}) against ({margin_x:.2f}, {margin_y:.2f}) um")
    east = die[2] - core[2]
    north = die[3] - core[3]
    if not (margin_x - 1e-4 <= east < margin_x + SITE_WIDTH - 1e-4):
        problems.append(f"east margin {east:.3f} um is not the three rows' margin plus less than one site")
    if not (margin_y - 1e-4 <= north < margin_y + ROW_HEIGHT - 1e-4):
        problems.append(f"north margin {north:.3f} um is not three rows plus less than one row")
    off_grid = [row for row in layout.rows if not (on_grid(row[0], SITE_WIDTH) and on_grid(row[1], TRACK_Y)
                                                   and on_grid(row[1] - core[1], ROW_HEIGHT))]
    if off_grid:
        problems.append(f"{len(off_grid)} of {len(layout.rows)} rows off the grid, the first at "
                        f"({off_grid[0][0]:.3f}, {off_grid[0][1]:.3f}) um")
    sites = round((core[2] - core[0]) / SITE_WIDTH)
    rows = round((core[3] - core[1]) / ROW_HEIGHT)
    report(not problems, "outline slot", f"die {slot[0]:.2f} x {slot[1]:.2f} um, core {sites} sites by {rows} rows "
           f"from ({core[0]:.2f}, {core[1]:.2f}) um, margins east {east:.2f} and north {north:.2f} um"
           if not problems else "; ".join(problems[:10]))


def check_utilization(layout, sizes, stage, rule=True):
    core = layout.core()
    if core is None:
        report(False, f"utilization {stage}", "no rows")
        return
    area = 0.0
    unknown = set()
    for master, _ in layout.components.values():
        if fnmatch.fnmatchcase(master, FILL):
            continue
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            unknown.add(master)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    if unknown or not layout.components:
        report(False, f"utilization {stage}", f"masters without a size: {sorted(unknown)[:5]}")
    elif stage == "floorplan" and rule:
        report(utilization <= UTILIZATION + UTILIZATION_TOLERANCE, "utilization floorplan",
               f"{100 * utilization:.1f}% against at most {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.0f}%")
    else:
        report(True, f"utilization {stage}", f"{100 * utilization:.1f}% (information)")


def check_pins(layout):
    x1, y1, x2, y2 = layout.die
    signal_pins = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    if not signal_pins:
        report(False, "pins", "no ports")
        return
    wrong = []
    for name, pin in sorted(signal_pins.items()):
        side = [side for side, patterns in SIDES.items() if matches(name, patterns)]
        if not side:
            wrong.append(f"{name} has no target side")
            continue
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        actual = min(distances, key=distances.get)
        if actual != side[0]:
            wrong.append(f"{name} on the {actual} edge, target {side[0]}")
    report(not wrong, "pins", f"{len(signal_pins)} ports on their sides" if not wrong else "; ".join(wrong[:10]))


def check_macros(layout, sizes):
    survivors = sorted(name for name, (master, _) in layout.components.items() if master == SURVIVOR_MEMORY)
    buffers = sorted(name for name, (master, _) in layout.components.items() if master == BURST_BUFFER)
    report(len(survivors) == 4 and len(buffers) == 4, "macro count",
           f"{len(survivors)} survivor memories, {len(buffers)} burst buffers")
    if len(survivors) != 4 or len(buffers) != 4:
        return
    core = layout.core()
    die = layout.die
    middle_y = (core[1] + core[3]) / 2
    problems = []
    boxes = {name: macro_box(layout, sizes, name) for name in survivors + buffers}
    for name, box in boxes.items():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} outside the die")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            problems.append(f"{name} outside the core")
        for other, near in boxes.items():
            if other < name and box[0] < near[2] and near[0] < box[2] and box[1] < near[3] and near[1] < box[3]:
                problems.append(f"{name} overlaps {other}")
    for name in survivors:
        box = boxes[name]
        orient = layout.components[name][1][2]
        north = box[1] > middle_y
        flush = abs(box[3] - core[3]) < 1e-3 if north else abs(box[1] - core[1]) < 1e-3
        corner = abs(box[0] - core[0]) < 1e-3 or abs(box[2] - core[2]) < 1e-3
        if orient != ("N" if north else "FS"):
            problems.append(f"{name} is {orient}, its pins must face the centre")
        if not (flush and corner):
            problems.append(f"{name} is not in a corner flush with the core edge")
    column = sorted(buffers, key=lambda name: boxes[name][1])
    for lower, upper in (column[0:2], column[2:4]):
        if (layout.components[lower][1][2], layout.components[upper][1][2]) != ("FS", "N"):
            problems.append(f"{lower} and {upper} do not face each other")
    for name in buffers:
        if boxes[name][0] - core[0] > MIN_HALO_UM:
            problems.append(f"{name} is not on the west edge")
    for name, box in boxes.items():
        grown = [box[0] - MIN_HALO_UM, box[1] - MIN_HALO_UM, box[2] + MIN_HALO_UM, box[3] + MIN_HALO_UM]
        for x, y, width, _ in layout.rows:
            if x < grown[2] and grown[0] < x + width and y < grown[3] and grown[1] < y + ROW_HEIGHT:
                problems.append(f"a row lies within {MIN_HALO_UM} um of {name}")
                break
        pins_up = layout.components[name][1][2] == "FS"
        edge = box[3] if pins_up else box[1]
        shielded = any(
            soft and blockage[0] <= box[0] + 1e-3 and blockage[2] >= box[2] - 1e-3
            and (blockage[1] >= edge - 1e-3 if pins_up else blockage[3] <= edge + 1e-3)
            and (blockage[1] - edge if pins_up else edge - blockage[3]) < 2 * MIN_HALO_UM + 1e-3
            for soft, blockage in layout.blockages)
        if not shielded:
            problems.append(f"{name} has no soft blockage in front of its pins")
    report(not problems, "macros", "orientation, corners, column, halos and pin channels" if not problems
           else "; ".join(problems[:10]))


# REFERENCE
# The chip's floorplan holds the die, every port and every macro where the reference layout has them.
def read_reference(path):
    reference = {"die": None, "pin": {}, "macro": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "die" and len(words) == 5:
            reference["die"] = [float(value) for value in words[1:]]
        elif words[0] == "pin" and len(words) == 6:
            reference["pin"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "macro" and len(words) == 6:
            reference["macro"][words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
        else:
            raise ValueError(f"{path}:{number}: unreadable line")
    if reference["die"] is None or not reference["pin"] or not reference["macro"]:
        raise ValueError(f"{path}: no die, ports or macros")
    return reference


def near(first, second):
    return abs(first - second) <= REFERENCE_TOLERANCE_UM


def check_reference(layout, reference):
    problems = []
    if not all(near(value, target) for value, target in zip(layout.die, reference["die"])):
        problems.append(f"die {layout.die} against {reference['die']}")
    ports = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    for name in sorted(set(ports) ^ set(reference["pin"])):
        problems.append(f"port {name} is {'not in the reference' if name in ports else 'missing'}")
    for name, (layer, x, y) in sorted(reference["pin"].items()):
        pin = ports.get(name)
        if pin and (pin["layer"] != layer or pin["location"] is None
                    or not (near(pin["location"][0], x) and near(pin["location"][1], y))):
            problems.append(f"port {name} at {pin['location']} on {pin['layer']}, reference ({x}, {y}) on {layer}")
    macros = {name: entry for name, entry in layout.components.items()
              if entry[0] in {master for master, *_ in reference["macro"].values()}}
    for name in sorted(set(macros) ^ set(reference["macro"])):
        problems.append(f"macro {name} is {'not in the reference' if name in macros else 'missing'}")
    for name, (master, x, y, orient) in sorted(reference["macro"].items()):
        entry = macros.get(name)
        if entry and (entry[0] != master or entry[1] is None or entry[1][2] != orient
                      or not (near(entry[1][0], x) and near(entry[1][1], y))):
            problems.append(f"macro {name} at {entry[1]}, reference ({x}, {y}, {orient})")
    report(not problems, "reference", f"die, {len(reference['pin'])} ports and {len(reference['macro'])} macros "
           "as in the reference" if not problems else "; ".join(problems[:10]))


def check_chains(layout, sync_pattern):
    if not layout.has_nets:
        report(False, "chains", "no nets")
        return
    terminals = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            terminals[connection] = net
    masters = {name: master for name, (master, _) in layout.components.items()}
    lengths = []
    chained = set()
    problems = []
    for chain in range(SCAN_CHAINS):
        start = terminals.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net = start
        inverted = 0
        flops = []
        visited = set()
        ended = False
        while net is not None and net not in visited:
            visited.add(net)
            following = []
            queue = [(net, inverted)]
            seen = set()
            while queue:
                current, parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in layout.nets.get(current, []):
                    if component == "PIN":
                        if pin == f"scan_out[{chain}]":
                            following.append(("end", None, parity))
                        elif pin.startswith("scan_out["):
                            following.append(("wrong end", pin, parity))
                        continue
                    master = masters.get(component, "")
                    if fnmatch.fnmatchcase(master, SCAN_FLOP) and pin == "SCD":
                        following.append(("flop", component, parity))
                    elif master == LOCKUP_LATCH and pin == "D":
                        following.append(("latch", component, parity))
                    else:
                        for pattern, (input_pin, output_pin, inverts) in BUFFERS.items():
                            if fnmatch.fnmatchcase(master, pattern) and pin == input_pin:
                                queue.append((terminals.get((component, output_pin)), parity ^ inverts))
            if len(following) != 1:
                problems.append(f"chain {chain} has {len(following)} successors after {len(flops)} flops, on net {net}")
                break
            kind, component, inverted = following[0]
            if kind == "end":
                ended = True
                break
            if kind == "wrong end":
                problems.append(f"chain {chain} ends on {component}")
                break
            if kind == "flop":
                flops.append(component)
                chained.add(component)
            net = terminals.get((component, "Q"))
        if ended and inverted:
            problems.append(f"chain {chain} inverts its data")
        if ended and flops and fnmatch.fnmatchcase(flops[-1].replace("\\", ""), sync_pattern):
            problems.append(f"chain {chain} ends on a synchronizer's first stage {flops[-1]}")
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(len(flops))
    scan_flops = {name for name, master in masters.items() if fnmatch.fnmatchcase(master, SCAN_FLOP)}
    if scan_flops - chained:
        problems.append(f"{len(scan_flops - chained)} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    report(not problems, "chains", f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops"
           if not problems else "; ".join(problems[:10]))


def check_layers(layout, settings, limits):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    problems = []
    flow_top = " ".join(settings.get("max_routing_layer", ["TopMetal2"]))
    if flow_top not in LAYERS or LAYERS.index(flow_top) > LAYERS.index(top):
        problems.append(f"flow routes signals up to {flow_top}")
    for name, pin in layout.pins.items():
        limit = top_supply if pin["special"] else top
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(limit):
            problems.append(f"port {name} on {pin['layer']}")
    for layer in layout.net_layers:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top):
            problems.append(f"signal wires on {layer}")
    for layer in layout.special_layers:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_supply):
            problems.append(f"supply wires on {layer}")
    supply_pins = [pin["layer"] for pin in layout.pins.values() if pin["special"]]
    if supply_pins and set(supply_pins) != {top_supply}:
        problems.append(f"supply pins on {sorted(set(supply_pins))}")
    report(not problems, "layers", f"signals up to {top}, supply up to {top_supply}" if not problems
           else "; ".join(problems[:10]))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", nargs="+", help="the flow's settings files, read in order")
    parser.add_argument("--limits", help="the sign-off limits (signoff/NAME.limits.toml)")
    parser.add_argument("--floorplan", help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", help="placed or routed DEF")
    parser.add_argument("--reference", help="die, ports and macros that the layout must keep")
    parser.add_argument("--only", help="comma-separated subset of " + ",".join(CHECKS))
    parser.add_argument("--period-ns", type=float, help="core period of the grade, for the report")
    parser.add_argument("--slot", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die fixed by the chip's slot, in um, in place of the utilization rule")
    args = parser.parse_args()
    selected = args.only.split(",") if args.only else CHECKS
    if args.period_ns:
        print(f"core period {args.period_ns} ns: no floorplan or scan target depends on it")

    # INPUTS
    sizes = {}
    if {"utilization", "macros"} & set(selected):
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
        sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        try:
            sizes = read_lef_sizes([platform] + [os.path.join(sram, f"{name}.lef")
                                                 for name in (SURVIVOR_MEMORY, BURST_BUFFER)])
        except OSError as error:
            report(False, "views", str(error))
    settings = {}
    limits = {}
    if {"settings", "chains", "layers"} & set(selected):
        try:
            settings = read_settings(args.settings)
        except (OSError, TypeError) as error:
            report(False, "settings", f"cannot read the settings: {error}")
    if {"settings", "chains", "layers"} & set(selected) or args.slot and "outline" in selected:
        try:
            limits = tomllib.load(open(args.limits, "rb"))
        except (OSError, TypeError) as error:
            report(False, "settings", f"cannot read the limits: {error}")
    placed = floorplan = None
    try:
        placed = Layout(args.placed) if args.placed else None
        floorplan = Layout(args.floorplan) if args.floorplan else None
    except (OSError, AttributeError) as error:
        report(False, "layout", f"cannot read a DEF: {error}")

    reference = None
    if "reference" in selected and args.reference:
        try:
            reference = read_reference(args.reference)
        except (OSError, ValueError) as error:
            report(False, "reference", f"cannot read the reference: {error}")

    # CHECKS
    # A check whose inputs are missing fails rather than being skipped.
    runs = {
        "settings": (settings and limits, lambda: check_settings(settings, limits, args.slot)),
        "outline": (placed and (limits or not args.slot), lambda: (
            check_outline(placed), args.slot and check_slot(placed, args.slot, limits))),
        "utilization": (placed and floorplan and sizes, lambda: (
            check_utilization(floorplan, sizes, "floorplan", not args.slot), check_utilization(placed, sizes, "placed"))),
        "pins": (placed, lambda: check_pins(placed)),
        "macros": (placed and sizes, lambda: check_macros(placed, sizes)),
        "reference": (placed and reference, lambda: check_reference(placed, reference)),
        "chains": (placed and settings.get("sync_first_stage"),
                   lambda: check_chains(placed, " ".join(settings["sync_first_stage"]))),
        "layers": (placed and settings and limits, lambda: check_layers(placed, settings, limits)),
    }
    for check in selected:
        if check not in runs:
            report(False, check, "no such check")
        elif not runs[check][0]:
            report(False, check, "could not run: an input is missing")
        else:
            runs[check][1]()

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
