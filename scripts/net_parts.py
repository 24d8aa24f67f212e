# ------------------------------------------------------------------
# net_parts.py    Signal nets that wire ordering splits into parts
# ------------------------------------------------------------------

import collections
import os
import sys

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------
# Wire geometry
# ------------------------------------------------------------------

DECODER = odb.dbWireDecoder


def wire_shapes(wire):
    """Rectangles of a wire as (layer, x0, y0, x1, y1, via), with the
    default half-width extension at both ends of every segment."""
    shapes = []
    layer = None
    last = None
    decoder = DECODER()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            return shapes
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT):
            layer = decoder.getLayer()
            last = None
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and point != last:
                half = layer.getWidth() // 2
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                shapes.append((layer.getName(), x0 - half, y0 - half, x1 + half, y1 + half, None))
            last = point
        elif op in (DECODER.TECH_VIA, DECODER.VIA):
            via = decoder.getTechVia() if op == DECODER.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                shapes.append((box.getTechLayer().getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                               last[0] + box.xMax(), last[1] + box.yMax(), (last, via.getName())))
            layer = via.getTopLayer()


def pin_shapes(iterm):
    """The pin rectangles of an instance terminal, in block coordinates."""
    inst = iterm.getInst()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    origin_x, origin_y = inst.getLocation()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise RuntimeError(f"{inst.getName()}: orientation {orient} not handled")
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            xs = [box.xMin(), box.xMax()]
            ys = [box.yMin(), box.yMax()]
            if orient in ("MY", "R180"):
                xs = [width - x for x in xs]
            if orient in ("MX", "R180"):
                ys = [height - y for y in ys]
            shapes.append((box.getTechLayer().getName(), origin_x + min(xs), origin_y + min(ys),
                           origin_x + max(xs), origin_y + max(ys)))
    return shapes


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def parts(shapes):
    """Groups of shapes joined in metal, vias joining their own boxes."""
    parent = list(range(len(shapes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(shapes):
        for j in range(i):
            b = shapes[j]
            if touch(a, b) or (a[5] is not None and a[5] == b[5]):
                parent[find(i)] = find(j)
    groups = collections.defaultdict(list)
    for i in range(len(shapes)):
        groups[find(i)].append(i)
    return list(groups.values())


# ------------------------------------------------------------------
# One net in detail
# ------------------------------------------------------------------

def describe(net, dbu):
    um = lambda v: f"{v / dbu:.3f}"
    shapes = wire_shapes(net.getWire())
    groups = parts(shapes)
    print(f"net {net.getName()}: {len(shapes)} wire shapes in {len(groups)} part(s) joined in metal alone")
    for number, group in enumerate(groups):
        layers = collections.Counter(shapes[i][0] for i in group)
        print(f"  part {number}: " + ", ".join(f"{count} on {name}" for name, count in sorted(layers.items())))
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        pins = pin_shapes(iterm)
        reached = sorted({number for number, group in enumerate(groups)
                          for i in group for pin in pins if touch(shapes[i][:5], pin)})
        boxes = " ".join(f"{p[0]}({um(p[1])},{um(p[2])})-({um(p[3])},{um(p[4])})" for p in pins)
        print(f"  pin {name} {boxes} meets part(s) {reached}")
        if len(reached) > 1:
            print(f"  note: {name} joins parts {reached} through its own pin shapes")
    return len(groups)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    odb_file = os.environ.get("NET_PARTS_ODB", "")
    if not os.path.isfile(odb_file):
        print(f"net_parts: FAIL no database at '{odb_file}'")
        return 1
    named = os.environ.get("NET_PARTS_NETS", "").split()

    # wire ordering rewrites the wires, so the geometry is read from a
    # second copy of the database
    tech = Tech()
    ordered = Design(tech)
    ordered.readDb(odb_file)
    block = ordered.getBlock()
    odb.orderWires(ordered.getLogger(), block)

    routed = 0
    split = []
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        routed += 1
        decoder = DECODER()
        decoder.begin(net.getWire())
        trees = 0
        while True:
            op = decoder.next()
            if op == DECODER.END_DECODE:
                break
            if op == DECODER.PATH:
                trees += 1
        if trees > 1:
            split.append((net.getName(), trees))

    print(f"net_parts: {routed} routed signal nets in {odb_file}, {len(split)} in more than one ordered tree")
    for name, trees in split:
        print(f"net_parts: FAIL {name} orders into {trees} trees")
    for name in unrouted:
        print(f"net_parts: FAIL {name} joins several terminals and has no wire")
    status = 1 if split or unrouted else 0

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for name in sorted(set(named) | {name for name, _ in split}):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            print(f"net_parts: FAIL {name} is not a routed net")
            status = 1
            continue
        if describe(net, dbu) > 1:
            print(f"net_parts: FAIL {name} is open in metal")
            status = 1

    print("net_parts: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
