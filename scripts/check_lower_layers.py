# ------------------------------------------------------------------
# check_lower_layers.py    XOR result below Metal1
# ------------------------------------------------------------------
# klayout -b -r scripts/check_lower_layers.py -rd xor_file=FILE

import os
import sys

import pya

# Metal1 to TopMetal2 and the vias between them, as GDS layer numbers
metal_stack = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def fail(message):
    print("lower_layers: FAIL " + message)
    sys.exit(1)


path = globals().get("xor_file", "")
if not path or not os.path.isfile(path):
    fail("no XOR result at '%s'" % path)

layout = pya.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells, expected one" % (path, len(tops)))
top = tops[0]

changed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    if shapes == 0:
        continue
    below = info.layer not in metal_stack
    print("lower_layers: %-8s %8d shapes differ%s" % ("%d/%d" % (info.layer, info.datatype), shapes,
                                                       ", below Metal1" if below else ""))
    if below:
        changed += 1

if changed:
    fail("%d layers below Metal1 differ" % changed)
print("lower_layers: no layer below Metal1 differs")
