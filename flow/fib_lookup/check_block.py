# Block floorplan checks

import itertools
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import pin_table  # noqa: E402

# The plan's block is about 2:1, held here to 1.8 to 2.2
ASPECT = 2.0
ASPECT_TOLERANCE = 0.2
MAX_GAP_UM = 12.0
BAND_UM = (40.0, 50.0)
PARTITIONS = {"u_dst_hi": "R0", "u_dst_lo": "R0", "u_src_hi": "MX", "u_src_lo": "MX"}
ROW_MEMORY = "fakeram7_256x256"
UNIQUE_MEMORY = "fakeram7_2048x39"
MAP_MEMORY = "fakeram7_256x34"
PIN_LAYER = "M4"
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M7", "M8", "M9")
PARTITION_BLOCKED = ("M1", "M2", "M3", "M4", "M5", "M6")
PIN_STRIP_UM = 1.0
REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
PIN_TABLE = os.path.join(REPOSITORY, "doc", "pins", "fib_lookup_pins.csv")


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def planned_pin_order():
    order = bits("req_valid", 1) + bits("req_tag", 16)
    for bit in range(63, -1, -1):
        order += [f"req_dst[{bit}]", f"req_src[{bit}]"]
    for name, width in (
        ("res_valid", 1), ("res_tag", 16), ("res_record", 34),
        ("reg_req", 1), ("reg_write", 1), ("reg_addr", 22), ("reg_wdata", 64),
        ("reg_ack", 1), ("reg_rdata", 64),
        ("clk", 1), ("rst_n", 1), ("scan_en", 1), ("test_mode", 1), ("scan_in", 8), ("scan_out", 8),
    ):
        order += bits(name, width)
    return order


class Block:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def instances(self, master):
        return sorted((inst for inst in self.block.getInsts() if inst.getMaster().getName() == master),
                      key=lambda inst: inst.getName())


def check_aspect(design):
    width = design.um(design.die.dx())
    height = design.um(design.die.dy())
    aspect = width / height
    print(f"  die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        return [f"aspect {aspect:.3f} is outside {ASPECT - ASPECT_TOLERANCE:.1f} to {ASPECT + ASPECT_TOLERANCE:.1f}"]
    return []


def check_gaps(design):
    errors = []
    boxes = {}
    for name in PARTITIONS:
        inst = design.block.findInst(name)
        if inst is None:
            return [f"{name} is missing"]
        boxes[name] = inst.getBBox()
    for first, second in itertools.combinations(boxes, 2):
        a, b = boxes[first], boxes[second]
        overlap_x = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
        overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
        if overlap_x > 0 and overlap_y > 0:
            errors.append(f"{first} overlaps {second}")
            continue
        if overlap_y > 0:
            gap = design.um(max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax()))
        elif overlap_x > 0:
            gap = design.um(max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax()))
        else:
            continue
        print(f"  gap {first} to {second}: {gap:.3f} um")
        if gap > MAX_GAP_UM:
            errors.append(f"gap {first} to {second} is {gap:.3f} um, over {MAX_GAP_UM} um")
    return errors


def check_partitions(design):
    errors = []
    boxes = {}
    for name, orient in PARTITIONS.items():
        inst = design.block.findInst(name)
        if inst is None or inst.getMaster().getName() != "trie_segment":
            errors.append(f"{name} is not a trie_segment instance")
            continue
        if inst.getOrient() != orient:
            errors.append(f"{name} is at {inst.getOrient()}, planned {orient}")
        boxes[name] = inst.getBBox()
    if errors:
        return errors

    # Rows and columns of the grid
    for upper, lower in (("u_dst_hi", "u_src_hi"), ("u_dst_lo", "u_src_lo")):
        if boxes[upper].yMin() < boxes[lower].yMax():
            errors.append(f"{upper} is not above {lower}")
        if boxes[upper].xMin() != boxes[lower].xMin():
            errors.append(f"{upper} and {lower} are not in one column")
    for west, east in (("u_dst_hi", "u_dst_lo"), ("u_src_hi", "u_src_lo")):
        if boxes[west].xMax() > boxes[east].xMin():
            errors.append(f"{west} is not west of {east}")
        if boxes[west].yMin() != boxes[east].yMin():
            errors.append(f"{west} and {east} are not in one row")

    # Band under the grid and the grid against the north edge
    band = design.um(min(box.yMin() for box in boxes.values()) - design.core.yMin())
    print(f"  band {band:.3f} um")
    if not BAND_UM[0] <= band <= BAND_UM[1]:
        errors.append(f"band under the grid is {band:.3f} um, planned {BAND_UM[0]} to {BAND_UM[1]} um")
    top = design.um(design.core.yMax() - max(box.yMax() for box in boxes.values()))
    if top > 1.0:
        errors.append(f"grid ends {top:.3f} um below the core's north edge")
    return errors


