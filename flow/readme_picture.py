import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIDES = ("north", "south", "west", "east")
CELL_COLOUR = 0x7f93ad
REGISTER_COLOUR = 0x3f5f8a
MACRO_COLOUR = 0xf2d9a6
PORT_COLOURS = {"north": 0xc0392b, "south": 0x27803f, "west": 0x8e44ad, "east": 0xd35400}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, float(x) / units, float(y) / units, orient))
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    ports = []
    for block in re.split(r"^\s*- ", pins_text, flags=re.M)[1:]:
        name = block.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if "+ SPECIAL" in block or not placed:
            continue
        ports.append((name, float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, cells, ports


def read_pin_sides(settings):
    sides = {}
    for path in settings:
        with open(path) as source:
            for line in source:
                match = re.match(r"^set (north|south|west|east)_pins \{(.*)\}", line)
                if match:
                    sides[match.group(1)] = match.group(2).split()
    if set(sides) != set(SIDES):
        sys.exit(f"{' '.join(settings)} give pin patterns for {sorted(sides)}, not every side")
    return sides


def main():
    parser = argparse.ArgumentParser(description="Draw the placed block for the README.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="lines 'lef PATH' and 'gds PATH'")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings with the pin patterns of each side")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.views) as views:
        lef_files = [line.split(None, 1)[1].strip() for line in views if line.startswith("lef ")]
    sizes = read_sizes(lef_files)
    (x0, y0, x1, y1), cells, ports = read_def(args.def_file)
    sides = read_pin_sides(args.settings)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer_names = ["die", "cells", "registers", "macros"] + [f"port_{side}" for side in SIDES] + ["labels"]
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(layer_names, start=1)}

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))

    def label(text, x, y, size, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.size = size
        shape.halign = halign
        shape.valign = valign
        top.shapes(layers["labels"]).insert(shape)

    # CELLS AND MACROS
    # Fill cells are left out, so the rows show where the logic sits.
    box("die", x0, y0, x1, y1)
    macros = []
    missing = set()
    drawn = 0
    for name, master, x, y, orient in cells:
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_"):
            box("macros", x, y, x + width, y + height)
            macros.append((name, x, y, width, height))
        else:
            box("registers" if "dfrbp" in master else "cells", x, y, x + width, y + height)
            drawn += 1
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)}")
    if not macros:
        sys.exit(f"{args.def_file} places no macros")
    die_width = x1 - x0
    text_size = die_width / 60
    for name, x, y, width, height in macros:
        label(name.split(".")[0], x + width / 2, y + height / 2, text_size)

    # PORTS BY SIDE
    # Each port is a tick outside the die edge, coloured by the side its pattern names.
    tick = die_width / 90
    counts = dict.fromkeys(SIDES, 0)
    spans = {side: [] for side in SIDES}
    for name, x, y in ports:
        side = next((side for side in SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in sides[side])), None)
        if side is None:
            sys.exit(f"port {name} matches no side's pattern")
        counts[side] += 1
        target = top.shapes(layers[f"port_{side}"])
        half = tick / 6
        if side == "north":
            target.insert(db.DBox(x - half, y1, x + half, y1 + tick))
            spans[side].append(x)
        elif side == "south":
            target.insert(db.DBox(x - half, y0 - tick, x + half, y0))
            spans[side].append(x)
        elif side == "west":
            target.insert(db.DBox(x0 - tick, y - half, x0, y + half))
            spans[side].append(y)
        else:
            target.insert(db.DBox(x1, y - half, x1 + tick, y + half))
            spans[side].append(y)
    for side in SIDES:
        if not counts[side]:
            sys.exit(f"no port on the {side} side")
    gap = 2.2 * tick
    middle = {side: (min(spans[side]) + max(spans[side])) / 2 for side in SIDES}
    names = {side: ", ".join(sides[side]) for side in SIDES}
    label(f"{names['north']}  ({counts['north']} ports)", middle["north"], y1 + gap, text_size,
          valign=db.VAlign.VAlignBottom)
    label(f"{names['south']}  ({counts['south']} ports)", middle["south"], y0 - gap, text_size,
          valign=db.VAlign.VAlignTop)
    label(f"{names['west']}\n{counts['west']} ports", x0 - gap, middle["west"], text_size,
          halign=db.HAlign.HAlignRight)
    label(f"{names['east']}\n{counts['east']} ports", x1 + gap, middle["east"], text_size,
          halign=db.HAlign.HAlignLeft)

    # LEGEND
    key = die_width / 70
    legend_y = y0 - 0.075 * die_width
    legend_x = x0 + 0.25 * die_width
    for text, layer in (("flip-flops", "registers"), ("other cells", "cells"), ("SRAM", "macros")):
        box(layer, legend_x, legend_y - key / 2, legend_x + key, legend_y + key / 2)
        label(text, legend_x + 1.6 * key, legend_y, text_size, halign=db.HAlign.HAlignLeft)
        legend_x += 0.2 * die_width

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(text_size))
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {
        "die": (0xffffff, 0x202020, 2),
        "cells": (CELL_COLOUR, CELL_COLOUR, 0),
        "registers": (REGISTER_COLOUR, REGISTER_COLOUR, 0),
        "macros": (MACRO_COLOUR, 0x202020, 2),
        "labels": (0x000000, 0x000000, 1),
    }
    for side in SIDES:
        styles[f"port_{side}"] = (PORT_COLOURS[side], PORT_COLOURS[side], 0)
    for name in layer_names:
        fill, frame, width = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 0.18 * die_width
    area = db.DBox(x0 - margin, y0 - 0.09 * die_width, x1 + margin, y1 + 0.09 * die_width)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print(f"{args.out}: {args.width} x {height} px, {drawn} cells without fill, {len(macros)} macros, "
          f"ports {', '.join(f'{side} {counts[side]}' for side in SIDES)}")


if __name__ == "__main__":
    main()
