"""Streams the final DEF into GDS with the kit's cell and SRAM layouts, and checks that no via is lost."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# the SRAMs' layouts hold a few cells that are empty on purpose
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")


def def_vias(def_file):
    """Vias of the signal routes in the DEF, by name."""
    counts = {}
    in_nets = False
    via = re.compile(r"\)\s+(\w+)")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for name in via.findall(line):
                    # a patch of metal (RECT) and a mask number follow a point like a via's name
                    if name not in ("MASK", "RECT", "VIRTUAL"):
                        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since the technology file counts its own from the DEF's folder
    tech_file = Path(args.tech).resolve()
    tech = db.Technology()
    tech.load(str(tech_file))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.map_file = str(tech_file.parent / options.lefdef_config.map_file)

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # metal fill goes into the top cell itself, as sign-off reads it
    fill_name = f"{args.top}_DEF_FILL"
    for instance in list(layout.cell(top_index).each_inst()):
        if instance.cell.name == fill_name:
            instance.flatten()
    if layout.has_cell(fill_name):
        layout.delete_cell(layout.cell(fill_name).cell_index())

    # the cells' own layouts replace the LEF views, vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = []
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            errors.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")

    # every routed via of the DEF is a via cell placed in the top cell
    expected = sum(def_vias(args.def_file).values())
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            placed += instance.size()
    print(f"vias: {expected} in the DEF's signal routes, {placed} via cells in the top cell")
    if placed < expected:
        errors.append(f"{expected - placed} vias of the DEF are missing")

    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(1)
    result.write(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
