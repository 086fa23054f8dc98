# Scan chain stitching

import argparse
import itertools
import math
import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(LO|HI)x1_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser(description="Stitch the scan flops of a placed database into chains")
parser.add_argument("input", help="database after global placement, flops already swapped")
parser.add_argument("output", help="stitched database")
parser.add_argument("chains", help="chain order file to write")
parser.add_argument("--enable", default="scan_en", help="scan enable port")
parser.add_argument("--scan-in", default="scan_in", help="bus of chain inputs")
parser.add_argument("--scan-out", default="scan_out", help="bus of chain outputs")
parser.add_argument("--keep-off-ends", nargs="*", default=["rst_n"], metavar="PORT",
                    help="inputs whose first register must not start or end a chain")
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L", help="buffer for an output tied without one")
parser.add_argument("--order", choices=("serpentine", "clock-groups"), default="serpentine",
                    help="serpentine by location, or the flops of each clock gate kept together")
parser.add_argument("--partition-position", choices=("first", "nearest"), default="first",
                    help="a partition's chain ahead of this level's flops, or between the flops nearest its pins")
args = parser.parse_args()


def fail(message):
    print(f"scan_stitch: error: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
print(f"scan_stitch: read {args.input} ({block.getName()}, {len(block.getInsts())} instances)", flush=True)


def is_buffer(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None


def is_tie(inst):
    return TIE.match(inst.getMaster().getName()) is not None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return drivers[0] if drivers else None


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, f"{plain(inst.getName())}_{pin}_scan")
        iterm.connect(net)
    return iterm.getNet()


def source(net):
    start = driver(net) if net is not None else None
    while start is not None and is_buffer(start.getInst()):
        upstream = start.getInst().findITerm("A").getNet()
        start = driver(upstream) if upstream is not None else None
    return start


def remove_dead(net):
    while net is not None and not loads(net) and not net.getBTerms():
        start = driver(net)
        if start is None or not (is_tie(start.getInst()) or is_buffer(start.getInst())):
            return
        inst = start.getInst()
        upstream = inst.findITerm("A").getNet() if is_buffer(inst) else None
        odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)
        net = upstream


def follow_buffers(net):
    while True:
        sinks = loads(net)
        if len(sinks) != 1 or not is_buffer(sinks[0].getInst()):
            return net, sinks
        net = output_net(sinks[0].getInst(), "Y")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def bus_bits(prefix):
    bits = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits[int(match.group(1))] = bterm
    if sorted(bits) != list(range(len(bits))):
        fail(f"{prefix} bits are not numbered from 0")
    return [bits[index] for index in range(len(bits))]


# Collect scan flops
flops = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if SCAN_FLOP.match(name):
        flops.append(inst)
    elif PLAIN_FLOP.match(name):
        fail(f"{inst.getName()} is a {name}: run scan_swap first")
for flop in flops:
    for pin in ("SE", "SI"):
        net = flop.findITerm(pin).getNet()
        start = source(net)
        if net is not None and (start is None or start.getInst().getName() != flop.getName()
                                or start.getMTerm().getName() != "QN"):
            fail(f"{flop.getName()}/{pin} is on {net.getName()}, not parked on its QN: stitched already?")
print(f"scan_stitch: {len(flops)} scan flops", flush=True)

# Find the scan enable
enable_port = block.findBTerm(args.enable)
if enable_port is None or enable_port.getNet() is None:
    fail(f"no port {args.enable}")
enable_net, _ = follow_buffers(enable_port.getNet())

# Find where each chain enters
# A chain input that reaches a hardened partition's scan_in[k] takes the partition's
# chain k first, and this level's flops follow its scan_out[k].
inputs = bus_bits(args.scan_in)
outputs = bus_bits(args.scan_out)
if len(inputs) != len(outputs) or not inputs:
    fail(f"{len(inputs)} chain inputs against {len(outputs)} chain outputs")
entries = []
for port in inputs:
    net, sinks = follow_buffers(port.getNet())
    entry = {"port": port.getName(), "net": net, "through": None, "point": centre(port.getBBox()),
             "port_net": net, "partition_in": None, "partition_out": None}
    for sink in sinks:
        inst = sink.getInst()
        match = re.fullmatch(re.escape(args.scan_in) + r"\[(\d+)\]", sink.getMTerm().getName())
        partition_out = f"{args.scan_out}[{match.group(1)}]" if match else None
        if partition_out and inst.getMaster().findMTerm(partition_out) is not None:
            iterm = inst.findITerm(partition_out)
            entry["through"] = f"{plain(inst.getName())}/{partition_out}"
            entry["net"] = output_net(inst, partition_out)
            entry["point"] = centre(iterm.getBBox())
            entry["partition_in"] = sink
            entry["partition_out"] = iterm
            entry["in_point"] = centre(sink.getBBox())
    entries.append(entry)

