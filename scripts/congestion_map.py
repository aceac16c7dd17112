# ----------------------------------------------------------------------
# congestion_map.py   Picture of global-route overflow over the floorplan
# ----------------------------------------------------------------------

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

technology = db.Technology.create_technology("rlb_congestion")
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.map_file = os.path.abspath(arguments.map_file)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

design = db.Layout()
design.read(arguments.def_file, options)

# The die and the macros as outlines, in a layout of their own
layout = db.Layout()
layout.dbu = design.dbu
top = layout.create_cell(design.top_cell().name)
outline_layer = layout.layer(2000, 0)
top.shapes(outline_layer).insert(design.top_cell().dbbox())
for instance in design.top_cell().each_inst():
    if design.cell(instance.cell_index).name.startswith("RM_"):
        top.shapes(outline_layer).insert(instance.dbbox())

# ----------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------
# Each gcell edge of the report is drawn on one of three layers by its
# overflow in tracks.
levels = [(1, "1 to 4 tracks", 0xffd000), (5, "5 to 14 tracks", 0xff7000), (15, "15 or more", 0xff0000)]
level_layers = [layout.layer(1000 + index, 0) for index in range(len(levels))]
overflow = 0
with open(arguments.report) as report:
    for line in report:
        match = re.search(r"congestion:(\d+)", line)
        if match:
            overflow = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            box = db.DBox(*[float(value) for value in match.groups()])
            level = max(index for index, (least, _, _) in enumerate(levels) if overflow >= least)
            top.shapes(level_layers[level]).insert(box)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    picture_layout = os.path.join(folder, "congestion.gds")
    layout.write(picture_layout)
    view.load_layout(picture_layout, False)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = properties.source_layer, properties.source_datatype
    if 1000 <= source[0] < 1000 + len(levels):
        properties.fill_color = levels[source[0] - 1000][2]
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0x404040
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
bounding = layout.top_cell().dbbox()
height = int(arguments.width * bounding.height() / bounding.width())
view.save_image(arguments.image, arguments.width, height)
print(f"congestion_map: wrote {arguments.image}")
