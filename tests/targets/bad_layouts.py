# Bad layouts for the target checks

import sys

import odb
from openroad import Design, Tech

kind, source, target = sys.argv[1:4]
tech_views = Tech()
design = Design(tech_views)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Widen the die to the east
if kind == "wide":
    die = block.getDieArea()
    grow = int(float(sys.argv[4]) * dbu)
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax()))
    print(f"bad_layouts: die widened by {sys.argv[4]} um")

# Move instances east
elif kind == "move":
    shift = int(float(sys.argv[4]) * dbu)
    for name in sys.argv[5:]:
        inst = block.findInst(name)
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + shift, y)
        inst.setPlacementStatus(status)
        print(f"bad_layouts: {name} moved {sys.argv[4]} um east")

# Swap every second logic cell to its SLVT twin
elif kind == "slvt":
    database = block.getDb()
    swapped = 0
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    for inst in cells[::2]:
        name = inst.getMaster().getName()
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin and twin.getName() != name and inst.swapMaster(twin):
            swapped += 1
    print(f"bad_layouts: {swapped} of {len(cells)} cells swapped to SLVT")
    if not swapped:
        sys.exit(1)

else:
    sys.exit(f"bad_layouts: unknown kind {kind}")

design.writeDb(target)
print(f"bad_layouts: wrote {target}")
