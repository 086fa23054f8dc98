#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
EMPTY_INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\(\s*\)\s*;[ \t]*\n", re.M)
INSTANCE_BODY = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
parser.add_argument("--netlist", required=True, help="Verilog netlist of the level (write_verilog)")
parser.add_argument("--chains", required=True, help="chain order file from scan_stitch.py")
parser.add_argument("--top", required=True, help="module name of the level")
parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST,CHAINS",
                    help="stitched netlist and chain file of a hardened partition")
parser.add_argument("--work", required=True, help="folder for the testbench and simulation")
parser.add_argument("--clock", default="clk")
parser.add_argument("--hold", nargs="*", default=["scan_en=1", "test_mode=1", "rst_n=1"], metavar="PORT=VALUE",
                    help="inputs held during shift; every other input is 0")
parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
parser.add_argument("--snapshots", type=int, default=16, help="last cycles at which every flop is compared")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and for simulation")
args = parser.parse_args()


def say(message):
    print(f"shift_check: {message}", flush=True)


def cannot_run(message):
    say(f"ERROR {message}")
    sys.exit(2)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            tokens = line.split()
            if len(tokens) < 2:
                cannot_run(f"{path}: chain line without ports")
            chains.append({"in": tokens[0], "out": tokens[-1], "members": tokens[1:-1]})
    if not chains:
        cannot_run(f"{path}: no chains")
    return chains


def physical_only(master):
    flavour = CELL.match(master)
    return flavour is not None and f"{flavour.group(1)}_ASAP7_75t_R" in PHYSICAL_ONLY


# Drop the kit's physical-only cells from a netlist
# Taps, fill and decaps have no pins, and a final netlist holds hundreds of thousands of them,
# so they are taken out of a copy in the work folder rather than given empty models.
def strip_physical(path, label):
    removed = {}

    def drop(match):
        if not physical_only(match.group(1)):
            return match.group(0)
        removed[match.group(1)] = removed.get(match.group(1), 0) + 1
        return ""

    text = EMPTY_INSTANCE.sub(drop, read_text(path))
    connected = [name for master, name in INSTANCE.findall(text) if physical_only(master)]
    if connected:
        cannot_run(f"{path}: {len(connected)} physical-only cells have connections, first {plain(connected[0])}")
    copy = os.path.join(args.work, f"{label}.logic.v")
    with open(copy, "w") as handle:
        handle.write(text)
    summary = ", ".join(f"{count} {master}" for master, count in sorted(removed.items())) or "none"
    say(f"{label}: physical-only cells left out: {summary}")
    return copy, text


def netlist_cells(text):
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            cells[plain(name)] = master
    return modules, cells


# Read the level and its partitions
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        cannot_run(f"{tool} is not on PATH")
os.makedirs(args.work, exist_ok=True)
PHYSICAL_ONLY = set(re.findall(r"^\s*module\s+(\w+)", read_text(os.path.join(STDCELL_DIR, "empty.v")), re.M))
top_source, top_text = strip_physical(args.netlist, args.top)
chains = read_chains(args.chains)
sources = [top_source]
defined, top_cells = netlist_cells(top_text)
if args.top not in defined:
    cannot_run(f"{args.netlist} has no module {args.top}")
used = set(top_cells.values())
partitions = {}
for entry in args.partition:
    match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", entry)
    if not match:
        cannot_run(f"--partition {entry}: expected MODULE=NETLIST,CHAINS")
    module, netlist, chain_file = match.groups()
    source, text = strip_physical(netlist, module)
    modules, cells = netlist_cells(text)
    if module not in modules:
        cannot_run(f"{netlist} has no module {module}")
    partitions[module] = {"chains": read_chains(chain_file), "cells": cells, "text": text}
    defined |= modules
    used |= set(cells.values())
    sources.append(source)

# Check that every flop is a scan flop and sits in exactly one chain
problems = []