def check_pins(design):
    errors = []
    found = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if len(pins) != 1:
            errors.append(f"{bterm.getName()} has {len(pins)} pins")
            continue
        box = pins[0].getBoxes()[0]
        if box.xMin() != design.die.xMin():
            errors.append(f"{bterm.getName()} is not on the west edge")
        if box.getTechLayer().getName() != PIN_LAYER:
            errors.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}, planned {PIN_LAYER}")
        found.append(((box.yMin() + box.yMax()) / 2, bterm.getName()))
    order = [name for _, name in sorted(found)]
    planned = planned_pin_order()
    if sorted(order) != sorted(planned):
        errors.append("ports differ from the planned list")
    elif order != planned:
        first = next(index for index, (a, b) in enumerate(zip(order, planned)) if a != b)
        errors.append(f"pin {first} from the south is {order[first]}, planned {planned[first]}")
    print(f"  {len(order)} pins")
    return errors


def check_pin_table(design, path):
    try:
        table = pin_table.read_table(path)
    except (OSError, ValueError) as error:
        return [f"cannot read the pin table: {error}"]
    placed, problems = pin_table.placed_pins(design.block)
    differences = problems + pin_table.compare(placed, table)
    print(f"  {len(placed)} pins against {len(table)} rows of {path}")
    if len(differences) > 5:
        return differences[:5] + [f"{len(differences) - 5} more differences"]
    return differences


def on_track(design, layer, box):
    grid = design.block.findTrackGrid(layer)
    if grid is None:
        return False
    if layer.getDirection() == "HORIZONTAL":
        center = (box.yMin() + box.yMax()) // 2
        patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
    else:
        center = (box.xMin() + box.xMax()) // 2
        patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
    return any((center - origin) % step == 0 and 0 <= (center - origin) // step < count
               for origin, count, step in patterns)


def check_macros(design):
    errors = []
    grid = design.tech.getManufacturingGrid()
    macros = [inst for inst in design.block.getInsts() if inst.getMaster().isBlock()]

    # Legality of each macro and of each pair
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            errors.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        core = design.core
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
                or box.yMax() > core.yMax():
            errors.append(f"{name} lies outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            errors.append(f"{name} is off the manufacturing grid")
        off_track = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
            if not on_track(design, layer, iterm.getBBox()):
                off_track.append(iterm.getMTerm().getName())
        if off_track:
            errors.append(f"{name} has {len(off_track)} pins off their tracks, first {off_track[0]}")
    for first, second in itertools.combinations(macros, 2):
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            errors.append(f"{first.getName()} overlaps {second.getName()}")

    # East column and the band
    grid_east = max(design.block.findInst(name).getBBox().xMax() for name in PARTITIONS)
    grid_west = min(design.block.findInst(name).getBBox().xMin() for name in PARTITIONS)
    grid_south = min(design.block.findInst(name).getBBox().yMin() for name in PARTITIONS)
    rows = design.instances(ROW_MEMORY)
    uniques = design.instances(UNIQUE_MEMORY)
    maps = design.instances(MAP_MEMORY)
    if len(rows) != 2 or len(uniques) != 2 or len(maps) != 1:
        return errors + [f"found {len(rows)} + {len(uniques)} + {len(maps)} memories, planned 2 + 2 + 1"]
    for inst in rows:
        if inst.getBBox().xMin() < grid_east:
            errors.append(f"{inst.getName()} is not in the east column")
        if inst.getOrient() not in ("MY", "R180"):
            errors.append(f"{inst.getName()} at {inst.getOrient()} does not face east")
    channel_west = max(inst.getBBox().xMax() for inst in rows)
    for inst in uniques:
        if inst.getBBox().xMin() <= channel_west:
            errors.append(f"{inst.getName()} is not east of the channel")
        if inst.getOrient() not in ("R0", "MX"):
            errors.append(f"{inst.getName()} at {inst.getOrient()} does not face the channel")
    for inst in maps:
        box = inst.getBBox()
        if box.yMax() > grid_south:
            errors.append(f"{inst.getName()} is not in the band")
        if box.xMin() > grid_west + design.dbu * 20:
            errors.append(f"{inst.getName()} is not at the west end of the band")
    return errors


def placed(outline, orient, shape):
    """Return a master shape in block coordinates, for R0 and MX"""
    x0, x1 = outline.xMin() + shape.xMin(), outline.xMin() + shape.xMax()
    if orient == "MX":
        return (x0, outline.yMax() - shape.yMax(), x1, outline.yMax() - shape.yMin())
    return (x0, outline.yMin() + shape.yMin(), x1, outline.yMin() + shape.yMax())


def uncovered(design, outline, orient, shapes):
    """Return a sample point of the outline, pin strip aside, that no shape covers"""
    step = int(0.5 * design.dbu)
    strip = int(PIN_STRIP_UM * design.dbu)
    y_low = outline.yMin() + (0 if orient == "MX" else strip)
    y_high = outline.yMax() - (strip if orient == "MX" else 0)
    xs = list(range(outline.xMin() + 1, outline.xMax(), step)) + [outline.xMax() - 1]
    ys = list(range(y_low + 1, y_high, step)) + [y_high - 1]
    for x in xs:
        for y in ys:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes):
                return (design.um(x), design.um(y))
    return None


