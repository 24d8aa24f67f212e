#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_tm2.py    TopMetal2 left to the chip, TM2.bR spacing
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

TAG = "tm2"


def fail(message):
    print(f"{TAG}: FAIL {message}", flush=True)
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("the klayout Python module is missing, run with $PYTHON_EXE")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="longbill_tf")
options = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_map = os.path.join(kit, "sg13g2.map")
rules_file = os.path.join(kit, "drc", "rule_decks", "sg13g2_tech_default.json")
for path in (options.gds, layer_map, rules_file):
    if not os.path.isfile(path):
        fail(f"can't read {path}")

# ------------------------------------------------------------------
# Layer and rule from the kit
# ------------------------------------------------------------------

layer = None
with open(layer_map) as source:
    for line in source:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2" and fields[1].startswith("NET,"):
            layer, drawing = int(fields[2]), int(fields[3])
if layer is None:
    fail(f"no TopMetal2 drawing layer in {layer_map}")

with open(rules_file) as source:
    rules = json.load(source).get("drc_rules", {})
try:
    space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
except KeyError as missing:
    fail(f"rule {missing} not in {rules_file}")
print(f"{TAG}: TopMetal2 is GDS layer {layer}/{drawing}; TM2.bR {space} um space beside lines "
      f"wider than {width} um over more than {run} um")

# ------------------------------------------------------------------
# Shapes of the block's own
# ------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    fail(f"can't read {options.gds}: {error}")
top = layout.cell(options.top)
if top is None:
    fail(f"{options.gds} has no cell {options.top}")

# Standard cells and the SRAM macros come from the kit, and anything
# else in the hierarchy is drawn by the block.
kit_cell = re.compile(r"^(sg13g2_|RM_IHPSG13_)")
own = 0
inherited = 0
layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == layer]
for cell_index in top.called_cells() + [top.cell_index()]:
    cell = layout.cell(cell_index)
    count = sum(cell.shapes(index).size() for index in layers)
    if kit_cell.match(cell.name):
        inherited += count
    else:
        own += count
print(f"{TAG}: {own} TopMetal2 shapes in the block's own cells, {inherited} in kit cells (per cell, not per placement)")
failed = own > 0
if failed:
    print(f"{TAG}: FAIL the block draws {own} shapes on TopMetal2, which is left to the chip")

# ------------------------------------------------------------------
# TM2.bR on all TopMetal2
# ------------------------------------------------------------------

unit = 1.0 / layout.dbu
metal = db.Region()
drawing_index = layout.find_layer(layer, drawing)
if drawing_index is not None:
    metal = db.Region(top.begin_shapes_rec(drawing_index))
metal.merge()
wide = metal.sized(-round(width / 2 * unit)).sized(round(width / 2 * unit))
# Without shielding, because each wide part lies on its own line and
# would shield every measurement from that line.
errors = metal.separation_check(wide, round(space * unit), min_projection=round(run * unit) + 1, shielded=False)
# a pair of wide lines is found once from each side
places = {}
for pair in errors.each():
    places.setdefault(pair.bbox().to_s(), pair)
print(f"{TAG}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {width} um, "
      f"{len(places)} places below the TM2.bR space")
for pair in list(places.values())[:5]:
    box = pair.bbox()
    print(f"{TAG}: FAIL TM2.bR {pair.distance() / unit:.2f} um at ({box.left / unit:.1f}, {box.bottom / unit:.1f})")
if places:
    failed = True
if failed:
    fail(f"TopMetal2 targets missed on {options.gds}")
print(f"{TAG}: no TopMetal2 of the block's own and TM2.bR clean on {options.gds}")
