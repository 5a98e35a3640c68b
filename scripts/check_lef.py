#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

CLOCKS = ["clk", "hclk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIDE_SETTINGS = {"west": "west_pins", "east": "east_pins", "north": "north_pins", "south": "south_pins"}
AREA_TOLERANCE = 1e-6

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# SETTINGS
def read_settings(paths):
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", open(path).read(), re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else [value]
    return settings


# TECHNOLOGY
def read_tech(path):
    layers = []
    spacing = {}
    kinds = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name = words[1]
            layers.append(name)
        elif name and words[:1] == ["TYPE"]:
            kinds[name] = words[1]
        elif name and words[:1] == ["SPACING"] and name not in spacing:
            spacing[name] = float(words[1])
        elif name and words[:2] == ["WIDTH", "0.00"] and name not in spacing:
            spacing[name] = float(words[2])
        elif name and words == ["END", name]:
            name = None
    layers = [layer for layer in layers if kinds.get(layer) in ("ROUTING", "CUT")]
    return layers, kinds, spacing


# ABSTRACT
class Abstract:
    def __init__(self, path, top):
        text = open(path).read()
        macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.M | re.S)
        self.found = macro is not None
        self.pins = {}
        self.obstructions = {}
        self.header = {}
        if not macro:
            return
        body = macro.group(1)
        for keyword in ("CLASS", "ORIGIN", "SIZE"):
            match = re.search(rf"^  {keyword} ([^;]*);", body, re.M)
            self.header[keyword] = match.group(1).split() if match else None
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
            fields = {"DIRECTION": None, "USE": None}
            for keyword in fields:
                match = re.search(rf"^    {keyword} (\S+) ;", pin.group(2), re.M)
                fields[keyword] = match.group(1) if match else None
            fields["shapes"] = self.shapes(pin.group(2))
            self.pins[pin.group(1)] = fields
        for section in re.finditer(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S):
            for layer, rectangle in self.shapes(section.group(1)):
                self.obstructions.setdefault(layer, []).append(rectangle)

    @staticmethod
    def shapes(text):
        found = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                found.append((layer, tuple(float(value) for value in words[1:5])))
        return found


# LAYOUT
class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.ports = {}
        pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in pins.split(";\n"):
            match = re.search(r"- (\S+) \+ NET", entry)
            if not match:
                continue
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            self.ports[match.group(1).replace("\\", "")] = {
                "DIRECTION": direction.group(1) if direction else None,
                "USE": use.group(1) if use else "SIGNAL",
                "layers": re.findall(r"\+ LAYER (\S+)", entry),
            }
        self.wiring_layers = set()
        for section in ("SPECIALNETS", "NETS"):
            match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
            if match:
                self.wiring_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", match.group(1)))


# GEOMETRY
def uncovered_area(box, rectangles):
    """Area of box that no rectangle covers."""
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rectangles]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x0, x1, *[r[0] for r in clipped], *[r[2] for r in clipped]})
    free = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = y0
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        free += (right - left) * (y1 - y0 - covered)
    return free


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def bloat(rectangle, amount):
    return (rectangle[0] - amount, rectangle[1] - amount, rectangle[2] + amount, rectangle[3] + amount)


# CHECKS
def check_macro(abstract, layout, top):
    report(abstract.found, "macro", f"MACRO {top} {'found' if abstract.found else 'missing'}")
    if not abstract.found:
        return
    report(abstract.header["CLASS"] == ["BLOCK"], "class", f"CLASS {abstract.header['CLASS']}")
    origin = abstract.header["ORIGIN"]
    report(origin is None or [float(value) for value in origin] == [0.0, 0.0], "origin", f"ORIGIN {origin}")
    size = abstract.header["SIZE"]
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    ok = size is not None and abs(float(size[0]) - width) < 1e-3 and abs(float(size[2]) - height) < 1e-3
    report(ok, "outline", f"SIZE {' '.join(size or [])} against the die {width:.3f} x {height:.3f} um")


def side_of(name, settings):
    for side, key in SIDE_SETTINGS.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings.get(key, [])):
            return side
    return None


