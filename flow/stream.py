# GDS stream of a routed block

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the DEF with absolute LEF paths, since the .lyt's own paths count from the DEF's folder
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
# Leave the DEF's placement blockages out, because the kit gives them no layer and KLayout writes them on 31/0
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(arguments.def_path, options)
top_index = layout.cell(arguments.design).cell_index()
print(f"Read {arguments.def_path} with {len(arguments.lef)} LEF files")

# Empty the cells that the LEF abstracts drew, keeping the vias, and fill them from the GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)
    print(f"Merged {path}")

# Copy the design alone, which leaves out the library's unused cells
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(arguments.design)
top.copy_tree(layout.cell(arguments.design))

# Stop on a cell without a layout unless it may stay empty
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"Cell {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != arguments.design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {arguments.design}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

result.write(arguments.out)
print(f"Wrote {arguments.out}")
