# Partition port registers

# Every register that meets a partition pin on a net of its own is placed in the band's
# top rows, straight below that pin. A partition can only be crossed on M7, which runs
# north and south, so such a net then needs no horizontal wire in the spine.

import argparse
import re
import sys

import odb

FLOP = re.compile(r"^(SDFH|DFFHQN)x[1-4]_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser(description="Place the partition port registers below their pins")
parser.add_argument("input", help="floorplan database with scan flops")
parser.add_argument("output", help="database with the port registers placed")
parser.add_argument("--rows", type=int, default=10, help="band rows that may take port registers")
parser.add_argument("--report", help="file to list each register, its pin and its offset")
args = parser.parse_args()


def fail(message):
    print(f"port_registers: error: {message}", file=sys.stderr)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "trie_segment"]
if len(partitions) != 4:
    fail(f"expected four partitions, found {len(partitions)}")

# A flop has only QN, so a register that drives a pin usually does so through an inverter,
# which is placed beside it.
INVERTER = re.compile(r"^(INV|BUF)x\w*_ASAP7_75t_(R|L|SL)$")


def flop_behind(inverter):
    inputs = [iterm for iterm in inverter.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1 or inputs[0].getNet() is None:
        return None
    # The swap parks each flop's scan input on its own QN, so count instances, not pins.
    others = {iterm.getInst().getName(): iterm.getInst() for iterm in inputs[0].getNet().getITerms()
              if iterm.getInst() != inverter}
    if len(others) != 1 or inputs[0].getNet().getBTerms():
        return None
    return next(iter(others.values()))


# Find the registers that share a net with partition pins and nothing else
targets = {}
for partition in partitions:
    for iterm in partition.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        cells = [other for other in net.getITerms() if not other.getInst().getMaster().isBlock()]
        if len(cells) != 1 or net.getBTerms():
            continue
        unit = [cells[0].getInst()]
        if INVERTER.match(unit[0].getMaster().getName()):
            unit = [flop_behind(unit[0]), unit[0]]
        if unit[0] is None or not FLOP.match(unit[0].getMaster().getName()):
            continue
        box = iterm.getBBox()
        key = tuple(inst.getName() for inst in unit)
        pins = targets.setdefault(key, [])
        pins.append(((box.xMin() + box.xMax()) // 2, f"{partition.getName()}/{iterm.getMTerm().getName()}"))
if not targets:
    fail("no register meets a partition pin on a net of its own")

# Take the band rows just below the lower partitions
lower_edge = min(inst.getBBox().yMin() for inst in partitions)
# Rows are cut into pieces at macros, so the pieces of each height are taken together.
# Rows within the halo below the partitions reach only the pin column and the east column.
west = min(inst.getBBox().xMin() for inst in partitions)
east = max(inst.getBBox().xMax() for inst in partitions)
band = [row for row in block.getRows() if row.getBBox().yMax() <= lower_edge
        and row.getBBox().xMin() < east and row.getBBox().xMax() > west
        and row.getBBox().dx() > (east - west) // 2]
heights = sorted({row.getBBox().yMin() for row in band}, reverse=True)[:args.rows]
if len(heights) < args.rows:
    fail(f"only {len(heights)} rows below the partitions")
rows = sorted((row for row in band if row.getBBox().yMin() in heights),
              key=lambda row: (-row.getBBox().yMin(), row.getBBox().xMin()))

# Mark the sites already taken, by taps and other fixed cells
site_width = rows[0].getSite().getWidth()
occupied = {row.getName(): [] for row in rows}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for row in rows:
        row_box = row.getBBox()
        if box.yMin() < row_box.yMax() and box.yMax() > row_box.yMin():
            occupied[row.getName()].append((box.xMin(), box.xMax()))


def free_position(row, want, width):
    """Nearest site-aligned x to want where a padded cell fits in the row"""
    row_box = row.getBBox()
    origin = row_box.xMin()
    pad = site_width
    taken = sorted(occupied[row.getName()])
    best = None
    start = origin + round((want - origin) / site_width) * site_width
    for step in range(0, 4000):
        for x in (start + step * site_width, start - step * site_width):
            if x - pad < origin or x + width + pad > row_box.xMax():
                continue
            if all(x + width + pad <= low or x - pad >= high for low, high in taken):
                best = x
                break
        if best is not None:
            return best
    return None


# Place each register in the row and site nearest its pin, leftmost pin first
placed = []
row_cost = 2 * rows[0].getBBox().dy()
for names, pins in sorted(targets.items(), key=lambda item: sum(x for x, _ in item[1]) / len(item[1])):
    unit = [block.findInst(name) for name in names]
    width = sum(inst.getMaster().getWidth() for inst in unit)
    want = sum(x for x, _ in pins) // len(pins) - width // 2
    choice = None
    for row in rows:
        index = heights.index(row.getBBox().yMin())
        x = free_position(row, want, width)
        if x is None:
            continue
        cost = abs(x - want) + index * row_cost
        if choice is None or cost < choice[0]:
            choice = (cost, row, x)
    if choice is None:
        fail(f"no room for {names[0]} in the top {len(heights)} band rows")
    _, row, x = choice
    left = x
    for inst in unit:
        inst.setOrient(row.getOrient())
        inst.setLocation(left, row.getBBox().yMin())
        inst.setPlacementStatus("FIRM")
        left += inst.getMaster().getWidth()
    occupied[row.getName()].append((x, x + width))
    placed.append((" ".join(names), pins, x + width // 2, row.getBBox().yMin()))

# Report the offsets from the pins
offsets = [abs(centre - sum(x for x, _ in pins) / len(pins)) / dbu for _, pins, centre, _ in placed]
print(f"port_registers: placed {len(placed)} registers in the top {len(heights)} band rows, "
      f"offset from their pins mean {sum(offsets) / len(offsets):.2f} um, largest {max(offsets):.2f} um")
if args.report:
    with open(args.report, "w") as handle:
        for (name, pins, centre, y), offset in zip(placed, offsets):
            handle.write(f"{name} x {centre / dbu:.3f} y {y / dbu:.3f} offset {offset:.2f} "
                         f"pins {' '.join(pin for _, pin in pins)}\n")
odb.write_db(db, args.output)
