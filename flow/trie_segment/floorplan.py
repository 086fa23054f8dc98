# Trie segment floorplan

import collections
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import floorplan_checks  # noqa: E402

env = os.environ
design_name = env["DESIGN"]

# Signal pins along the south edge, west to east. The clock sits apart, at the middle.
PORT_ORDER = [
    "in_valid", "in_token", "in_key", "in_node_valid", "in_node", "in_match_valid", "in_match",
    "upd_valid", "upd_write", "upd_mem", "upd_addr", "upd_wdata",
    "upd_rvalid", "upd_rdata",
    "out_valid", "out_token", "out_node_valid", "out_node", "out_match_valid", "out_match",
    "rst_n", "scan_en", "test_mode", "scan_in", "scan_out",
]
CLOCK_PORT = "clk"

# Read the views and the netlist
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString(f"source {env['PLATFORM_DIR']}/liberty_suppressions.tcl")
for lib in env["SLOW_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)
design.readVerilog(env["SYNTH_NETLIST"])
design.link(design_name)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    """Stop with an error. openroad -python turns every sys.exit into status 1, so exit directly."""
    print(f"error: {message}", flush=True)
    os._exit(1)


def tcl(command):
    """Run a tool command and stop at its error"""
    if design.evalTclString(f"catch {{{command}}} tcl_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set tcl_message')}")
    return design.evalTclString("set tcl_message")


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid):
    return (value // grid) * grid


# Sum cell and macro area
memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in memories) / dbu**2
print(f"cells {cell_area:.1f} um2, {len(memories)} macros {macro_area:.1f} um2")

# Size the core from utilization and aspect ratio
utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["CORE_ASPECT"])
core_area = (cell_area + macro_area) / utilization
core_width = math.sqrt(core_area * aspect)
core_height = core_area / core_width

# Widen the core if the memory row does not fit with its channels
memory_width = memories[0].getMaster().getWidth() / dbu
channel_count = math.ceil(len(memories) / 2)
channel_min = float(env["PIN_CHANNEL_MIN"])
row_width = len(memories) * memory_width + channel_count * channel_min
if core_width < row_width:
    core_width = row_width
    core_height = core_area / core_width
    print(f"core widened to the memory row, {core_width:.2f} um")

# Put the core on the site and pin grids
site = next(lib.findSite(env["PLACE_SITE"]) for lib in block.getDb().getLibs()
            if lib.findSite(env["PLACE_SITE"]))
