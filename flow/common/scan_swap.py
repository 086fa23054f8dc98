# Scan flop swap

import argparse
import re
import sys

import odb

TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
SCAN = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
OTHER_STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

parser = argparse.ArgumentParser(description="Swap every DFFHQN flop for its SDFH scan twin")
parser.add_argument("input", help="database after synthesis or floorplan")
parser.add_argument("output", help="database with scan flops")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
print(f"scan_swap: read {args.input} ({block.getName()}, {len(block.getInsts())} instances)", flush=True)

# Sort the storage cells
to_swap = []
already = 0
foreign = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if TWIN.match(name):
        to_swap.append(inst)
    elif SCAN.match(name):
        already += 1
    elif OTHER_STORAGE.match(name):
        foreign.append(f"{inst.getName()} ({name})")
if foreign:
    print(f"scan_swap: error: {len(foreign)} storage cells have no scan twin, first {foreign[0]}", file=sys.stderr)
    sys.exit(1)

# Find every twin master before the first change
twins = {}
for inst in to_swap:
    name = inst.getMaster().getName()
    if name not in twins:
        size, flavour = TWIN.match(name).groups()
        twin = db.findMaster(f"SDFHx{size}_ASAP7_75t_{flavour}")
        if twin is None:
            print(f"scan_swap: error: SDFHx{size}_ASAP7_75t_{flavour} is not in the loaded LEFs", file=sys.stderr)
            sys.exit(1)
        twins[name] = twin

# Rebuild each flop on its twin
# dbInst.swapMaster refuses masters with more pins, so each flop is destroyed and created
# again under its own name, at its own place, with its old pins reconnected.
counts = {}
for inst in to_swap:
    old_name = inst.getMaster().getName()
    twin = twins[old_name]
    if inst.isDoNotTouch():
        print(f"scan_swap: error: {inst.getName()} is dont_touch", file=sys.stderr)
        sys.exit(1)
    name = inst.getName()
    x, y = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    group = inst.getGroup()
    region = inst.getRegion()
    module = inst.getModule()
    pins = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms() if iterm.getNet()]
    odb.dbInst.destroy(inst)

    if region is None:
        scan_flop = odb.dbInst.create(block, twin, name, False, module)
    else:
        scan_flop = odb.dbInst.create(block, twin, name, region, False, module)
    scan_flop.setOrient(orient)
    scan_flop.setLocation(x, y)
    scan_flop.setPlacementStatus(status)
    if group is not None:
        group.addInst(scan_flop)
    for pin, net in pins:
        scan_flop.findITerm(pin).connect(net)

    # Park SE and SI on the flop's own QN until the chains are stitched
    # Open pins would be unconstrained endpoints for check_setup. On the scan_en port,
    # SE would form one unbuffered net of a thousand pins that the timing-driven placer
    # sees as critical (the partition placed at -844 ps of worst slack, against +132 ps
    # with SE parked).
    if scan_flop.findITerm("QN").getNet() is None:
        scan_flop.findITerm("QN").connect(odb.dbNet.create(block, f"{name}_QN_scan"))
    for pin in ("SE", "SI"):
        scan_flop.findITerm(pin).connect(scan_flop.findITerm("QN").getNet())
    counts[(old_name, twin.getName())] = counts.get((old_name, twin.getName()), 0) + 1

# Report
for (old_name, new_name), count in sorted(counts.items()):
    print(f"scan_swap: {count:6d} {old_name} -> {new_name}", flush=True)
print(f"scan_swap: {len(to_swap)} flops swapped, {already} already scan flops, "
      "SE and SI parked on QN until scan_stitch", flush=True)

odb.write_db(db, args.output)
print(f"scan_swap: wrote {args.output}", flush=True)