# Find the tie behind each chain output
exits = []
for port in outputs:
    net = port.getNet()
    if net is None:
        fail(f"{port.getName()} has no net")
    source = driver(net)
    if source is None:
        fail(f"{port.getName()} is not driven")
    inst = source.getInst()
    if is_tie(inst):
        if len(loads(net)) != 0:
            fail(f"the tie on {port.getName()} also drives logic")
        exits.append({"port": port.getName(), "net": net, "cut": None, "tie": source,
                      "point": centre(port.getBBox())})
        continue
    while True:
        if not is_buffer(inst):
            fail(f"{port.getName()} is driven by {inst.getName()} ({inst.getMaster().getName()}), not by a tie")
        upstream = inst.findITerm("A")
        upstream_driver = driver(upstream.getNet())
        if upstream_driver is None:
            fail(f"{port.getName()} traces back to an undriven net")
        if is_tie(upstream_driver.getInst()) or len(loads(upstream.getNet())) != 1:
            break
        inst = upstream_driver.getInst()
    exits.append({"port": port.getName(), "net": net, "cut": upstream, "tie": None,
                  "point": centre(port.getBBox())})

# Find the registers of the listed inputs
off_ends = set()
for name in args.keep_off_ends:
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        fail(f"no port {name}")
    nets = [port.getNet()]
    while nets:
        for sink in loads(nets.pop()):
            inst = sink.getInst()
            if is_buffer(inst) and inst.findITerm("Y").getNet() is not None:
                nets.append(inst.findITerm("Y").getNet())
            elif sink.getMTerm().getName() == "D" and SCAN_FLOP.match(inst.getMaster().getName()):
                off_ends.add(inst.getName())
if off_ends:
    print(f"scan_stitch: kept off chain ends: {' '.join(sorted(plain(name) for name in off_ends))}", flush=True)

# Order the flops in a serpentine of horizontal bands
# The band count minimises band width plus the vertical zigzag inside a band.
points = {flop.getName(): centre(flop.getBBox()) for flop in flops}
order = []
if flops:
    xs = [point[0] for point in points.values()]
    ys = [point[1] for point in points.values()]
    width = max(max(xs) - min(xs), 1)
    height = max(max(ys) - min(ys), 1)
    bands = max(1, round(math.sqrt(len(flops) * height / (3 * width))))
    band_height = height / bands

    def serpentine(flop):
        x, y = points[flop.getName()]
        band = min(bands - 1, int((y - min(ys)) / band_height))
        return (band, x if band % 2 == 0 else -x)

    order = sorted(flops, key=serpentine)
    print(f"scan_stitch: serpentine of {bands} bands, {band_height / block.getDbUnitsPerMicron():.1f} um each",
          flush=True)


# Clock group of a flop: the clock gate or other cell that drives its clock pin, through buffers
def clock_group(flop):
    net = flop.findITerm("CLK").getNet()
    if net is None:
        return ""
    start = driver(net)
    while start is not None and is_buffer(start.getInst()):
        upstream = start.getInst().findITerm("A").getNet()
        start = driver(upstream) if upstream is not None else None
    if start is None:
        return net.getName()
    return start.getInst().getName()


# Keep the flops of each clock group together
# Neighbours behind different clock gates sit on different branches of the tree, and the
# skew between branches makes the shift path a hold miss. Groups follow the serpentine by
# their mean rank, and each group is walked from the flop nearest the previous group's end.
if flops and args.order == "clock-groups":
    rank = {flop.getName(): index for index, flop in enumerate(order)}
    groups = {}
    for flop in order:
        groups.setdefault(clock_group(flop), []).append(flop)
    ordered_groups = sorted(groups.values(), key=lambda members: sum(rank[f.getName()] for f in members) / len(members))
    order = []
    previous = None
    for members in ordered_groups:
        left = list(members)
        current = previous if previous is not None else points[left[0].getName()]
        while left:
            nearest = min(range(len(left)), key=lambda index: distance(current, points[left[index].getName()]))
            flop = left.pop(nearest)
            order.append(flop)
            current = points[flop.getName()]
        previous = current
    print(f"scan_stitch: {len(groups)} clock groups kept together", flush=True)

# Cut the serpentine into equal segments
count = len(inputs)
segments = []
start = 0
for index in range(count):
    size = len(order) // count + (1 if index < len(order) % count else 0)
    segments.append(order[start:start + size])
    start += size


# Where a partition's chain goes into a list of flops: after the flop at the returned index,
# where it adds the least wire, and that wire. A flop of this level stays at each end, so
# that the chain's ports meet flops of their own rather than the partition's pins.
def insertion(members, entry, exit_point):
    stations = [entry["port_point"]] + [points[flop.getName()] for flop in members] + [exit_point]
    if len(members) < 2:
        fail(f"a chain of {len(members)} flops cannot hold {entry['through']} between two of them")
    best = None
    for index in range(1, len(stations) - 2):
        added = (distance(stations[index], entry["in_point"]) + distance(entry["point"], stations[index + 1])
                 - distance(stations[index], stations[index + 1]))
        if best is None or added < best[1]:
            best = (index - 1, added)
    return best


nearest_partition = args.partition_position == "nearest"
for entry, port in zip(entries, inputs):
    entry["port_point"] = centre(port.getBBox())
    if nearest_partition and entry["through"]:
        entry["start_point"] = entry["port_point"]
    else:
        entry["start_point"] = entry["point"]