site_width = site.getWidth()
row_height = site.getHeight()
pin_layer = tech.getDB().getTech().findLayer(env["PIN_LAYER"])
width_grid = site_width * pin_layer.getPitch() // math.gcd(site_width, pin_layer.getPitch())
height_grid = 2 * row_height
margin = to_dbu(float(env["CORE_MARGIN"]))
core_dx = -(-to_dbu(core_width) // width_grid) * width_grid
core_dy = -(-to_dbu(core_height) // height_grid) * height_grid

# Grow the core by whole row pairs until memories flush with its north edge have their
# pins on the memory pin layer's tracks
memory_pin_grid = tech.getDB().getTech().findLayer(env["MEMORY_PIN_LAYER"]).getPitch()
memory_dy = memories[0].getMaster().getHeight()
while (margin + core_dy - memory_dy) % memory_pin_grid:
    core_dy += height_grid
die = (0, 0, core_dx + 2 * margin, core_dy + 2 * margin)
core = (margin, margin, margin + core_dx, margin + core_dy)
print(f"die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um, core {core_dx / dbu:.3f} x {core_dy / dbu:.3f} um")

tcl(
    "initialize_floorplan -die_area {%s} -core_area {%s} -site %s"
    % (" ".join(str(v / dbu) for v in die), " ".join(str(v / dbu) for v in core), env["PLACE_SITE"]))
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")


def is_clock_pin(iterm):
    return iterm.isClocked() or iterm.getSigType() == "CLOCK"


def memory_successors(memory, register_limit):
    """Memories whose address a memory's read data reaches within a few registers"""
    found = set()
    seen = set()
    queue = collections.deque()
    for iterm in memory.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            queue.append((iterm.getNet(), 0))
    while queue:
        net, registers = queue.popleft()
        if (net.getName(), registers) in seen:
            continue
        seen.add((net.getName(), registers))
        for sink in net.getITerms():
            if not sink.isInputSignal() or is_clock_pin(sink):
                continue
            inst = sink.getInst()
            master = inst.getMaster()
            if master.isBlock():
                if inst != memory and sink.getMTerm().getName().startswith(env["MEMORY_ADDRESS_PIN"]):
                    found.add(inst)
                continue
            depth = registers + (1 if master.isSequential() else 0)
            if depth > register_limit:
                continue
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    queue.append((out.getNet(), depth))
    return found


# Order the memories by data flow: each level's read data addresses the next memory
successors = {memory: memory_successors(memory, 3) for memory in memories}
incoming = {memory: 0 for memory in memories}
for memory in memories:
    for successor in successors[memory]:
        incoming[successor] += 1
ordered = []
ready = sorted((m for m in memories if incoming[m] == 0), key=lambda m: m.getName())
while ready:
    memory = ready.pop(0)
    ordered.append(memory)
    for successor in sorted(successors[memory], key=lambda m: m.getName()):
        incoming[successor] -= 1
        if incoming[successor] == 0:
            ready.append(successor)
for before, after in zip(ordered, ordered[1:]):
    if after not in successors[before]:
        fail(f"no data path from {before.getName()} to {after.getName()}, cannot order the memories")
if len(ordered) != len(memories):
    fail("the memories form a loop, cannot order them")
for level, memory in enumerate(ordered, 1):
    print(f"memory {level}: {memory.getName()}")

# Place the memories along the north edge, in MY and R0 pairs around shared pin channels
memory_dx = memories[0].getMaster().getWidth()
channel = snap((core_dx - len(memories) * memory_dx) // channel_count, site_width)
memory_y = core[3] - memory_dy
x = core[0]
channels = []
for index, memory in enumerate(ordered):
    if index % 2 == 0:
        memory.setOrient("MY")
        memory.setLocation(x, memory_y)
        x += memory_dx
        channels.append((x, x + channel))
        x += channel
    else:
        memory.setOrient("R0")
        memory.setLocation(x, memory_y)
        x += memory_dx
    memory.setPlacementStatus("FIRM")
print(f"pin channels {channel / dbu:.3f} um")

# Cut rows around the memories and insert taps
halo = float(env["MACRO_HALO"])
tcl(
    f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAP_CELL']} "
    f"-endcap_master {env['TAP_CELL']} -halo_width_x {halo} -halo_width_y {halo}")

# Keep placement out of the pin channels
for left, right in channels:
    blockage = odb.dbBlockage_create(block, left, memory_y - to_dbu(halo), right, core[3])
    blockage.setSoft()

# Build the power grid
tcl(f"source {env['PDN_TCL']}")

# Place signal pins on the south edge in table order, clock at the middle
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}


def bit_order(name):
    base, _, rest = name.partition("[")
    return base, -int(rest.rstrip("]")) if rest else 0


ordered_pins = []
for base in PORT_ORDER:
    bits = sorted((name for name in ports if bit_order(name)[0] == base), key=bit_order)
    if not bits:
        fail(f"port {base} is missing")
    ordered_pins += bits
unplaced = set(ports) - set(ordered_pins) - {CLOCK_PORT}
if unplaced:
    fail(f"ports without a place: {' '.join(sorted(unplaced))}")

# Use the pin layer's own tracks within the core span, the clock on the one nearest the middle
grid = block.findTrackGrid(pin_layer)
tracks = sorted(x for x in set(grid.getGridX()) if core[0] <= x <= core[2])
middle = min(range(len(tracks)), key=lambda index: abs(tracks[index] - die[2] // 2))
clock_gap = int(env["CLOCK_PIN_GAP_TRACKS"])
signal_tracks = [x for index, x in enumerate(tracks) if abs(index - middle) > clock_gap]
step = len(signal_tracks) // len(ordered_pins)
if step < 1:
    fail(f"{len(ordered_pins)} pins do not fit on {len(signal_tracks)} tracks")
start = (len(signal_tracks) - step * (len(ordered_pins) - 1)) // 2
pin_depth = float(env["PIN_DEPTH"])
pin_width = pin_layer.getWidth() / dbu
placements = [(CLOCK_PORT, tracks[middle])]
placements += [(name, signal_tracks[start + index * step]) for index, name in enumerate(ordered_pins)]
for name, x in placements:
    tcl(
        f"place_pin -pin_name {{{name}}} -layer {pin_layer.getName()} "
        f"-location {{{x / dbu:.3f} {pin_depth / 2:.3f}}} -pin_size {{{pin_width} {pin_depth}}} "
        f"-force_to_die_boundary -placed_status")
print(f"{len(placements)} pins every {step} tracks of {pin_layer.getName()}")

# Check macros and supplies
errors = floorplan_checks.macro_errors(block, memory_pin_grid)
errors += floorplan_checks.supply_errors(block)
for net in ("VDD", "VSS"):
    if design.evalTclString(f"catch {{check_power_grid -net {net}}}") != "0":
        errors.append(f"check_power_grid failed on {net}")
for message in errors:
    print(f"error: {message}")
if errors:
    fail(f"floorplan has {len(errors)} problems")

design.writeDb(env["OUTPUT"])
print(f"wrote {env['OUTPUT']}")
