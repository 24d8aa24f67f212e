#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_gds.py    Small block layouts for the TopMetal2 check
# ------------------------------------------------------------------

# bad: two 10 um TopMetal2 bars, 200 um long and 3 um apart, drawn in
# the block's top cell. clean: the same bars on Metal5 and one bar on
# TopMetal1, so the check passes on a layout without TopMetal2.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--case", choices=("bad", "clean"), required=True)
options = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("longbill_tf")
metal5 = layout.layer(67, 0)
top_metal1 = layout.layer(126, 0)
top_metal2 = layout.layer(134, 0)

bars = [db.Box(0, 0, 200000, 10000), db.Box(0, 13000, 200000, 23000)]
layer = top_metal2 if options.case == "bad" else metal5
for bar in bars:
    top.shapes(layer).insert(bar)
if options.case == "clean":
    top.shapes(top_metal1).insert(db.Box(0, 40000, 200000, 50000))
layout.write(options.gds)
