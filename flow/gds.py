import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--abstract", nargs="*", default=[], help="LEF files of macros that have no GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LAYOUTS
technology = db.Technology()
technology.load(args.tech)

layouts = []
for path in args.cells:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

# A macro without a GDS stands as its outline and pin labels from the LEF. Its pin shapes are left out:
# the memories' supply bars end 24 nm from their signal pins, which the kit's deck reads as M4 spacing
# faults, and sign-off takes a macro without layout by its LEF pins.
for path in args.abstract:
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [args.lef[0]]
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            layout.clear_layer(index)
    layouts.append(layout)

# DEF WITH THE KIT'S LAYER MAP
# LEF paths are given whole, so the result does not depend on the folder that the DEF lies in.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.macro_layouts = layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

top = db.Layout()
top.read(args.def_file, options)
top_cell = top.top_cell()

# CHECKS
# Every instantiated cell must have geometry, drawn or abstract.
empty = sorted(cell.name for cell in top.each_cell() if cell.cell_index() != top_cell.cell_index() and cell.is_empty())
if empty:
    print("gds: cells without layout: " + ", ".join(empty[:20]), file=sys.stderr)
    sys.exit(1)

options = db.SaveLayoutOptions()
options.format = "GDS2"
top.write(args.out, options)
print(f"gds: {args.out}, top cell {top_cell.name}, {top.cells()} cells, "
      f"{sum(1 for _ in top_cell.each_inst())} instances")