# Wire of a chain from its port through its flops to its exit, with a partition's chain
# inserted where it adds least
def path_wire(members, entry, exit_point):
    stations = [entry["port_point"]] + [points[flop.getName()] for flop in members] + [exit_point]
    wire = sum(distance(a, b) for a, b in zip(stations, stations[1:]))
    return wire + insertion(members, entry, exit_point)[1]


# Give each chain the segment and direction that shorten its entry and exit wires
def cost(segment, chain):
    entry = entries[chain]
    exit_point = exits[chain]["point"]
    if nearest_partition and entry["through"]:
        forward = path_wire(segment, entry, exit_point)
        backward = path_wire(list(reversed(segment)), entry, exit_point)
        return min(forward, backward), backward < forward
    if not segment:
        return distance(entry["start_point"], exit_point), False
    head = points[segment[0].getName()]
    tail = points[segment[-1].getName()]
    forward = distance(entry["start_point"], head) + distance(tail, exit_point)
    backward = distance(entry["start_point"], tail) + distance(head, exit_point)
    return min(forward, backward), backward < forward


table = [[cost(segment, chain) for chain in range(count)] for segment in segments]
best = min(itertools.permutations(range(count)),
           key=lambda assignment: sum(table[segment][chain][0] for chain, segment in enumerate(assignment)))
chains = []
for chain, segment in enumerate(best):
    members = list(reversed(segments[segment])) if table[segment][chain][1] else list(segments[segment])
    chains.append(members)

# Move input registers away from chain ends
for members in chains:
    for end, step in ((0, 1), (len(members) - 1, -1)):
        if members and members[end].getName() in off_ends:
            swap = end + step
            while 0 <= swap < len(members) and members[swap].getName() in off_ends:
                swap += step
            if 0 < swap < len(members) - 1:
                members[end], members[swap] = members[swap], members[end]
            else:
                fail(f"chain of {len(members)} flops is too short to keep {members[end].getName()} off its ends")

# Connect scan enable and the shift path
for flop in flops:
    for pin in ("SE", "SI"):
        parked = flop.findITerm(pin).getNet()
        flop.findITerm(pin).disconnect()
        remove_dead(parked)
    flop.findITerm("SE").connect(enable_net)
lines = []
dbu = block.getDbUnitsPerMicron()
for chain, members in enumerate(chains):
    entry, exit_ = entries[chain], exits[chain]
    net = entry["net"]
    wire = 0.0
    longest = 0.0
    previous = entry["point"]
    stations = list(members)
    if nearest_partition and entry["through"]:
        # The partition's chain input leaves the port's net and takes the flop ahead of it
        after = insertion(members, entry, exit_["point"])[0]
        stations.insert(after + 1, entry)
        net = entry["port_net"]
        previous = entry["port_point"]
        entry["partition_in"].disconnect()
    for station in stations:
        if station is entry:
            entry["partition_in"].connect(net)
            net = entry["net"]
            hop = distance(previous, entry["in_point"])
            previous = entry["point"]
        else:
            station.findITerm("SI").connect(net)
            net = output_net(station, "QN")
            hop = distance(previous, points[station.getName()])
            previous = points[station.getName()]
        wire += hop
        longest = max(longest, hop)
    wire += distance(previous, exit_["point"])

    # Hand the output from its tie to the chain
    if exit_["cut"] is not None:
        cut = exit_["cut"]
        dead = cut.getNet()
        cut.disconnect()
        cut.connect(net)
    else:
        tie = exit_["tie"]
        x, y = tie.getInst().getLocation()
        buffer = odb.dbInst.create(block, db.findMaster(args.buffer), f"scan_out_buffer_{chain}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus(tie.getInst().getPlacementStatus())
        dead = None
        tie.disconnect()
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(exit_["net"])
        odb.dbInst.destroy(tie.getInst())

    # Remove the tie and buffers left without loads
    remove_dead(dead)

    if nearest_partition and entry["through"]:
        tokens = [entry["port"]] + [entry["through"] if station is entry else plain(station.getName())
                                    for station in stations] + [exit_["port"]]
    else:
        tokens = [entry["port"]] + ([entry["through"]] if entry["through"] else [])
        tokens += [plain(flop.getName()) for flop in members] + [exit_["port"]]
    lines.append(" ".join(tokens))
    if nearest_partition and entry["through"]:
        through = f" with {entry['through']} after {stations.index(entry)} of them"
    else:
        through = f" after {entry['through']}" if entry["through"] else ""
    print(f"scan_stitch: chain {chain} {entry['port']} -> {exit_['port']}: {len(members)} flops{through}, "
          f"{wire / dbu:.0f} um of shift wire, longest hop {longest / dbu:.1f} um", flush=True)

# Write the chain order and the database
with open(args.chains, "w") as handle:
    handle.write(f"# Scan chains of {block.getName()}, written by scan_stitch.py from {args.input}\n")
    handle.write("\n".join(lines) + "\n")
print(f"scan_stitch: wrote {args.chains}", flush=True)
odb.write_db(db, args.output)
print(f"scan_stitch: wrote {args.output}", flush=True)
