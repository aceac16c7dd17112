# ----------------------------------------------------------------------
# spare_map.py   Picture of the spare groups over the floorplan
# ----------------------------------------------------------------------
# The die, the macros and the keep-out as outlines, the lattice of the
# spare groups as thin lines, each spare cell filled, and each revision
# cell filled in a second colour.

import argparse
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--keepout", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--lattice", type=int, nargs=2, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--revision", default="u_revision")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

technology = db.Technology.create_technology("rlb_spares")
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.map_file = os.path.abspath(arguments.map_file)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

design = db.Layout()
design.read(arguments.def_file, options)

# ----------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------
layout = db.Layout()
layout.dbu = design.dbu
top = layout.create_cell(design.top_cell().name)
outline_layer = layout.layer(2000, 0)
lattice_layer = layout.layer(2001, 0)
spare_layer = layout.layer(1100, 0)
revision_layer = layout.layer(1101, 0)

die = design.top_cell().dbbox()
top.shapes(outline_layer).insert(die)
top.shapes(outline_layer).insert(db.DBox(*arguments.keepout))
columns, rows = arguments.lattice
for column in range(1, columns):
    x = die.left + column * die.width() / columns
    top.shapes(lattice_layer).insert(db.DBox(x - 0.5, die.bottom, x + 0.5, die.top))
for row in range(1, rows):
    y = die.bottom + row * die.height() / rows
    top.shapes(lattice_layer).insert(db.DBox(die.left, y - 0.5, die.right, y + 0.5))

spares = 0
revisions = 0
for instance in design.top_cell().each_inst():
    name = instance.property("name") or ""
    master = design.cell(instance.cell_index).name
    if master.startswith("RM_"):
        top.shapes(outline_layer).insert(instance.dbbox())
    elif str(name).startswith(arguments.spare_prefix):
        top.shapes(spare_layer).insert(instance.dbbox().enlarged(4, 4))
        spares += 1
    elif arguments.revision in str(name):
        top.shapes(revision_layer).insert(instance.dbbox().enlarged(4, 4))
        revisions += 1
if spares == 0:
    raise SystemExit(f"spare_map: no instance named {arguments.spare_prefix}* in {arguments.def_file}")
print(f"spare_map: {spares} spare cells, {revisions} revision cells")

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
colours = {1100: 0xd02020, 1101: 0x1060e0, 2001: 0xa0a0a0}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    picture_layout = os.path.join(folder, "spares.gds")
    layout.write(picture_layout)
    view.load_layout(picture_layout, False)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = properties.source_layer
    if source in colours:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0x404040
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
height = int(arguments.width * die.height() / die.width())
view.save_image(arguments.image, arguments.width, height)
print(f"spare_map: wrote {arguments.image}")
