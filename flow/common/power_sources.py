"""Supply source points for sign-off"""
import sys

import odb

PAD = 16.0
BUMP_PITCH = 50.0
POINT_STEP = 2.0


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def straps(block, dbu, net, layer):
    found = []
    for swire in block.findNet(net).getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer:
                found.append(tuple(value / dbu for value in (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())))
    return found


def toml(net, points, per_line):
    lines = [f"sources.{net} = ["]
    for start in range(0, len(points), per_line):
        chunk = points[start:start + per_line]
        lines.append("  " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in chunk) + ",")
    lines.append("]")
    return "\n".join(lines)


def partition(partition_db, block_db, instance):
    part, part_dbu = read(partition_db)
    top, top_dbu = read(block_db)
    box = top.findInst(instance).getBBox()
    x0, x1 = box.xMin() / top_dbu, box.xMax() / top_dbu
    for net in ("VDD", "VSS"):
        columns = sorted({round((left + right) / 2 - x0, 3) for left, _, right, _ in straps(top, top_dbu, net, "M7")
                          if x0 <= (left + right) / 2 <= x1})
        rows = sorted({(round((low + high) / 2, 3), left, right) for left, low, right, high in straps(part, part_dbu, net, "M6")})
        points = [("M6", x, y) for y, left, right in rows for x in columns if left <= x <= right]
        print(f"# {net}: {len(columns)} M7 straps over {instance}, {len(rows)} M6 straps")
        print(toml(net, points, 8))


# Feed the block from bump pads, on every M9 strap of the rail under each pad, or on the
# nearest one where none lies under it
def bumps(block_db):
    top, dbu = read(block_db)
    die = top.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    for net, shift in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        wires = straps(top, dbu, net, "M9")
        points = []
        y = BUMP_PITCH / 2 + shift
        while y + PAD / 2 <= height:
            x = BUMP_PITCH / 2 + shift
            while x + PAD / 2 <= width:
                under = [wire for wire in wires if abs((wire[0] + wire[2]) / 2 - x) <= PAD / 2]
                if not under:
                    under = [min(wires, key=lambda wire: abs((wire[0] + wire[2]) / 2 - x))]
                for left, low, right, high in sorted(under):
                    centre = (left + right) / 2
                    step = -PAD / 2 + POINT_STEP / 2
                    while step < PAD / 2:
                        if low <= y + step <= high:
                            points.append(("M9", centre, y + step))
                        step += POINT_STEP
                x += BUMP_PITCH
            y += BUMP_PITCH
        print(f"# {net}: {len(points)} points on M9 under bump pads")
        print(toml(net, points, 8))


if sys.argv[1] == "partition":
    partition(sys.argv[2], sys.argv[3], sys.argv[4])
else:
    bumps(sys.argv[2])
