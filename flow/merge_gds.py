import argparse
import os
import sys

import klayout.db as db


def read_views(path):
    views = {"lef": [], "gds": []}
    with open(path) as listing:
        for line in listing:
            if line.strip():
                kind, file = line.split(None, 1)
                views[kind].append(file.strip())
    if not views["lef"] or not views["gds"]:
        sys.exit(f"{path} names no LEF or no GDS files")
    return views


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cell and macro layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="lines 'lef PATH' and 'gds PATH', technology LEF first")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = read_views(args.views)

    # Every path is absolute, because the technology file's own paths count from the DEF's
    # folder and a missing LEF costs the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = views["lef"]
    config.read_lef_with_def = False
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.macro_layout_files = views["gds"]
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells() if not cell.is_ghost_cell()]
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # CHECKS
    # A ghost cell, or an empty cell placed in the top, is one whose GDS was not found. Cells
    # deeper down may be empty: the SRAMs hold some.
    problems = []
    placed_cells = set(top.each_child_cell())
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and index in placed_cells):
            problems.append(cell.name)
    if problems:
        sys.exit(f"{len(problems)} cells have no layout, such as {sorted(problems)[:5]}")
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                components = int(line.split()[1])
                break
    instances = sum(1 for _ in top.each_inst())
    vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA_"))
    placed = instances - sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
    if placed != components:
        sys.exit(f"the GDS places {placed} instances, the DEF {components}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"{args.out}: top {top.name}, {placed} instances of {len(top.called_cells()) - vias} cells, "
          f"{vias} via cells")


if __name__ == "__main__":
    main()
