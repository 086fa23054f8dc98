# Scan chain check

import os
import re
import sys
import tomllib

import odb

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")

database, targets_path = sys.argv[1], sys.argv[2]
with open(targets_path, "rb") as handle:
    scan = tomllib.load(handle)["scan"]
chain_count = scan["chains"]
enable = scan.get("enable", "scan_en")
results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def plain(name):
    return name.replace("\\", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def input_net(inst):
    """Net on the one signal input of a buffer or inverter"""
    for iterm in inst.getITerms():
        if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL":
            return iterm.getNet()
    return None


def upstream(net):
    """Walk back through buffers and inverters, and return the first other driver or port"""
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net, None
        start = driver(net)
        if start is None:
            return net, None
        if PASS_THROUGH.match(start.getInst().getMaster().getName()):
            net = input_net(start.getInst())
            continue
        return net, start
    return None, None


db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
print(f"checking scan chains of {database}", flush=True)
flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}

# Trace each chain back from its output to its input
seen = {}
for chain in range(chain_count):
    name_out = f"scan_out[{chain}]"
    name_in = f"scan_in[{chain}]"
    port_out = block.findBTerm(name_out)
    port_in = block.findBTerm(name_in)
    if port_out is None or port_in is None or port_out.getNet() is None or port_in.getNet() is None:
        record(f"chain {chain}", False, f"{name_in} or {name_out} is missing or unconnected")
        continue
    members = []
    problem = None
    net = port_out.getNet()
    while True:
        net, start = upstream(net)
        if net is None:
            problem = "chain ends on an undriven net"
            break
        if start is None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports != [name_in]:
                problem = f"chain starts at {' '.join(ports) or net.getName()}, not at {name_in}"
            break
        inst = start.getInst()
        if inst.getName() not in flops or start.getMTerm().getName() != "QN":
            problem = f"{plain(inst.getName())}/{start.getMTerm().getName()} ({inst.getMaster().getName()}) drives the chain"
            break
        if inst.getName() in seen or inst.getName() in members:
            problem = f"{plain(inst.getName())} is reached twice"
            break
        members.append(inst.getName())
        net = inst.findITerm("SI").getNet()
    for name in members:
        seen[name] = chain
    record(f"chain {chain}", problem is None and members,
           f"{name_in} to {name_out}, {len(members)} flops" + (f", {problem}" if problem else ""))

# Every scan flop on exactly one chain
missing = sorted(plain(name) for name in flops if name not in seen)
record("chain coverage", not missing,
       f"{len(seen)} of {len(flops)} scan flops on a chain" + (f", first left out {missing[0]}" if missing else ""))
lengths = [sum(1 for chain in seen.values() if chain == index) for index in range(chain_count)]
if lengths and min(lengths):
    record("chain balance", max(lengths) - min(lengths) <= 1, "lengths " + " ".join(str(n) for n in lengths))

# Every scan enable from the enable port
port = block.findBTerm(enable)
wrong = []
for name, inst in flops.items():
    net, start = upstream(inst.findITerm("SE").getNet())
    if start is not None or net is None or port not in list(net.getBTerms()):
        wrong.append(plain(name))
record("scan enable", port is not None and not wrong,
       f"{len(flops) - len(wrong)} of {len(flops)} SE pins reach {enable}" + (f", first not {wrong[0]}" if wrong else ""))

# Report. Only a failure exits here, because openroad -python turns every sys.exit into status 1.
passed = sum(1 for result in results if result)
print(f"{passed} passed, {len(results) - passed} failed", flush=True)
if passed != len(results):
    os._exit(1)