def check_layers(design):
    errors = []
    layer_names = {layer.getRoutingLevel(): layer.getName() for layer in design.tech.getLayers()
                   if layer.getType() == "ROUTING"}
    low = layer_names.get(design.block.getMinRoutingLayer())
    high = layer_names.get(design.block.getMaxRoutingLayer())
    print(f"  signal routing {low} to {high}")
    if (low, high) != SIGNAL_LAYERS:
        errors.append(f"signal routing is {low} to {high}, planned {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    # Supply straps and no signal wiring above the top signal layer
    supply = {}
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.getTechLayer() is not None:
                        supply.setdefault(wire.getTechLayer().getName(), set()).add(net.getName())
        elif net.getSWires():
            errors.append(f"signal net {net.getName()} has special wiring")
        else:
            for guide in net.getGuides():
                if guide.getLayer().getRoutingLevel() > design.block.getMaxRoutingLayer():
                    errors.append(f"{net.getName()} is routed on {guide.getLayer().getName()}")
                    break
    for layer in SUPPLY_LAYERS:
        if supply.get(layer) != {"VDD", "VSS"}:
            errors.append(f"{layer} carries {sorted(supply.get(layer, []))}, planned VDD and VSS")

    # Partitions leave the block only M7 over them, outside the pin strip
    master = design.db.findMaster("trie_segment")
    for name in PARTITIONS:
        inst = design.block.findInst(name)
        outline = inst.getBBox()
        for layer in PARTITION_BLOCKED:
            shapes = []
            for shape in master.getObstructions():
                if shape.getTechLayer().getName() == layer:
                    shapes.append(placed(outline, inst.getOrient(), shape))
            for obstruction in design.block.getObstructions():
                box = obstruction.getBBox()
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            hole = uncovered(design, outline, inst.getOrient(), shapes)
            if hole:
                errors.append(f"{name} leaves {layer} open at ({hole[0]:.2f}, {hole[1]:.2f})")
        for shape in master.getObstructions():
            if shape.getTechLayer().getName() == "M7":
                errors.append(f"{name} blocks M7")
                break
    return errors


def main():
    design = Block(sys.argv[1])
    table = sys.argv[2] if len(sys.argv) > 2 else PIN_TABLE
    checks = [
        ("aspect ratio", check_aspect),
        ("partition gaps", check_gaps),
        ("partition grid", check_partitions),
        ("pin order", check_pins),
        ("pin table", lambda design: check_pin_table(design, table)),
        ("macros", check_macros),
        ("routing layers", check_layers),
    ]
    failed = 0
    for title, check in checks:
        print(f"check_block: {title}")
        try:
            errors = check(design)
        except Exception as error:
            errors = [f"check stopped: {type(error).__name__}: {error}"]
        for error in errors[:20]:
            print(f"  FAIL {error}")
        if len(errors) > 20:
            print(f"  ... {len(errors) - 20} more")
        print(f"  {'FAIL' if errors else 'PASS'} {title}")
        failed += bool(errors)
    print(f"check_block: {len(checks) - failed} of {len(checks)} checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
