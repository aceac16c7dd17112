# ------------------------------------------------------------------------------
# mask_diff_cell_moved.py   Released GDS with one cell a site east
# ------------------------------------------------------------------------------
# expect: FAIL mask_diff: base layer

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Move one standard cell of the top cell east.")
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="sg13g2_")
parser.add_argument("--site", type=float, default=0.48)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()

# Pick the instance
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(args.prefix):
        origin = instance.trans.disp
        candidates.append((name, origin.x, origin.y, instance))
if not candidates:
    sys.exit(f"no instance of a {args.prefix}* cell in {top.name}")
name, x, y, instance = min(candidates, key=lambda entry: entry[:3])

# Move it
step = round(args.site / layout.dbu)
instance.transform(db.Trans(db.Vector(step, 0)))
layout.write(args.out)
print(f"moved {name} at ({x * layout.dbu:g}, {y * layout.dbu:g}) um by {args.site:g} um east")