def check_cover(label, cells, chain_list, text):
    plain_flops = sorted(name for name, master in cells.items() if PLAIN_FLOP.match(master))
    if plain_flops:
        problems.append(f"{label}: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
    scan = {name for name, master in cells.items() if SCAN_FLOP.match(master)}
    listed = [member for chain in chain_list for member in chain["members"] if "/" not in member]
    missing = scan - set(listed)
    unknown = set(listed) - scan
    repeated = len(listed) - len(set(listed))
    if missing:
        problems.append(f"{label}: {len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    if unknown:
        problems.append(f"{label}: {len(unknown)} chain members are not scan flops, first {sorted(unknown)[0]}")
    if repeated:
        problems.append(f"{label}: {repeated} chain members repeat")
    say(f"{label}: {len(scan)} scan flops, {len(listed)} chained")

    # Count the links that run through buffers rather than straight from QN to SI
    nets = {}
    for master, name, body in INSTANCE_BODY.findall(text):
        if SCAN_FLOP.match(master):
            nets[plain(name)] = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    links = buffered = 0
    for chain in chain_list:
        flops = [member for member in chain["members"] if "/" not in member and member in nets]
        for previous, member in zip(flops, flops[1:]):
            links += 1
            buffered += nets[previous].get("QN") != nets[member].get("SI")
    say(f"{label}: {buffered} of {links} links between neighbouring flops pass through other cells")


check_cover(args.top, top_cells, chains, top_text)
for module, partition in partitions.items():
    check_cover(module, partition["cells"], partition["chains"], partition["text"])

# Expand each chain to its flops in shift order
expanded = []
for chain in chains:
    paths = []
    for member in chain["members"]:
        if "/" in member:
            inst, pin = member.split("/", 1)
            module = top_cells.get(inst)
            if module not in partitions:
                cannot_run(f"{member}: no --partition for {inst} ({module})")
            inner = [c for c in partitions[module]["chains"] if c["out"] == pin]
            if len(inner) != 1:
                cannot_run(f"{member}: the {module} chain file has no chain ending at {pin}")
            paths += [f"dut.{reference(inst)}.{reference(name)}" for name in inner[0]["members"]]
        else:
            paths.append(f"dut.{reference(member)}")
    expanded.append(paths)


# Drop a model's timing checks and feed its delayed inputs from the pins
# Icarus runs the $setuphold checks even without specify delays, which nearly doubled the
# block's run time. The delayed inputs then equal the pins, as they do without checks.
def without_timing(body):
    body = re.sub(r"\n\s*// Timing\n.*?endspecify", "", body, flags=re.S)
    delayed = re.findall(r"\bdelayed_(\w+)\b", re.search(r"wire delayed_[^;]*;", body).group(0)) \
        if "wire delayed_" in body else []
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return body.replace("endmodule", assigns + "endmodule")


# Gather cell models for the flavours in use
# The kit ships RVT models only, so LVT and SLVT cells get renamed copies. Every flop gets
# a 1 ns clock-to-output delay, so that a flop behind a clock gate never samples its
# neighbour's new value on the same edge, whatever order the simulator picks.
models = {}
primitives = {}
for file_name in sorted(os.listdir(STDCELL_DIR)):
    if not re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", file_name):
        continue
    text = read_text(os.path.join(STDCELL_DIR, file_name))
    for body in re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
    for body in re.findall(r"^module\b.*?^endmodule", text, re.M | re.S):
        models[re.match(r"module\s+(\w+)", body).group(1)] = without_timing(body)

library = ["`timescale 1ns/10ps"] + list(primitives.values())
stubs = []
for master in sorted(used - defined):
    match = CELL.match(master)
    rvt = f"{match.group(1)}_ASAP7_75t_R" if match else None
    if rvt in models:
        body = models[rvt].replace(rvt, master, 1)
        if re.match(r"(DFF|SDF)", master):
            body, count = re.subn(r"buf \(QN, int_fwire_IQN\);", "buf #1 (QN, int_fwire_IQN);", body)
            if count != 1:
                cannot_run(f"model of {rvt} has no QN buffer to delay")
        library.append(body)
        continue

    # Write an empty stub for a memory from its LEF pins
    lef = os.path.join(LEF_DIR, f"{master}.lef")
    if not os.path.exists(lef):
        cannot_run(f"no model for {master}")
    widths = {}
    directions = {}
    for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", read_text(lef), re.M):
        base, _, bit = pin.partition("[")
        widths[base] = max(widths.get(base, 0), int(bit.rstrip("]")) + 1 if bit else 0)
        directions[base] = direction.lower()
    pin_lines = [f"  {directions[base]} {f'[{width - 1}:0] ' if width else ''}{base}" for base, width in widths.items()
             if directions[base] in ("input", "output")]
    library.append(f"module {master} (\n" + ",\n".join(pin_lines) + "\n);\nendmodule")
    stubs.append(master)
cell_file = os.path.join(args.work, "cells.v")
with open(cell_file, "w") as handle:
    handle.write("\n\n".join(library) + "\n")
say(f"{len(used - defined)} cell types, memories as empty stubs: {' '.join(stubs) or 'none'}")

# Read the level's ports
header = re.search(rf"^\s*module\s+{args.top}\b.*?^\s*endmodule", top_text, re.M | re.S)
if header is None:
    cannot_run(f"{args.netlist}: module {args.top} has no endmodule")
header = header.group(0)
ports = []
for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", header, re.M):
    ports.append((direction, int(high) - int(low) + 1 if high else 1, name))
port_names = {name for _, _, name in ports}
held = dict(item.split("=") for item in args.hold)
for name in [args.clock] + list(held):
    if name not in port_names:
        cannot_run(f"{args.top} has no port {name}")
if "scan_in" not in port_names or "scan_out" not in port_names:
    cannot_run(f"{args.top} has no scan_in or scan_out port")
scan_in_width = next(width for direction, width, name in ports if name == "scan_in")
for index, chain in enumerate(chains):
    if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
        cannot_run(f"chain {index} runs {chain['in']} -> {chain['out']}, expected scan_in[{index}] -> scan_out[{index}]")
if scan_in_width != len(chains):
    cannot_run(f"{scan_in_width} scan inputs against {len(chains)} chains")

# Draw one pattern for each chain
lengths = [len(paths) for paths in expanded]
cycles = max(lengths) + args.extra
generator = random.Random(args.seed)
patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")

# Write the testbench
lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
connections = []
for direction, width, name in ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "input":
        value = held.get(name, "0")
        lines.append(f"  reg {vector}{name} = {width}'d{value};")
    else:
        lines.append(f"  wire {vector}{name};")
    connections.append(f".{name}({name})")
lines.append(f"  {args.top} dut ({', '.join(connections)});")
lines += [
    f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];",
    "  integer log, cycle;",
    "  initial begin",
    '    $readmemb("pattern.mem", pattern);',
    '    log = $fopen("shift.log", "w");',
    f"    {args.clock} = 0;",
    "    scan_in = pattern[0];",
    f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
    f"      #5 {args.clock} = 1;",
    f"      #5 {args.clock} = 0;",
    '      $fdisplay(log, "out %0d %b", cycle, scan_out);',
    f"      if (cycle > {cycles - args.snapshots}) begin",
]
for index, paths in enumerate(expanded):
    if paths:
        flops = ", ".join(f"{path}.QN" for path in paths)
        lines.append(f'        $fdisplay(log, "chain %0d {index} %b", cycle, {{{flops}}});')
lines += [
    "      end",
    f"      if (cycle < {cycles}) scan_in = pattern[cycle];",
    "    end",
    "    $fclose(log);",
    "    $finish;",
    "  end",
    "endmodule",
]
bench = os.path.join(args.work, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")


# Compile and shift
def run(command, label):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        cannot_run(f"{label} timed out after {args.timeout} s")
    with open(os.path.join(args.work, f"{label}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        cannot_run(f"{label} failed:\n" + "\n".join(tail))
    say(f"{label} took {time.time() - started:.0f} s")


say(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles")
run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_tb", "cells.v"]
    + [os.path.abspath(path) for path in sources] + ["scan_shift_tb.v"], "compile")
run(["vvp", "-n", "shift.vvp"], "simulate")

# Read what came out
outputs = {}
snapshots = {}
for line in read_text(os.path.join(args.work, "shift.log")).splitlines():
    fields = line.split()
    if fields[0] == "out":
        outputs[int(fields[1])] = fields[2][::-1]
    elif fields[0] == "chain":
        snapshots[(int(fields[1]), int(fields[2]))] = fields[3]
if len(outputs) != cycles:
    cannot_run(f"simulation logged {len(outputs)} of {cycles} cycles")


# Predict each flop from the pattern: the flop at position i holds the bit shifted in
# i cycles ago, inverted once at every stage because SI takes the previous QN
def predicted(chain, position, cycle):
    shifted_in = cycle - position
    if shifted_in < 0:
        return "x"
    return str(patterns[chain][shifted_in] ^ (position & 1))


failed = list(problems)
for problem in problems:
    say(f"FAIL {problem}")
for index, chain in enumerate(chains):
    length = lengths[index]
    observed = [outputs[cycle][index] for cycle in range(1, cycles + 1)]
    known = [cycle for cycle in range(1, cycles + 1) if observed[cycle - 1] in "01"]
    first = known[0] if known else None
    wrong = [cycle for cycle in range(max(length, 1), cycles + 1)
             if observed[cycle - 1] != predicted(index, length, cycle)]
    misplaced = set()
    for cycle in range(cycles - args.snapshots + 1, cycles + 1):
        state = snapshots.get((cycle, index), "")
        if len(state) != length:
            misplaced.add(-1)
            continue
        misplaced |= {position for position in range(1, length + 1)
                      if state[position - 1] != predicted(index, position, cycle)}
    parity = "inverted" if length & 1 else "not inverted"
    detail = (f"{chain['in']} -> {chain['out']}: {length} flops ({parity}), first known bit after {first or 'no'} cycles, "
              f"{cycles - length + 1 - len(wrong)}/{cycles - length + 1} output bits right, "
              f"{length - len(misplaced - {-1})}/{length} flops in place")
    if first != length or wrong or misplaced:
        failed.append(f"chain {index}")
        say(f"FAIL chain {index} {detail}")
        if misplaced - {-1}:
            names = expanded[index]
            shown = sorted(misplaced - {-1})[:3]
            say("  first flops out of place: " + ", ".join(f"{position} {names[position - 1]}" for position in shown))
    else:
        say(f"PASS chain {index} {detail}")

if failed:
    say(f"FAIL {len(failed)} problems in {args.top}")
    sys.exit(1)
say(f"PASS every chain of {args.top} shifts as ordered")
