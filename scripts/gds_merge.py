# ----------------------------------------------------------------------
# gds_merge.py   Final DEF streamed out with cell and macro layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------
# The LEF and map paths are made absolute, because the technology's own
# paths count from the DEF's folder and a miss only warns (the signal
# vias are then lost).
technology = db.Technology.create_technology("rlb_stream")
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.map_file = os.path.abspath(arguments.map_file)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
# The LEF abstracts are emptied and filled from the GDS of the cells and
# macros. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in arguments.cells:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

# Every cell that the design places needs a layout of its own
placed = [result.cell(index) for index in result_top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

result.write(arguments.gds)
print(f"gds_merge: wrote {arguments.gds}, {result.cells()} cells")
