#!/usr/bin/env python3
"""Block stream out"""

import argparse
import os
import re
import sys

import klayout.db as db

# Layers that the block's own wiring and grid must reach, by GDS number
WIRING_LAYERS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
    "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85,
}


def shape_counts(layout, cell, skipped):
    """Shapes per GDS layer under the cell, leaving out the skipped cells' trees"""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        if skipped:
            shapes.unselect_cells(skipped)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + total
    return counts


def routed_vias(def_file, tech_lef):
    """Uses of each technology via in the DEF's signal routes"""
    with open(tech_lef) as handle:
        names = set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M))
    with open(def_file) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    routes = text[start:text.find("\nEND NETS", start)] if start >= 0 else ""
    counts = {}
    for name in re.findall(r"\)\s+([A-Za-z]\w*)", routes):
        if name in names:
            counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file beside the DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the names of its vias")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="standard-cell GDS files")
    parser.add_argument("--partition", nargs=2, metavar=("NAME", "GDS"), required=True)
    parser.add_argument("--instances", type=int, required=True, help="expected copies of the partition")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    errors = []

    # Read the DEF with the technology's LEFs
    technology = db.Technology()
    technology.load(args.tech)
    layout = db.Layout()
    layout.read(args.def_file, technology.load_layout_options)
    top = layout.cell(args.top)
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Empty each LEF cell, keeping the vias and the DEF's own fill
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    # Standard cells from the kit
    for path in args.cells:
        print(f"gds: merging {path}")
        layout.read(path)
    kit_cells = {cell.name for cell in layout.each_cell()
                 if not cell.is_empty() and cell.cell_index() != top.cell_index()
                 and not cell.name.startswith("VIA_")}

    # Partition from its own stream
    # Its copies of the kit's cells are emptied, so that each cell keeps one set of shapes, and
    # its other cells (vias of its own DEF) are renamed, so that no block cell of the same name
    # takes their shapes.
    name, path = args.partition
    print(f"gds: merging {name} from {path}")
    partition = db.Layout()
    partition.read(path)
    if not partition.has_cell(name):
        errors.append(f"{path} has no cell {name}")
    for cell in list(partition.each_cell()):
        if cell.name == name or not layout.has_cell(cell.name):
            continue
        if cell.name in kit_cells:
            cell.clear()
        else:
            cell.name = f"{name}_{cell.name}"
    scratch = f"{args.output}.{name}.gds"
    partition.write(scratch)
    layout.read(scratch)
    os.remove(scratch)

    # Keep only the top's tree, as the stream holds one design
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)
    top = streamed.cell(args.top)

    # Check cells: none empty unless allowed, none orphaned, every partition copy present
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in streamed.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} stays empty")
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is an orphan")
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == name) \
        if streamed.has_cell(name) else 0
    print(f"gds: {copies} copies of {name}")
    if copies != args.instances:
        errors.append(f"{copies} copies of {name}, expected {args.instances}")
    if streamed.has_cell(name):
        inside = shape_counts(streamed, streamed.cell(name), [])
        print(f"gds: {name} holds {sum(inside.values())} shapes on {len(inside)} layers")
        for layer in ("M1", "V1", "M4", "V4", "M5", "M6"):
            if not inside.get((WIRING_LAYERS[layer], 0)):
                errors.append(f"{name} has no shapes on {layer}")

    # Count the block's own wiring and grid, vias included, without cells and macros
    skipped = [cell.cell_index() for cell in streamed.each_cell()
               if cell.name != args.top and not cell.name.startswith("VIA_")]
    counts = shape_counts(streamed, top, skipped)
    for layer, number in WIRING_LAYERS.items():
        total = counts.get((number, 0), 0)
        print(f"gds: {layer:3} ({number}/0) {total:9d} shapes")
        if not total:
            errors.append(f"no {layer} shapes in the block's own wiring")

    # Every via of the signal routes must be streamed. A technology file that misses its
    # LEFs loses them with only a warning.
    placed = {}
    for instance in top.each_inst():
        count = instance.size() if instance.is_regular_array() else 1
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
    for name, used in sorted(routed_vias(args.def_file, args.tech_lef).items()):
        streamed_vias = placed.get(f"VIA_{name}", 0)
        print(f"gds: via {name:8} {used:8d} in the routes, {streamed_vias:8d} streamed")
        if streamed_vias < used:
            errors.append(f"{used - streamed_vias} of {used} {name} vias are missing")

    streamed.write(args.output)
    print(f"gds: wrote {args.output}")
    for error in errors:
        print(f"gds: ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
