# ------------------------------------------------------------------
# move_cell.py    GDS copy with one standard cell moved
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--shift", type=float, default=3.0, help="um to the east")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"move_cell: {args.source} has {len(tops)} top cells")
top = tops[0]
front_end = [layout.find_layer(db.LayerInfo(number, 0)) for number in (1, 5, 6)]
if None in front_end:
    sys.exit(f"move_cell: {args.source} lacks Activ, GatPoly or Cont")

# the first placed logic cell with diffusion, poly and contacts of its own
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if (cell.name.startswith("sg13g2_") and not re.search(r"fill|decap|tap|antenna", cell.name)
            and not any(cell.shapes(layer).is_empty() for layer in front_end)):
        break
else:
    sys.exit("move_cell: no standard cell with Activ, GatPoly and Cont under the top cell")

before = instance.dbbox()
instance.transform(db.DTrans(args.shift, 0.0))
layout.write(args.target)
print(f"move_cell: {cell.name} at {before} moved {args.shift} um east, written to {args.target}")
