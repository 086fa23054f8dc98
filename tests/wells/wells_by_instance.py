"""N-wells by partition instance"""

import argparse
import fnmatch
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="block stream")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--partition", required=True, help="cell of the hardened partition")
parser.add_argument("--taps", default="TAPCELL*", help="name pattern of the tap cells")
parser.add_argument("--well", default="1/0", help="n-well layer/datatype")
parser.add_argument("--point", action="append", default=[], metavar="X,Y",
                    help="a point in um to place among the n-wells (repeatable)")
parser.add_argument("--shown", type=int, default=5, help="n-wells with no top-cell tap to list")
parser.add_argument("--transistors", action="store_true",
                    help="split each location's n-wells by whether they hold a transistor")
parser.add_argument("--active", default="11/0", help="active layer/datatype")
parser.add_argument("--gate", default="7/0", help="gate layer/datatype")
args = parser.parse_args()


def cannot_run(message):
    print(f"wells_by_instance: CANNOT RUN {message}")
    sys.exit(2)


# Read the stream
print(f"wells_by_instance: reading {args.gds}")
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    cannot_run(f"{args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    cannot_run(f"{args.gds} has no cell {args.top}")
partition = layout.cell(args.partition)
if partition is None:
    cannot_run(f"{args.gds} has no cell {args.partition}")
layer, datatype = (int(part) for part in args.well.split("/"))
well_layer = layout.find_layer(layer, datatype)
if well_layer is None:
    cannot_run(f"{args.gds} has no layer {args.well}")
dbu = layout.dbu

# Find the partition instances and their names
# The DEF reader keeps each instance's name as GDS property 1.
instances = []
transforms = []
for inst in top.each_inst():
    if inst.cell.cell_index() != partition.cell_index():
        continue
    name = dict(layout.properties(inst.prop_id)).get(1) if inst.prop_id else None
    for index, trans in enumerate(inst.cell_inst.each_cplx_trans()):
        box = partition.bbox().transformed(trans)
        transforms.append(trans)
        label = name if name and inst.size() == 1 else f"{name or args.partition}[{index}]"
        instances.append((label, box))
if not instances:
    cannot_run(f"{args.top} places no {args.partition}")
instances.sort(key=lambda item: (item[1].left, item[1].bottom))
outlines = kdb.Region()
for label, box in instances:
    outlines.insert(box)
    area = box.to_dtype(dbu)
    print(f"wells_by_instance: {label} at {area.left:.3f},{area.bottom:.3f} to {area.right:.3f},{area.top:.3f} um")

# Split the n-well shapes by level
print("wells_by_instance: merging n-wells")
inner_wells = kdb.Region(partition.begin_shapes_rec(well_layer))
partition_wells = kdb.Region()
for trans in transforms:
    partition_wells.insert(inner_wells.transformed(trans))
block_shapes = top.begin_shapes_rec(well_layer)
block_shapes.unselect_cells(args.partition)
block_wells = kdb.Region(block_shapes)
wells = (partition_wells + block_wells).merged()
if wells.is_empty():
    cannot_run(f"no n-well shapes on {args.well}")

# Collect the tap n-wells, in every cell and in the top cell alone
all_tap_shapes = top.begin_shapes_rec(well_layer)
all_tap_shapes.unselect_all_cells()
all_tap_shapes.select_cells(args.taps)
all_taps = kdb.Region(all_tap_shapes)
top_taps = kdb.Region()
top_tap_count = 0
tap_wells = {}
for inst in top.each_inst():
    if not fnmatch.fnmatch(inst.cell.name, args.taps):
        continue
    top_tap_count += inst.size()
    if inst.cell_index not in tap_wells:
        tap_wells[inst.cell_index] = kdb.Region(inst.cell.begin_shapes_rec(well_layer))
    for trans in inst.cell_inst.each_cplx_trans():
        top_taps.insert(tap_wells[inst.cell_index].transformed(trans))
print(f"wells_by_instance: {wells.count()} merged n-wells, {all_taps.count()} tap n-well shapes, "
      f"{top_tap_count} tap instances in {args.top}")
if all_taps.is_empty():
    cannot_run(f"no cell matching {args.taps} has an n-well")

# Count the merged n-wells by location
rows = []
for label, box in instances:
    rows.append((label, wells.inside(kdb.Region(box))))
rows.append(("block", wells.outside(outlines)))
rows.append(("straddling", wells.overlapping(outlines).not_inside(outlines)))

print(f"{'location':12} {'n-wells':>8} {'any tap':>8} {'top tap':>8} {'inner taps only':>16} "
      f"{'no tap':>8} {'joined':>8}")
totals = [0] * 6
for label, group in rows:
    figures = (
        group.count(),
        group.interacting(all_taps).count(),
        group.interacting(top_taps).count(),
        group.interacting(all_taps).not_interacting(top_taps).count(),
        group.not_interacting(all_taps).count(),
        group.interacting(partition_wells).interacting(block_wells).count(),
    )
    totals = [total + figure for total, figure in zip(totals, figures)]
    print(f"{label:12} " + " ".join(f"{figure:{width}d}" for figure, width in zip(figures, (8, 8, 8, 16, 8, 8))))
print(f"{'total':12} " + " ".join(f"{figure:{width}d}" for figure, width in zip(totals, (8, 8, 8, 16, 8, 8))))
if totals[0] != wells.count():
    cannot_run(f"the table holds {totals[0]} of {wells.count()} n-wells")

# List n-wells with no top-cell tap
untapped = wells.not_interacting(top_taps)
print(f"wells_by_instance: {untapped.count()} n-wells touch no tap of {args.top}")
for polygon in list(untapped.each())[:args.shown]:
    box = polygon.bbox().to_dtype(dbu)
    print(f"wells_by_instance:   centre {box.center().x:.3f},{box.center().y:.3f} um, "
          f"{box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")

# Split n-wells by whether they hold a transistor
# A transistor is gate over active outside the tap cells. Fillers and taps draw n-well
# but no transistor, so their n-wells need no tap of their own.
if args.transistors:
    def find(spec):
        layer, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            cannot_run(f"{args.gds} has no layer {spec}")
        return index

    def transistors_in(cell, leave_out):
        shapes = {}
        for spec in (args.active, args.gate):
            iterator = cell.begin_shapes_rec(find(spec))
            iterator.unselect_cells(args.taps)
            if leave_out:
                iterator.unselect_cells(leave_out)
            shapes[spec] = kdb.Region(iterator)
        return shapes[args.active] & shapes[args.gate]

    print("wells_by_instance: finding transistors (gate over active, tap cells left out)")
    inner_transistors = transistors_in(partition, None)
    transistors = transistors_in(top, args.partition)
    for trans in transforms:
        transistors.insert(inner_transistors.transformed(trans))
    if transistors.is_empty():
        cannot_run(f"no gate {args.gate} over active {args.active} in {args.top}")

    print(f"{'location':12} {'n-wells':>8} {'no transistor':>14} {'transistors':>12} "
          f"{'with top tap':>13} {'inner taps only':>16} {'no tap':>8}")
    sums = [0] * 6
    for label, group in rows:
        holding = group.interacting(transistors)
        figures = (
            group.count(),
            group.not_interacting(transistors).count(),
            holding.count(),
            holding.interacting(top_taps).count(),
            holding.interacting(all_taps).not_interacting(top_taps).count(),
            holding.not_interacting(all_taps).count(),
        )
        sums = [total + figure for total, figure in zip(sums, figures)]
        print(f"{label:12} " + " ".join(f"{figure:{width}d}" for figure, width in zip(figures, (8, 14, 12, 13, 16, 8))))
    print(f"{'total':12} " + " ".join(f"{figure:{width}d}" for figure, width in zip(sums, (8, 14, 12, 13, 16, 8))))
    if sums[0] != wells.count() or sums[1] + sums[2] != sums[0]:
        cannot_run(f"the transistor table holds {sums[0]} of {wells.count()} n-wells")
    print(f"wells_by_instance: {sums[2]} n-wells hold a transistor, {sums[1]} hold none; "
          f"{sums[2] - sums[3]} of those with a transistor touch no tap of {args.top}")
    if sums[5]:
        print(f"wells_by_instance: FAIL {sums[5]} n-wells hold a transistor and touch no tap at all")
        sys.exit(1)

# Place the given points
for point in args.point:
    x, y = (float(part) for part in point.split(","))
    probe = kdb.Region(kdb.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(dbu))
    hits = wells.interacting(probe)
    if hits.is_empty():
        print(f"wells_by_instance: point {x:.3f},{y:.3f} um lies on no n-well")
        continue
    for polygon in hits.each():
        single = kdb.Region(polygon)
        box = polygon.bbox().to_dtype(dbu)
        location = next((label for label, group in rows if not group.interacting(single).is_empty()), "?")
        print(f"wells_by_instance: point {x:.3f},{y:.3f} um on the n-well "
              f"{box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um in {location}, "
              f"any tap {'yes' if single.interacting(all_taps).count() else 'no'}, "
              f"top tap {'yes' if single.interacting(top_taps).count() else 'no'}"
              + (f", transistor {'yes' if single.interacting(transistors).count() else 'no'}"
                 if args.transistors else ""))

# Fail on n-wells that no tap of any level touches
if totals[4]:
    print(f"wells_by_instance: FAIL {totals[4]} of {totals[0]} n-wells touch no tap at all")
    sys.exit(1)
print(f"wells_by_instance: PASS every one of the {totals[0]} n-wells touches a tap")
