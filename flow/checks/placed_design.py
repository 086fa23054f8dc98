# Placed design against floorplan and scan targets

import fnmatch
import os
import re
import sys
import tomllib

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import pin_table  # noqa: E402

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("TAPCELL*", "FILLER*", "DECAP*")

database, targets_path = sys.argv[1], sys.argv[2]
with open(targets_path, "rb") as handle:
    targets = tomllib.load(handle)

tech_views = Tech()
design = Design(tech_views)
design.readDb(database)
block = design.getBlock()
tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def um(value):
    return value / dbu


def um2(value):
    return value / dbu / dbu


def is_physical(inst):
    master = inst.getMaster()
    return master.getType() in PHYSICAL_TYPES or any(
        fnmatch.fnmatch(master.getName(), pattern) for pattern in PHYSICAL_NAMES)


def bit_key(name):
    base, _, rest = name.partition("[")
    return base, -int(rest.rstrip("]")) if rest else 0


print(f"checking {database} against {targets_path}")
cells = [inst for inst in instances if not inst.getMaster().isBlock() and not is_physical(inst)]
macros = [inst for inst in instances if inst.getMaster().isBlock()]

# Check that everything is placed
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
record("placed", not unplaced, f"{len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")

# Check utilization and aspect ratio
size = targets.get("size", {})
if "utilization" in size:
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilization = (cell_area + macro_area) / core.area()
    record("utilization", abs(utilization - size["utilization"]) <= size["utilization_tolerance"],
           f"{100 * utilization:.1f}% (cells {um2(cell_area):.0f} um2, macros {um2(macro_area):.0f} um2, "
           f"core {um2(core.area()):.0f} um2), target {100 * size['utilization']:.0f}% "
           f"+/- {100 * size['utilization_tolerance']:.0f}")
if "aspect" in size:
    aspect = die.dx() / die.dy()
    record("aspect", abs(aspect - size["aspect"]) <= size["aspect_tolerance"],
           f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um is {aspect:.2f}:1, target {size['aspect']}:1 "
           f"+/- {size['aspect_tolerance']}")

# Check hardened partitions: orientation and the gaps between neighbours
partitions = targets.get("partitions")
if partitions:
    found = {}
    for name, orientation in partitions["orientations"].items():
        inst = block.findInst(name)
        record(f"partition {name}", inst is not None and inst.getOrient() == orientation,
               f"{inst.getOrient() if inst else 'missing'}, target {orientation}")
        if inst:
            found[name] = inst.getBBox()
    names = sorted(found)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = found[first], found[second]
            if a.yMin() < b.yMax() and b.yMin() < a.yMax():
                gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
                low, high = min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())
                between = [other for other, box in found.items() if box.xMin() >= low and box.xMax() <= high]
            elif a.xMin() < b.xMax() and b.xMin() < a.xMax():
                gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
                low, high = min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())
                between = [other for other, box in found.items() if box.yMin() >= low and box.yMax() <= high]
            else:
                continue
            if between:
                continue
            record(f"gap {first} {second}", 0 <= um(gap) <= partitions["max_gap_um"],
                   f"{um(gap):.2f} um, at most {partitions['max_gap_um']}")

# Check memory order, orientation and edge
memories = targets.get("memories")
if memories:
    placed = sorted((inst for inst in macros if inst.getMaster().getName() == memories["master"]),
                    key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName().replace("\\", "") for inst in placed]
    order_ok = len(names) == len(memories["order"]) and all(
        fnmatch.fnmatch(name, pattern) for name, pattern in zip(names, memories["order"]))
    record("memory order", order_ok, "west to east " + ", ".join(names))
    orientations = [inst.getOrient() for inst in placed]
    record("memory orientation", orientations == memories["orientations"], " ".join(orientations))
    if memories["edge"] == "north":
        off_edge = [inst.getName() for inst in placed if inst.getBBox().yMax() != core.yMax()]
        record("memory edge", not off_edge, f"{len(off_edge)} memories not flush with the north core edge")

    # Keep-out halo: no cell of the netlist within the halo of a memory
    halo = int(memories["halo_um"] * dbu)
    intruders = []
    for macro in placed:
        box = macro.getBBox()
        for inst in cells:
            cell = inst.getBBox()
            if (cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax()
                    and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax()):
                intruders.append(inst.getName())
    record("memory halo", not intruders,
           f"{len(intruders)} cells within {memories['halo_um']} um of a memory {' '.join(intruders[:5])}")

    # Pin channels: the space that each pin edge faces, up to the next memory or the core edge
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for index, inst in enumerate(placed):
        if inst.getOrient() != "MY":
            continue
        box = inst.getBBox()
        left = box.xMax()
        right = placed[index + 1].getBBox().xMin() if index + 1 < len(placed) else core.xMax()
        width = um(right - left)
        covered = any(b.xMin() <= left + halo and b.xMax() >= right - halo and b.yMax() >= box.yMax() - halo
                      and b.yMin() <= box.yMin() for b in soft)
        inside = [cell.getName() for cell in cells if cell.getBBox().xMin() < right and cell.getBBox().xMax() > left
                  and cell.getBBox().yMax() > box.yMin()
                  and not re.match(r"(BUF|INV|HB)", cell.getMaster().getName())]
        record(f"channel after {names[index]}",
               width >= memories["channel_min_um"] and covered and not inside,
               f"{width:.2f} um (min {memories['channel_min_um']}), soft blockage "
               f"{'present' if covered else 'missing'}, {len(inside)} logic cells inside")

