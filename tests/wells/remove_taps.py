"""Write a copy of a stream with the top cell's tap instances left of an x bound removed.

The bad input for wells.py: n-wells there lose their taps, and the check must fail.
"""

import argparse
import fnmatch
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--taps", default="TAPCELL*")
parser.add_argument("--below-x", type=float, required=True, help="x bound in um")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"remove_taps: {args.gds} has no cell {args.top}")
    sys.exit(2)
doomed = [inst for inst in top.each_inst()
          if fnmatch.fnmatch(inst.cell.name, args.taps) and inst.dbbox().center().x < args.below_x]
for inst in doomed:
    inst.delete()
if not doomed:
    print(f"remove_taps: no {args.taps} instance left of x = {args.below_x} um")
    sys.exit(2)
layout.write(args.output)
print(f"remove_taps: removed {len(doomed)} tap instances left of x = {args.below_x} um, wrote {args.output}")
