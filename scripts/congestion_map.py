# ----------------------------------------------------------------------
# congestion_map.py   Picture of global-route use and overflow over the
#                      floorplan
# ----------------------------------------------------------------------
# Each gcell is shaded by the wires that the global routes (the guide
# file) take across its edges, as a share of the tracks that the gcell
# holds on the two layers of that direction: Metal2 and Metal4 upright,
# Metal3 and Metal5 across. The larger of the two directions counts.
# Supply shapes and the router's reserves are not taken off the tracks,
# so a share is a lower bound of the router's own. The overflowing gcell
# edges of the router's congestion report are drawn on top; the router
# writes that report only for a route that ends with overflow, so it is
# given only then.

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report")
parser.add_argument("--guides", required=True)
parser.add_argument("--gcell", type=float, default=7.2)
parser.add_argument("--pitch", type=float, nargs=2, default=[0.48, 0.42],
                    help="track pitch of the upright and the crosswise layers, um")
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
# Use from the guides
# ----------------------------------------------------------------------
# A guide box on a routing layer that spans several gcells along the
# layer's direction is a wire across each gcell edge inside it.
upright = {"Metal2", "Metal4"}
across = {"Metal3", "Metal5"}
gcell = arguments.gcell
tracks = {"upright": 2 * gcell / arguments.pitch[0], "across": 2 * gcell / arguments.pitch[1]}
crossings = {"upright": {}, "across": {}}
boxes = 0
with open(arguments.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in upright | across:
            continue
        x1, y1, x2, y2 = (int(value) * design.dbu for value in fields[:4])
        column, row = int(round(x1 / gcell)), int(round(y1 / gcell))
        columns, rows = int(round((x2 - x1) / gcell)), int(round((y2 - y1) / gcell))
        boxes += 1
        if fields[4] in upright:
            for step in range(1, rows):
                key = (column, row + step)
                crossings["upright"][key] = crossings["upright"].get(key, 0) + 1
        else:
            for step in range(1, columns):
                key = (column + step, row)
                crossings["across"][key] = crossings["across"].get(key, 0) + 1
if boxes == 0:
    raise SystemExit(f"congestion_map: no guide box read from {arguments.guides}")

# Overflow is drawn above use, on layers of higher numbers
levels = [(1, "1 to 4 tracks", 0xffd000), (5, "5 to 14 tracks", 0xff7000), (15, "15 or more", 0xff0000)]
level_layers = [layout.layer(1200 + index, 0) for index in range(len(levels))]
use_levels = [(0.5, "50 to 70%", 0xc8e6ff), (0.7, "70 to 85%", 0x4a90e2), (0.85, "85% or more", 0x1f3a93)]
use_layers = [layout.layer(1100 + index, 0) for index in range(len(use_levels))]
shares = {}
for direction, edges in crossings.items():
    for key, count in edges.items():
        shares[key] = max(shares.get(key, 0.0), count / tracks[direction])
counted = [0] * len(use_levels)
for (column, row), share in shares.items():
    if share < use_levels[0][0]:
        continue
    level = max(index for index, (least, _, _) in enumerate(use_levels) if share >= least)
    counted[level] += 1
    top.shapes(use_layers[level]).insert(db.DBox(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell))
busiest = max(shares.values())
print(f"congestion_map: {boxes} guide boxes; busiest gcell edge at {100 * busiest:.0f}% of its tracks")
for (least, name, _), count in zip(use_levels, counted):
    print(f"congestion_map: gcells at {name} of their tracks: {count}")

# ----------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------
# Each gcell edge of the report is drawn on one of three layers by its
# overflow in tracks, five gcells across, so that a single edge shows.
overflow = 0
edges = 0
if arguments.report:
    with open(arguments.report) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                box = db.DBox(*[float(value) for value in match.groups()]).enlarged(2 * gcell, 2 * gcell)
                level = max(index for index, (least, _, _) in enumerate(levels) if overflow >= least)
                top.shapes(level_layers[level]).insert(box)
                edges += 1
    if edges == 0:
        raise SystemExit(f"congestion_map: no overflowing gcell edge read from {arguments.report}")
print(f"congestion_map: overflowing gcell edges drawn: {edges}")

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
    if 1200 <= source[0] < 1200 + len(levels):
        properties.fill_color = levels[source[0] - 1200][2]
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
    elif 1100 <= source[0] < 1100 + len(use_levels):
        properties.fill_color = use_levels[source[0] - 1100][2]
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
