#!/usr/bin/env python3
"""Merged block stream check"""

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Check that the block's stream holds the partition's own layout")
parser.add_argument("--gds", required=True, help="block stream")
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True, help="partition stream, whose top cell the block places")
parser.add_argument("--instances", type=int, required=True, help="placements of the partition in the top cell")
parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may stay empty (regular expression)")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check_gds: FAIL {message}")


def count_shapes(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            total += 1
            shapes.next()
    return total


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


# Read both streams
partition_layout = read(args.partition)
partition_tops = partition_layout.top_cells()
if len(partition_tops) != 1:
    print(f"check_gds: FAIL {args.partition} has {len(partition_tops)} top cells")
    sys.exit(1)
partition_top = partition_tops[0]
partition_shapes = count_shapes(partition_layout, partition_top)
print(f"check_gds: {args.partition}: {partition_top.name}, {partition_shapes} shapes")
block = read(args.gds)

# Check the top cell and the partition's placements
tops = [cell.name for cell in block.top_cells()]
if tops != [args.top]:
    fail(f"top cells {' '.join(tops)}, expected {args.top}")
top = block.cell(args.top)
partition = block.cell(partition_top.name)
if top is None or partition is None:
    fail(f"no cell {args.top} or {partition_top.name} in {args.gds}")
    sys.exit(1)
placements = sum(1 for instance in top.each_inst() if instance.cell.name == partition.name)
if placements != args.instances:
    fail(f"{partition.name} placed {placements} times, expected {args.instances}")

# Compare the merged partition with its own stream
merged_shapes = count_shapes(block, partition)
print(f"check_gds: {args.gds}: {partition.name} placed {placements} times, {merged_shapes} shapes, "
      f"{partition.dbbox()} against {partition_top.dbbox()}")
if merged_shapes != partition_shapes:
    fail(f"{partition.name} has {merged_shapes} shapes in the block, {partition_shapes} in its own stream")
if partition.dbbox() != partition_top.dbbox():
    fail(f"{partition.name} extent differs from its own stream")

# Reject empty cells other than the memories
empty = sorted(cell.name for cell in block.each_cell()
               if cell.is_empty() and not re.fullmatch(args.allow_empty, cell.name))
if empty:
    fail(f"{len(empty)} empty cells, first {empty[0]}")

if failures:
    print(f"check_gds: FAIL, {len(failures)} problems")
    sys.exit(1)
print(f"check_gds: PASS, {block.cells()} cells")
