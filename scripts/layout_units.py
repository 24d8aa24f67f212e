# ------------------------------------------------------------------
# layout_units.py    PNG of a placed database, coloured by unit
# ------------------------------------------------------------------
# UNITS_ODB=FILE UNITS_PNG=FILE openroad -python scripts/layout_units.py

import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as lay
import odb

odb_file = os.environ["UNITS_ODB"]
png_file = os.environ["UNITS_PNG"]
title = os.environ.get("UNITS_TITLE", os.path.basename(odb_file))
width_px = int(os.environ.get("UNITS_WIDTH", "1000"))

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

units = [
    ("front",  "Front end", 0x4c72b0),
    ("ring",   "Register ring",                                   0x8c564b),
    ("lane0",  "Lane 0",                                          0x2ca02c),
    ("lane1",  "Lane 1",                                          0xbcbd22),
    ("lane2",  "Lane 2",                                          0x17becf),
    ("fit",    "Fit units",                                       0xff7f0e),
    ("arbiter", "Arbiter",                                        0xd62728),
    ("output", "Output buffer",                                   0x9467bd),
    ("other",  "Other (tree, repair, spares)",  0x7f7f7f),
]
patterns = [
    ("ring",    r"^(u_ring|u_ring_reset)[./]"),
    ("front",   r"^(u_outer|u_inner[12]|u_issuer|u_frame_timer|u_core_reset|g_link\[\d\]\.u_link)[./]"),
    ("lane0",   r"^g_lane\[0\]\.u_lane(_gate)?[./]"),
    ("lane1",   r"^g_lane\[1\]\.u_lane(_gate)?[./]"),
    ("lane2",   r"^g_lane\[2\]\.u_lane(_gate)?[./]"),
    ("fit",     r"^g_lane\[\d\]\.u_fit(_gate)?[./]"),
    ("arbiter", r"^u_arbiter[./]"),
    ("output",  r"^u_output[./]"),
]
patterns = [(unit, re.compile(pattern)) for unit, pattern in patterns]


def unit_of(name):
    name = name.replace("\\", "")
    for unit, pattern in patterns:
        if pattern.match(name):
            return unit
    return "other"


# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

database = odb.dbDatabase.create()
if odb.read_db(database, odb_file) is None:
    sys.exit(f"layout_units: cannot read {odb_file}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("units")
layer_of = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(units)}
macro_layer = layout.layer(20, 0)
fence_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)

counts = {unit: 0 for unit, _, _ in units}
macros = 0
for inst in block.getInsts():
    box = inst.getBBox()
    shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if inst.getMaster().isBlock():
        top.shapes(macro_layer).insert(shape)
        macros += 1
        continue
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    unit = unit_of(inst.getName())
    top.shapes(layer_of[unit]).insert(shape)
    counts[unit] += 1
if macros != 12:
    sys.exit(f"layout_units: found {macros} macros, expected 12")

fences = 0
for region in block.getRegions():
    for box in region.getBoundaries():
        top.shapes(fence_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        fences += 1

die = block.getDieArea()
top.shapes(die_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# ------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------

# Swatches and names stand right of the die, one line each.
line = int(die.dy() / 24)
swatch = int(line * 0.7)
legend_x = die.xMax() + line
legend_y = die.yMax() - line
text_layer = layout.layer(30, 0)
for index, (unit, label, _) in enumerate(units):
    y = legend_y - index * line
    top.shapes(layer_of[unit]).insert(kdb.Box(legend_x, y - swatch, legend_x + swatch, y))
    top.shapes(text_layer).insert(kdb.Text(f"{label} ({counts[unit]:,})",
                                           kdb.Trans(legend_x + int(1.4 * swatch), y - swatch)))
y = legend_y - len(units) * line
top.shapes(macro_layer).insert(kdb.Box(legend_x, y - swatch, legend_x + swatch, y))
top.shapes(text_layer).insert(kdb.Text("Lane macros", kdb.Trans(legend_x + int(1.4 * swatch), y - swatch)))
if fences:
    y -= line
    top.shapes(fence_layer).insert(kdb.Box(legend_x, y - swatch, legend_x + swatch, y))
    top.shapes(text_layer).insert(kdb.Text("Fences", kdb.Trans(legend_x + int(1.4 * swatch), y - swatch)))
top.shapes(text_layer).insert(kdb.Text(title, kdb.Trans(legend_x, die.yMin() + line)))

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The view loads the layout from a file, so it goes through a scratch
# OASIS file that is removed again.
with tempfile.TemporaryDirectory() as scratch:
    layout_file = os.path.join(scratch, "units.oas")
    layout.write(layout_file)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.1")
    view.load_layout(layout_file, True)
    view.max_hier()
    view.set_config("cell-box-visible", "false")

    def add_layer(layer, colour, fill, width=1, pattern=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    for unit, _, colour in units:
        add_layer(layer_of[unit], colour, True)
    add_layer(macro_layer, 0x000000, False, 2)
    add_layer(fence_layer, 0xe377c2, False, 1)
    add_layer(die_layer, 0x000000, False, 1)
    add_layer(text_layer, 0x000000, False)

    legend_width = int(die.dx() * 0.55)
    view.zoom_box(kdb.DBox(die.xMin() / dbu - 20, die.yMin() / dbu - 20,
                           (die.xMax() + legend_width) / dbu, die.yMax() / dbu + 20))
    height_px = int(width_px * (die.dy() + 40 * dbu) / (die.dx() + legend_width + 20 * dbu))
    view.save_image(png_file, width_px, height_px)

print(f"layout_units: {png_file}, {sum(counts.values())} cells, {fences} fences")
