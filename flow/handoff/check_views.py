#!/usr/bin/env python3
"""Block hand-off view check"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Report and check the block's abstract and timing models")
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True, help="Verilog netlist whose top module gives the ports")
parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE",
                    help="timing models, slowest corner first")
parser.add_argument("--top", default="fib_lookup")
parser.add_argument("--pin-edge", choices=("west", "east", "south", "north"), default="west")
parser.add_argument("--top-obstruction", default="M7", help="highest routing layer that must be blocked")
parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
parser.add_argument("--clock-pins", nargs="+", default=["clk"])
args = parser.parse_args()

errors = []


def error(message):
    errors.append(message)
    print(f"check_views: FAIL {message}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# Read the abstract
size = None
pins = {}
obstructions = collections.Counter()
section = None
pin = None
layer = None
with open(args.lef) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "MACRO" and fields[1] != args.top:
            error(f"{args.lef}: macro {fields[1]}, expected {args.top}")
        elif fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            section = "pin"
            pin = pins.setdefault(fields[1], {"use": "SIGNAL", "rects": []})
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "USE" and section == "pin":
            pin["use"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            rect = tuple(float(value) for value in fields[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                obstructions[layer] += 1
        elif fields[0] == "END" and len(fields) == 1 and section == "obs":
            section = None
if size is None or not pins:
    print(f"check_views: FAIL {args.lef} has no macro size or no pins")
    sys.exit(1)

# Report the abstract by layer
print(f"check_views: {args.lef}: {args.top} {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
by_layer = collections.defaultdict(collections.Counter)
for name, data in pins.items():
    for pin_layer, _ in data["rects"]:
        by_layer[pin_layer][data["use"]] += 1
layers = sorted(set(by_layer) | set(obstructions), key=lambda name: (layer_number(name) is None, layer_number(name) or 0, name))
uses = ["SIGNAL", "CLOCK", "POWER", "GROUND"]
print(f"  {'layer':8}" + "".join(f"{use.lower() + ' pins':>14}" for use in uses) + f"{'obstructions':>14}")
for name in layers:
    print(f"  {name:8}" + "".join(f"{by_layer[name][use]:>14}" for use in uses) + f"{obstructions[name]:>14}")

# Check that every signal pin sits on its edge
edge_test = {
    "west": lambda rect: rect[0] == 0.0,
    "east": lambda rect: rect[2] == size[0],
    "south": lambda rect: rect[1] == 0.0,
    "north": lambda rect: rect[3] == size[1],
}[args.pin_edge]
signal_pins = {name for name, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
off_edge = sorted(name for name in signal_pins
                  if not pins[name]["rects"] or not all(edge_test(rect) for _, rect in pins[name]["rects"]))
if off_edge:
    error(f"{len(off_edge)} signal pins not on the {args.pin_edge} edge, first {off_edge[0]}")

# Require obstructions on every routing layer up to the top one and none above
top = layer_number(args.top_obstruction)
routing = {layer_number(name) for name in obstructions if layer_number(name) is not None}
missing = [f"M{number}" for number in range(1, top + 1) if number not in routing]
if missing:
    error(f"no obstruction on {' '.join(missing)}")
above = [f"M{number}" for number in sorted(routing) if number > top]
if above:
    error(f"obstructions above {args.top_obstruction} on {' '.join(above)}")

# Require the clock pin to be marked as one
clock_uses = {name: data["use"] for name, data in pins.items() if name in args.clock_pins}
for name in args.clock_pins:
    if clock_uses.get(name) != "CLOCK":
        error(f"pin {name} is USE {clock_uses.get(name, 'missing')}, expected CLOCK")

# Check the supply pin layers
for use in ("POWER", "GROUND"):
    supply = {pin_layer for data in pins.values() if data["use"] == use for pin_layer, _ in data["rects"]}
    if supply != set(args.supply_layers):
        error(f"{use.lower()} pins on {' '.join(sorted(supply)) or 'no layer'}, "
              f"expected {' '.join(args.supply_layers)}")

# Read the ports of the netlist's top module
ports = set()
declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
in_top = False
with open(args.netlist) as handle:
    for line in handle:
        if line.startswith(f"module {args.top} ") or line.startswith(f"module {args.top}("):
            in_top = True
            continue
        if not in_top:
            continue
        match = declaration.match(line)
        if match:
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
        elif ports and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+[A-Za-z_\\])", line):
            break
if not ports:
    error(f"{args.netlist}: no ports of module {args.top}")
elif ports != signal_pins:
    difference = sorted(ports ^ signal_pins)
    error(f"netlist and abstract disagree on {len(difference)} ports, first {difference[0]}")
else:
    print(f"check_views: {len(ports)} netlist ports match the abstract's signal pins")


# Read one timing model
def read_liberty(path):
    model = {"pins": {}, "clock_tree": {}}
    pin = None
    timing = None
    table = None
    pattern_pin = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
    with open(path) as handle:
        for line in handle:
            match = pattern_pin.match(line)
            if match:
                pin = model["pins"].setdefault(match.group(1), {"direction": None, "arcs": []})
                continue
            if re.match(r"^\s*bus\(", line):
                pin = None
                continue
            if pin is None:
                continue
            match = re.match(r"^\s*direction\s*:\s*(\w+)", line)
            if match:
                pin["direction"] = match.group(1)
                continue
            if re.match(r"^\s*timing\(\)\s*\{", line):
                timing = {"related": None, "type": None}
                pin["arcs"].append(timing)
                continue
            match = re.match(r'^\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match and timing is not None:
                timing["related"] = match.group(1)
                continue
            match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
            if match and timing is not None:
                timing["type"] = match.group(1)
                continue
            match = re.match(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'^\s*values\("([^"]*)"', line)
            if match and table and timing is not None:
                timing[table] = [float(value) for value in match.group(1).split(",")]
                table = None
    return model


# Report the worst arcs of each corner
worst_outputs = []
for item in args.liberty:
    corner, _, path = item.partition("=")
    if not path:
        error(f"--liberty {item}: expected CORNER=FILE")
        continue
    try:
        model = read_liberty(path)
    except OSError as problem:
        error(f"{path}: {problem.strerror}")
        continue
    model_pins = set(model["pins"])
    if model_pins - {"VDD", "VSS"} != signal_pins:
        difference = sorted((model_pins - {"VDD", "VSS"}) ^ signal_pins)
        error(f"{corner}: model and abstract disagree on {len(difference)} pins, first {difference[0] if difference else '?'}")
    clock_to_output = []
    setup = []
    hold = []
    tree = {}
    for name, data in model["pins"].items():
        for arc in data["arcs"]:
            if arc["type"] == "rising_edge":
                for edge in ("cell_rise", "cell_fall"):
                    if edge in arc:
                        clock_to_output.append((arc[edge][0], name, edge[5:]))
            elif arc["type"] in ("setup_rising", "hold_rising"):
                target = setup if arc["type"] == "setup_rising" else hold
                for edge in ("rise_constraint", "fall_constraint"):
                    if edge in arc:
                        target.append((max(arc[edge]), name, edge[:4]))
            elif arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
                values = arc.get("cell_rise", []) + arc.get("cell_fall", [])
                if values:
                    tree[arc["type"][:3]] = max(values) if arc["type"].startswith("max") else min(values)
    outputs = {name for name, data in model["pins"].items() if data["direction"] == "output"}
    clocked = {name for _, name, _ in clock_to_output}
    if outputs - clocked:
        error(f"{corner}: {len(outputs - clocked)} outputs without a clock-to-output arc, first {sorted(outputs - clocked)[0]}")
    if not clock_to_output or not setup:
        error(f"{corner}: {path} has no clock-to-output or no setup arc")
        continue
    if min(clock_to_output)[0] <= 0.0:
        error(f"{corner}: clock-to-output {min(clock_to_output)[0]:.1f} ps on {min(clock_to_output)[1]}")
    late = max(clock_to_output)
    worst_setup = max(setup)
    worst_hold = max(hold) if hold else (float("nan"), "none", "")
    print(f"check_views: {corner}: {len(clock_to_output)} clock-to-output and {len(setup)} setup tables; "
          f"clock-to-output {late[0]:.1f} ps ({late[1]} {late[2]}, lightest load), "
          f"setup {worst_setup[0]:.1f} ps ({worst_setup[1]} {worst_setup[2]}), "
          f"hold {worst_hold[0]:.1f} ps ({worst_hold[1]} {worst_hold[2]}), "
          f"clock tree {tree.get('min', float('nan')):.1f} to {tree.get('max', float('nan')):.1f} ps")
    worst_outputs.append((corner, late[0]))

# Check that the corners run from slow to fast
for (slower, slower_delay), (faster, faster_delay) in zip(worst_outputs, worst_outputs[1:]):
    if faster_delay >= slower_delay:
        error(f"worst clock-to-output {faster_delay:.1f} ps at {faster} is not below {slower_delay:.1f} ps at {slower}")

if errors:
    print(f"check_views: FAIL, {len(errors)} problems")
    sys.exit(1)
print("check_views: PASS")