def check_pins(abstract, layout, settings):
    width, height = layout.die[2], layout.die[3]
    layer_of = {"west": settings["pin_layer_horizontal"][0], "east": settings["pin_layer_horizontal"][0],
                "north": settings["pin_layer_vertical"][0], "south": settings["pin_layer_vertical"][0]}
    signals = [name for name, port in layout.ports.items() if port["USE"] not in ("POWER", "GROUND")]
    wrong = []
    for name in sorted(signals):
        pin = abstract.pins.get(name)
        side = side_of(name, settings)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        if side is None:
            wrong.append(f"{name} matches no side")
            continue
        if pin["DIRECTION"] != layout.ports[name]["DIRECTION"]:
            wrong.append(f"{name} is {pin['DIRECTION']}, the layout has {layout.ports[name]['DIRECTION']}")
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            edge = {"west": x0 <= 1e-3, "east": x1 >= width - 1e-3,
                    "north": y1 >= height - 1e-3, "south": y0 <= 1e-3}[side]
            if layer != layer_of[side] or not edge:
                wrong.append(f"{name} has a shape on {layer} at ({x0}, {y0}, {x1}, {y1}), not on {layer_of[side]} at the {side} edge")
    extra = sorted(set(abstract.pins) - set(layout.ports))
    wrong += [f"{name} is not a port of the layout" for name in extra]
    report(not wrong, "pins", f"{len(signals)} signal pins on their sides and layers" if not wrong else "; ".join(wrong[:5]))
    clocks = [name for name in CLOCKS if abstract.pins.get(name, {}).get("USE") != "CLOCK"]
    report(not clocks, "clocks", "clock pins marked USE CLOCK" if not clocks else f"{', '.join(clocks)} not USE CLOCK")


def check_supplies(abstract, layout, settings):
    grid_layer = settings["grid_pin_layer"][0]
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            report(False, "supply", f"{name} has no pin")
            continue
        on_grid = [shape for shape in pin["shapes"] if shape[0] == grid_layer]
        expected = layout.ports.get(name, {}).get("layers", []).count(grid_layer)
        ok = pin["USE"] == use and on_grid and len(on_grid) == len(pin["shapes"]) == expected
        report(ok, "supply", f"{name} USE {pin['USE']}, {len(on_grid)} of {len(pin['shapes'])} shapes on {grid_layer}, "
               f"the layout has {expected}")


def check_obstructions(abstract, layout, settings, tech):
    layers, kinds, spacing = tech
    grid_layer = settings["grid_pin_layer"][0]
    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    used = {routing[0]} | (layout.wiring_layers & set(routing))
    top_used = max(layers.index(layer) for layer in used)
    bottom_used = layers.index(routing[0])
    # A cut layer between two used routing layers is used by the vias that join them.
    expected = [layer for layer in layers[bottom_used:top_used + 1]
                if layer in used or (kinds[layer] == "CUT" and 0 < layers.index(layer) < len(layers) - 1
                                     and layers[layers.index(layer) - 1] in used
                                     and layers[layers.index(layer) + 1] in used)]
    pins_on = {}
    for pin in abstract.pins.values():
        for layer, rectangle in pin["shapes"]:
            pins_on.setdefault(layer, []).append(rectangle)
    for layer in expected:
        shapes = abstract.obstructions.get(layer, [])
        if not shapes:
            report(False, "obstruction", f"{layer} is used by the block and has no obstruction")
            continue
        openings = [bloat(rectangle, spacing.get(layer, 0.0) + 1e-3) for rectangle in pins_on.get(layer, [])]
        free = uncovered_area(layout.die, shapes + openings)
        blocked = sum(overlap(shape, rectangle) for shape in shapes for rectangle in pins_on.get(layer, []))
        report(free <= AREA_TOLERANCE and blocked <= AREA_TOLERANCE, "obstruction",
               f"{layer}: {len(shapes)} rectangles, {free:.3f} um2 of the die open beyond its pins, "
               f"{blocked:.3f} um2 of pins covered")
    above = layers[layers.index(grid_layer) + 1:]
    taken = [layer for layer in above if layer in abstract.obstructions or layer in pins_on]
    report(not taken, "free layers", f"nothing on {', '.join(above)}" if not taken else f"shapes on {', '.join(taken)}")


# BAD INPUT
def drop_supplies(source, target):
    text = open(source).read()
    for name in SUPPLIES:
        text, count = re.subn(rf"^  PIN {name}\n.*?^  END {name}\n", "", text, flags=re.M | re.S)
        if count != 1:
            sys.exit(f"{source} has no pin {name} to remove")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Checks a block's abstract LEF against its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", help="final DEF of the block")
    parser.add_argument("--tech", help="technology LEF")
    parser.add_argument("--settings", nargs="+", help="flow settings with the pin sides and layers, read in order")
    parser.add_argument("--top", default="monazite_dem")
    parser.add_argument("--drop-supplies", metavar="OUT", help="write a copy of the LEF without its supply pins and stop")
    args = parser.parse_args()
    if args.drop_supplies:
        drop_supplies(args.lef, args.drop_supplies)
        return 0
    if not (args.layout and args.tech and args.settings):
        parser.error("--def, --tech and --settings are needed for the check")

    settings = read_settings(args.settings)
    tech = read_tech(args.tech)
    layout = Layout(args.layout)
    abstract = Abstract(args.lef, args.top)
    check_macro(abstract, layout, args.top)
    if abstract.found:
        check_pins(abstract, layout, settings)
        check_supplies(abstract, layout, settings)
        check_obstructions(abstract, layout, settings, tech)
    print(f"LEF {'FAIL' if failures else 'PASS'}: {args.lef}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
