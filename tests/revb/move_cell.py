# ------------------------------------------------------------------
# move_cell.py    Layout with one inverter moved by a site
# ------------------------------------------------------------------
# klayout -b -r tests/revb/move_cell.py -rd gds_in=FILE -rd gds_out=FILE

import sys

import pya

layout = pya.Layout()
layout.read(gds_in)  # noqa: F821
top = layout.top_cells()[0]
target = layout.cell_by_name("sg13g2_inv_1")
for instance in top.each_inst():
    if instance.cell_index == target:
        instance.transform(pya.Trans(pya.Point(int(round(0.48 / layout.dbu)), 0)))
        break
else:
    print("move_cell: no sg13g2_inv_1 in the top cell")
    sys.exit(1)
layout.write(gds_out)  # noqa: F821
