# ------------------------------------------------------------------
# base_layer_xor.py    Base-layer XOR of two GDS files
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TECH_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")


def fail(text):
    print(f"base_layer_xor: FAIL {text}")
    return 1


# ------------------------------------------------------------------
# Layer classes from the kit
# ------------------------------------------------------------------

def map_layers(lyp):
    """(layer, datatype) -> name for every entry of the kit's layer map."""
    layers = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise ValueError(f"layer map entry {name} has a source '{source}' that is not LAYER/DATATYPE")
        layers[(int(match.group(1)), int(match.group(2)))] = (name or source).strip()
    return layers


def metal_stack(lyt):
    """GDS layer numbers of Metal1 and every via and metal connected
    above it, read from the connectivity of the kit's technology file."""
    root = ElementTree.parse(lyt).getroot()
    symbols = {}
    for text in root.iter("symbols"):
        name, _, expression = (text.text or "").partition("=")
        symbols[name.strip()] = expression.strip().strip("'")
    connections = [[part.strip() for part in (text.text or "").split(",")] for text in root.iter("connection")]
    if "Metal1" not in symbols or not connections:
        raise ValueError(f"{lyt} has no connectivity with Metal1")

    stack = {"Metal1"}
    grown = True
    while grown:
        grown = False
        for connection in connections:
            if len(connection) == 3 and connection[0] in stack and not set(connection[1:]) <= stack:
                stack |= set(connection[1:])
                grown = True

    numbers = {}
    for name in stack:
        match = re.match(r"(\d+)/\d+", symbols.get(name, ""))
        if not match:
            raise ValueError(f"stack layer {name} has no GDS layer in {lyt}")
        numbers[int(match.group(1))] = name
    return numbers


# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, wanted one")
    return layout, tops[0]


def flat_counts(layout, top):
    """Flat shape count of every layer under the top cell."""
    multiplicity = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] = multiplicity.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for info in layout.layer_infos():
        index = layout.find_layer(info)
        counts[(info.layer, info.datatype)] = sum(layout.cell(cell).shapes(index).size() * count
                                                  for cell, count in multiplicity.items())
    return counts


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.boxes = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj.is_empty():
            return
        self.area += obj.area()
        if len(self.boxes) < 3:
            self.boxes.append(obj.bbox())


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reva")
    parser.add_argument("revb")
    parser.add_argument("--lyp", default=os.path.join(TECH_DIR, "sg13g2.lyp"))
    parser.add_argument("--lyt", default=os.path.join(TECH_DIR, "sg13g2.lyt"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
    args = parser.parse_args()
    start = time.time()

    for path in (args.reva, args.revb, args.lyp, args.lyt):
        if not os.path.isfile(path):
            return fail(f"{path} is missing")
        if os.path.getsize(path) == 0:
            return fail(f"{path} is empty")
    threads = max(1, min(args.threads, 3))

    try:
        names = map_layers(args.lyp)
        stack = metal_stack(args.lyt)
    except (ElementTree.ParseError, ValueError) as error:
        return fail(f"layer classes not read: {error}")
    if not names:
        return fail(f"no layers in {args.lyp}")
    stack_names = ", ".join(f"{stack[n]} ({n})" for n in sorted(stack))
    print(f"base_layer_xor: metal stack from the connectivity in {args.lyt}: {stack_names}")
    print(f"base_layer_xor: every other layer of {args.lyp} is compared, and any GDS layer outside the map")

    try:
        layout_a, top_a = read_top(args.reva)
        layout_b, top_b = read_top(args.revb)
    except (RuntimeError, ValueError) as error:
        return fail(str(error))
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        return fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    print(f"base_layer_xor: revision A {args.reva}, top cell {top_a.name}")
    print(f"base_layer_xor: revision B {args.revb}, top cell {top_b.name}")
    print(f"base_layer_xor: read in {time.time() - start:.0f} s")

    # ------------------------------------------------------------------
    # Layers to compare
    # ------------------------------------------------------------------

    try:
        counts_a = flat_counts(layout_a, top_a)
        counts_b = flat_counts(layout_b, top_b)
    except (RuntimeError, ValueError) as error:
        return fail(f"shape count: {error}")

    in_files = set(counts_a) | set(counts_b)
    checked = sorted(key for key in set(names) | in_files if key[0] not in stack)
    skipped = sorted(key for key in in_files if key[0] in stack)
    unmapped = sorted(key for key in in_files if key not in names and key[0] not in stack)
    if not any(counts_a.get(key, 0) for key in checked):
        return fail(f"{args.reva} has no shape on any compared layer")

    # ------------------------------------------------------------------
    # XOR, tiled over the whole top cell
    # ------------------------------------------------------------------

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(args.tile, args.tile)
    receivers = {}
    script = []
    for number, key in enumerate(checked):
        if counts_a.get(key, 0) == 0 and counts_b.get(key, 0) == 0:
            continue
        info = db.LayerInfo(*key)
        processor.input(f"a{number}", layout_a, top_a.cell_index(), layout_a.layer(info))
        processor.input(f"b{number}", layout_b, top_b.cell_index(), layout_b.layer(info))
        receivers[key] = AreaReceiver()
        processor.output(f"x{number}", receivers[key])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false);")
    try:
        processor.queue("".join(script))
        processor.execute("base-layer XOR")
    except RuntimeError as error:
        return fail(f"XOR could not run: {error}")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    area_unit = layout_a.dbu * layout_a.dbu
    differ = []
    print(f"{'layer':<24} {'GDS':>8} {'shapes A':>12} {'shapes B':>12} {'XOR um2':>14}")
    for key in checked:
        shapes_a, shapes_b = counts_a.get(key, 0), counts_b.get(key, 0)
        if key not in receivers:
            continue
        receiver = receivers[key]
        area = receiver.area * area_unit
        name = names.get(key, "(not in the map)")
        print(f"{name:<24} {key[0]:>4}/{key[1]:<3} {shapes_a:>12} {shapes_b:>12} {area:>14.4f}")
        if receiver.area or shapes_a != shapes_b:
            where = " ".join(str(box.to_dtype(layout_a.dbu)) for box in receiver.boxes)
            differ.append(f"{name} {key[0]}/{key[1]}: shapes {shapes_a} and {shapes_b}, XOR {area:.4f} um2"
                          + (f", first found within {where}" if where else ""))

    absent = [f"{names[key]} {key[0]}/{key[1]}" for key in checked if key not in receivers]
    print(f"base_layer_xor: {len(absent)} compared map layers hold no shape in either file: {', '.join(absent)}")
    print(f"base_layer_xor: stack layers left out: "
          + ", ".join(f"{names.get(k, stack[k[0]])} {k[0]}/{k[1]}" for k in skipped))
    for key in unmapped:
        print(f"base_layer_xor: note {key[0]}/{key[1]} is not in the layer map and was compared")
    print(f"base_layer_xor: {len(receivers)} layers with shapes compared on {threads} threads, "
          f"{args.tile:.0f} um tiles, {time.time() - start:.0f} s")

    for line in differ:
        print(f"base_layer_xor: FAIL {line}")
    if differ:
        print(f"base_layer_xor: FAIL {len(differ)} base layers differ")
        return 1
    print("base_layer_xor: PASS no difference below the metal stack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
