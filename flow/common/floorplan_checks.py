"""Floorplan legality checks"""

import itertools


def macro_errors(block, grid_y):
    """Return messages for macros that overlap, leave the core or miss the pin grid"""
    errors = []
    tech = block.getDb().getTech()
    manufacturing_grid = tech.getManufacturingGrid()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Check each macro alone
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"{name} is not fixed ({inst.getPlacementStatus()})")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            errors.append(f"{name} lies outside the core")
        x, y = inst.getLocation()
        if x % manufacturing_grid or y % manufacturing_grid:
            errors.append(f"{name} is off the manufacturing grid at ({x}, {y})")
        if y % grid_y:
            errors.append(f"{name} at y = {y} puts its pins off the track grid ({grid_y})")

    # Check pairs for overlap
    for first, second in itertools.combinations(macros, 2):
        a, b = first.getBBox(), second.getBBox()
        if (a.xMin() < b.xMax() and b.xMin() < a.xMax()
                and a.yMin() < b.yMax() and b.yMin() < a.yMax()):
            errors.append(f"{first.getName()} overlaps {second.getName()}")
    return errors


def supply_errors(block):
    """Return messages for supply pins of cells and macros that reach no net"""
    errors = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                errors.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected")
            elif net.getSigType() != iterm.getSigType():
                errors.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on {net.getName()}")
    return errors
