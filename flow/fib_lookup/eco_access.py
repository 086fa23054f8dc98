"""Lists the routed nets that the ECO's detailed route would stop on with DRT-1231.

Usage: openroad -python -exit eco_access.py ROUTED.odb NETS.txt

The detailed router splits a wire where it crosses the edge of a routing window, and that
edge always lies on a gcell line. When a wire's end stops on a gcell line inside a pin shape
of its own net, and the pin shape reaches over that line, an incremental route that opens a
window on the other side finds the pin through the wire's end, but none of the pin's access
points lies inside the window, and the router stops with DRT-1231 ("Pin ... does not have
access point"). The full route never sees this, since it opens its first windows before the
wire exists. The ECO unroutes the nets listed here, so that they are routed again from their
guides and their access points.

Each line of NETS.txt names a net, the pin, the layer and the point (database units).
The script exits with an error if the database has no gcell grid or no routed net.
"""

import sys

import odb


def wire_points(wire):
    """Yield (layer name, x, y) for each segment end and via of a routed wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                point = shape.point
                yield via.getBottomLayer().getName(), point.x(), point.y()
                yield via.getTopLayer().getName(), point.x(), point.y()
                continue
            layer = box.getTechLayer().getName()
            # Both the drawn edge and the centre line end, whatever the end extension
            if box.getDX() > box.getDY():
                y = (box.yMin() + box.yMax()) // 2
                half = box.getDY() // 2
                for x in (box.xMin(), box.xMin() + half, box.xMax() - half, box.xMax()):
                    yield layer, x, y
            else:
                x = (box.xMin() + box.xMax()) // 2
                half = box.getDX() // 2
                for y in (box.yMin(), box.yMin() + half, box.yMax() - half, box.yMax()):
                    yield layer, x, y


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_access.py ROUTED.odb NETS.txt")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None:
        sys.exit(f"eco_access: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"eco_access: {sys.argv[1]} has no gcell grid")
    lines_x = set(grid.getGridX())
    lines_y = set(grid.getGridY())
    if not lines_x or not lines_y:
        sys.exit(f"eco_access: {sys.argv[1]} has an empty gcell grid")

    routed = 0
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routed += 1
        pins = []
        for iterm in net.getITerms():
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            for layer, rect in iterm.getGeometries():
                if layer is not None and layer.getType() == "ROUTING":
                    pins.append((layer.getName(), rect, name))
        if not pins:
            continue
        hits = set()
        for layer, x, y in wire_points(net.getWire()):
            on_x = x in lines_x
            on_y = y in lines_y
            if not on_x and not on_y:
                continue
            for pin_layer, rect, name in pins:
                if pin_layer != layer:
                    continue
                if not (rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()):
                    continue
                if (on_x and rect.xMin() < x < rect.xMax()) or (on_y and rect.yMin() < y < rect.yMax()):
                    hits.add((name, layer, x, y))
        for hit in sorted(hits):
            found.append((net.getName(),) + hit)
    if routed == 0:
        sys.exit(f"eco_access: {sys.argv[1]} has no routed net")

    with open(sys.argv[2], "w") as listing:
        for net, pin, layer, x, y in found:
            listing.write(f"{net} {pin} {layer} {x} {y}\n")
    nets = len({entry[0] for entry in found})
    print(f"eco_access: {routed} routed nets, {nets} end on a pin across a gcell line "
          f"({len(found)} points), listed in {sys.argv[2]}")


main()