# Check pin side, layer, grid and order
pins = targets.get("pins")
if pins:
    layer = tech.findLayer(pins["layer"])
    pitch = layer.getPitch()
    grid = block.findTrackGrid(layer)
    origins = grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()
    track_offset = min(origins) % pitch
    placed_pins = {}
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{bterm.getName()} has no pin")
            continue
        box = boxes[0]
        centre = (box.xMin() + box.xMax()) // 2
        placed_pins[bterm.getName()] = centre
        if box.getTechLayer().getName() != pins["layer"]:
            problems.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
        if pins["side"] == "south" and box.yMin() != die.yMin():
            problems.append(f"{bterm.getName()} is not on the south edge")
        if (centre - track_offset) % pitch:
            problems.append(f"{bterm.getName()} at x = {um(centre):.3f} is off the {pins['layer']} tracks")
    record("pin side and grid", not problems,
           f"{len(placed_pins)} pins on {pins['side']} {pins['layer']} tracks; " + "; ".join(problems[:5]))

    expected = []
    for base in pins["order"]:
        expected += sorted((name for name in placed_pins if bit_key(name)[0] == base), key=bit_key)
    actual = sorted((name for name in placed_pins if name != pins["clock"]), key=lambda name: placed_pins[name])
    mismatch = next((i for i, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    order_ok = actual == expected
    detail = "table order, west to east" if order_ok else (
        f"position {mismatch}: found {actual[mismatch]}, expected {expected[mismatch]}"
        if mismatch is not None else f"{len(actual)} pins, {len(expected)} expected")
    record("pin order", order_ok, detail)

    if pins["clock"] in placed_pins:
        middle = (die.xMin() + die.xMax()) / 2
        distance = abs(placed_pins[pins["clock"]] - middle) / dbu
        record("clock pin", distance <= pins["clock_middle_tolerance_um"],
               f"{pins['clock']} {distance:.3f} um from the middle of the edge")
    else:
        record("clock pin", False, f"{pins['clock']} has no pin")

    supply_layers = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                     for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    record("supply pins", supply_layers == {pins["supply_layer"]},
           f"on {' '.join(sorted(supply_layers)) or 'no layer'}")

    # Compare every pin with the committed table, or with the table given as third argument
    if len(sys.argv) > 3:
        table_path = sys.argv[3]
    elif "table" in pins:
        table_path = os.path.normpath(os.path.join(os.path.dirname(targets_path), pins["table"]))
    else:
        table_path = None
    if table_path is None:
        record("pin table", False, f"no table named in [pins] of {targets_path}")
    else:
        try:
            table = pin_table.read_table(table_path)
        except (OSError, ValueError) as error:
            record("pin table", False, f"cannot read the table: {error}")
        else:
            placed_table, problems = pin_table.placed_pins(block)
            differences = problems + pin_table.compare(placed_table, table)
            record("pin table", not differences,
                   f"{len(placed_table)} pins against {len(table)} rows of {table_path}"
                   + (f", {len(differences)} differences: " + "; ".join(differences[:5]) if differences else ""))

# Check routing layers
routing = targets.get("routing")
if routing:
    levels = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel()}
    found = (levels.get(block.getMinRoutingLayer()), levels.get(block.getMaxRoutingLayer()))
    record("routing layers", found == (routing["min_layer"], routing["max_layer"]),
           f"{found[0]} to {found[1]}")

# Check scan ports and scan-ready flops
scan = targets.get("scan")
if scan:
    missing = [name for name in scan["ports"] if block.findBTerm(name) is None]
    record("scan ports", not missing, f"missing {' '.join(missing)}" if missing else "all present")
    flops = [inst for inst in cells if inst.getMaster().isSequential()
             and not inst.getMaster().getName().startswith("ICG")]
    foreign = sorted({inst.getMaster().getName() for inst in flops
                      if not any(fnmatch.fnmatch(inst.getMaster().getName(), p) for p in scan["flops"])})
    record("scan flops", not foreign, f"{len(flops)} flops, without a scan twin: {' '.join(foreign) or 'none'}")

# Check the SLVT share
share_targets = targets.get("cells")
if share_targets:
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells)
    record("slvt share", share <= share_targets["slvt_max_share"],
           f"{slvt} of {len(cells)} cells ({100 * share:.1f}%), at most {100 * share_targets['slvt_max_share']:.0f}%")

# Report. Only a failure exits here, because openroad -python turns every sys.exit into status 1.
passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed", flush=True)
if passed != len(results):
    os._exit(1)
