# ------------------------------------------------------------------
# move_cell.py    GDS copy with one standard cell moved
# ------------------------------------------------------------------

import argparse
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
active = layout.find_layer(db.LayerInfo(1, 0))
if active is None:
    sys.exit(f"move_cell: {args.source} has no Activ layer")

# the first placed logic cell with diffusion of its own
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("sg13g2_") and not cell.shapes(active).is_empty():
        break
else:
    sys.exit("move_cell: no standard cell with Activ shapes under the top cell")

before = instance.dbbox()
instance.transform(db.DTrans(args.shift, 0.0))
layout.write(args.target)
print(f"move_cell: {cell.name} at {before} moved {args.shift} um east, written to {args.target}")
