"""Every n-well of a level's own cells must touch a tap cell's n-well.

Sign-off's lvs check reads n-wells inside the block's hardened partitions as reaching no
tap, although each partition passes the same check on its own stream. This check reads the
stream with KLayout, merges its n-well shapes, leaves out those wholly inside a named
partition's outline (each checked by its own sign-off) and the taps there, and fails on any
remaining n-well that no tap cell's n-well touches.
"""

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("gds", help="stream to check")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--exclude", nargs="*", default=[], help="cells whose subtrees are left out")
parser.add_argument("--taps", default="TAPCELL*", help="name pattern of the tap cells")
parser.add_argument("--well", default="1/0", help="n-well layer/datatype")
parser.add_argument("--shown", type=int, default=10, help="untapped n-wells to list")
args = parser.parse_args()


def cannot_run(message):
    print(f"wells: CANNOT RUN {message}")
    sys.exit(2)


layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    cannot_run(f"{args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    cannot_run(f"{args.gds} has no cell {args.top}")
layer, datatype = (int(part) for part in args.well.split("/"))
well_layer = layout.find_layer(layer, datatype)
if well_layer is None:
    cannot_run(f"{args.gds} has no layer {args.well}")
for name in args.exclude:
    if layout.cell(name) is None:
        cannot_run(f"{args.gds} has no cell {name} to leave out")

# Outlines of the partitions left out
outlines = kdb.Region()
for inst in top.each_inst():
    if inst.cell.name in args.exclude:
        outlines.insert(inst.bbox())

# N-wells of the level's own cells: the merged n-wells of the whole stream, less those
# that lie wholly inside a partition's outline
wells = kdb.Region(top.begin_shapes_rec(well_layer))
wells.merge()
wells = wells.not_inside(outlines)

# N-wells of the level's own tap cells
tap_shapes = top.begin_shapes_rec(well_layer)
tap_shapes.unselect_all_cells()
tap_shapes.select_cells(args.taps)
taps = kdb.Region(tap_shapes).outside(outlines)

count = wells.count()
if count == 0:
    cannot_run(f"no n-well shapes on {args.well} outside {' '.join(args.exclude) or 'nothing'}")
if taps.is_empty():
    print(f"wells: FAIL no tap cell matching {args.taps} has an n-well")
    sys.exit(1)
untapped = wells.not_interacting(taps)
left_out = f", leaving out {' '.join(args.exclude)}" if args.exclude else ""
print(f"wells: {args.gds} ({args.top}{left_out}): {count} n-wells, {taps.count()} tap n-well shapes")
if untapped.is_empty():
    print(f"wells: PASS every one of the {count} n-wells touches a tap")
    sys.exit(0)
for polygon in list(untapped.each())[:args.shown]:
    box = polygon.bbox().to_dtype(layout.dbu)
    print(f"wells: untapped n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
print(f"wells: FAIL {untapped.count()} of {count} n-wells touch no tap")
sys.exit(1)
