#!/usr/bin/env python3
"""Testbench data"""

import argparse
import copy
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import encode, rules  # noqa: E402
from model.fib import ErrorCounters, Fib, rule_lookup  # noqa: E402
from model.rules import ADDRESS_MASK  # noqa: E402

CASES = ROOT / "tests" / "cases"
DATA = ROOT / "tb" / "data"

# Script operations
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_TRAFFIC = 0x03
OP_WAIT_SENT = 0x04
OP_DRAIN = 0x05
OP_RESET = 0x07
OP_HOST = 0x08
OP_ARM_RESET = 0x09
OP_SAY = 0x0A
OP_MEASURE = 0x0B
OP_LEVELS = 0x0C

# Read and host flags
FLAG_EITHER = 1
FLAG_REGISTERED_ACK = 1
FLAG_REISSUE = 2

# Reset phases of an armed access
PHASE_REQUEST = 0
PHASE_ACK = 1
PHASE_RELEASE = 2

MASK64 = (1 << 64) - 1
COUNTER_REGISTERS = (encode.REGISTER_CORRECTED, encode.REGISTER_UNCORRECTABLE, encode.REGISTER_LAST_ERROR)

# Scenario table
SCENARIO_RECORDS = {
    "A": (1, 0x000100, 0), "B": (2, 0x000200, 1), "C": (3, 0x000300, 2), "D": (4, 0x000400, 3),
    "E": (5, 0x000500, 0), "F": (6, 0x000600, 1), "G": (7, 0x000700, 2), "H": (8, 0x000800, 3),
    "I": (9, 0x000900, 4), "J": (10, 0x000a00, 5), "K": (11, 0x000b00, 6), "L": (12, 0x000c00, 7),
    "M": (13, 0x000d00, 8), "N": (14, 0x000e00, 9), "O": (15, 0x000f00, 10), "P": (16, 0x001000, 11),
    "Q": (17, 0x3fff00, 12), "R": (18, 0x001200, 13), "S": (19, 0x001300, 14), "T": (20, 0x001400, 15),
    "U": (21, 0x001500, 0), "V": (22, 0x001600, 1), "W": (23, 0x001700, 2), "X": (24, 0x001800, 3),
    "Y": (25, 0x001900, 4), "Z": (26, 0x001a00, 5),
}

SCENARIO_SOURCES = {
    "any": "::/0",
    "s1": "2001:db8:aaaa::/48",
    "s2": "fd00::/8",
    "s3": "fe80::/10",
    "s4": "2001:db8:bbbb:cc00::/56",
    "s5": "2001:db8:aaaa:1::/64",
    "s6": "2002::/16",
    "s7": "2400::/6",
    "s8": "2001:db8:aaaa:8000::/49",
    "s9": "3ffe:1234::/31",
    "s10": "2001:db8:bbba::/47",
    "s11": "fd12:3456:789a::/48",
    "s12": "2001:db8:bbbb:cc40::/58",
}

SCENARIO_RULES = [
    ("2001:db8::/32", "any", "A"), ("2001:db8::/32", "s1", "B"), ("2001:db8::/32", "s2", "C"),
    ("2001:db8::/32", "s5", "D"), ("2001:db8::/32", "s4", "E"),
    ("2001:db8:1::/48", "any", "F"),
    ("2001:db8:1:2::/64", "s1", "G"), ("2001:db8:1:2::/64", "s3", "H"),
    ("2001:db8:10::/44", "any", "I"), ("2001:db8:10::/44", "s6", "J"), ("2001:db8:10::/44", "s7", "K"),
    ("2001:db8:10:100::/56", "any", "L"), ("2001:db8:10:100::/56", "s6", "J"),
    ("2001:db8:10:100::/56", "s7", "K"),
    ("2001:db8:12::/47", "any", "M"),
    ("2001:db8:1234:5678::/63", "s9", "N"), ("2001:db8:1234:5678::/63", "s10", "O"),
    ("2001:db8:1234:5678::/63", "s12", "P"),
    ("2a00:1450:4000::/37", "any", "Q"), ("2a00:1450:4000::/37", "s2", "R"), ("2a00:1450:4000::/37", "s11", "S"),
    ("2400:cb00::/32", "any", "T"),
    ("3000::/4", "any", "U"), ("3000::/4", "s8", "V"),
    ("2000::/3", "any", "W"),
    ("2001:db8:ffff:ffff::/64", "any", "X"),
    ("2001:db8:ffff:fff0::/60", "s1", "Y"), ("2001:db8:ffff:fff0::/60", "s2", "Z"),
    ("2001:db8:ffff:fff0::/60", "s3", "A"),
    ("2001:db8:abcd:ef01::/64", "s4", "B"), ("2001:db8:abcd:ef01::/64", "s12", "C"),
    ("2001:db8:abcd:ef01::/64", "s10", "D"), ("2001:db8:abcd:ef01::/64", "s1", "E"),
    ("2001:db8:abcd:ef01::/64", "s6", "F"), ("2001:db8:abcd:ef01::/64", "s9", "G"),
    ("fc00::/7", "s2", "E"), ("fc00::/7", "s11", "F"),
    ("2001:db8:4000::/34", "any", "G"), ("2001:db8:4000::/34", "s6", "H"),
    ("2001:db8:4000::/34", "s1", "I"), ("2001:db8:4000::/34", "s3", "J"), ("2001:db8:4000::/34", "s9", "K"),
]

# Pairs that differ only in address bits 39:32, for six levels
LEVELS6_RULES = [
    ("2001:db8:12::/48", "any", "A"), ("2001:db9:12::/48", "any", "B"),
    ("2001:db8:13::/48", "t1", "C"), ("2001:db9:13::/48", "t1", "D"),
    ("2001:db8:14::/48", "t1", "E"), ("2001:db8:14::/48", "t2", "F"), ("2001:db8:14::/48", "any", "G"),
    ("2001:db8::/32", "any", "H"), ("2001:db9::/32", "any", "I"),
]

LEVELS6_SOURCES = {"any": "::/0", "t1": "fd00:1:2::/48", "t2": "fd00:2:2::/48"}


def scenario_text(rule_list, sources):
    lines = ["punt 0 0 0x8"]
    for destination, source, name in rule_list:
        port, rewrite, flags = SCENARIO_RECORDS[name]
        lines.append(f"{destination} {sources[source]} {port} {rewrite:#x} {flags}")
    return "\n".join(lines) + "\n"


def scenario_rules():
    return rules.parse(scenario_text(SCENARIO_RULES, SCENARIO_SOURCES), name="scenario")


# Addresses around a prefix
def around(prefix, generator):
    host = ADDRESS_MASK >> prefix.length
    addresses = [prefix.first, prefix.last, prefix.value | generator.getrandbits(64) & host]
    if prefix.first > 0:
        addresses.append(prefix.first - 1)
    if prefix.last < ADDRESS_MASK:
        addresses.append(prefix.last + 1)
    if prefix.length > 0:
        addresses.append(prefix.value ^ 1 << 64 - prefix.length | generator.getrandbits(64) & host)
    return addresses


def request_pairs(ruleset, generator, count):
    destinations = ruleset.destinations()
    sources = ruleset.sources()
    pairs = []
    for _ in range(count):
        choice = generator.randrange(8)
        if choice == 0 or not destinations:
            pairs.append((generator.getrandbits(64), generator.getrandbits(64)))
            continue
        destination = generator.choice(destinations)
        dst = generator.choice(around(destination, generator))
        group = list(ruleset.by_destination[destination])
        if choice == 1:
            src = generator.getrandbits(64)
        elif choice < 5:
            src = generator.choice(around(generator.choice(group), generator))
        else:
            src = generator.choice(around(generator.choice(sources), generator))
        pairs.append((dst, src))
    return pairs


def freeze(fib):
    """A copy of the table state that later writes leave alone."""
    frozen = copy.copy(fib)
    frozen.memories = {name: list(words) for name, words in fib.memories.items()}
    frozen.quarters = dict(fib.quarters)
    frozen.roots = dict(fib.roots)
    frozen.errors = ErrorCounters()
    return frozen


def same_state(first, second):
    return (first.memories == second.memories and first.quarters == second.quarters
            and first.roots == second.roots)


class Run:
    """Script, requests and expected records of one bench run."""

    def __init__(self, name, fib, seed):
        self.name = name
        self.fib = fib
        self.levels = fib.levels
        self.generator = random.Random(seed)
        self.steps = []
        self.names = []
        self.requests = []
        self.versions = []
        self.window = None
        self.counters_known = True
        self.tag = seed * 0x3B1 & 0xFFFF
        self.step(OP_LEVELS, data=self.levels)

    def step(self, operation, flags=0, version=0, address=0, data=0, alt=0, argument=0):
        self.steps.append((operation, flags, version, address, data & MASK64, alt & MASK64, argument))

    def say(self, text):
        if len(text) > 128:
            raise RuntimeError(f"{self.name}: message longer than 128 characters: {text}")
        self.names.append(text)
        self.step(OP_SAY, argument=len(self.names) - 1)

    # Register accesses
    def next_version(self):
        if self.window is not None:
            if not same_state(self.fib, self.versions[-1]):
                self.versions.append(freeze(self.fib))
            return len(self.versions) - 1
        return len(self.versions)

    def write(self, address, data):
        self.fib.apply_write(address, data)
        unit, fields = encode.decode_address(address)
        if unit == encode.UNIT_REGISTERS and fields["number"] in COUNTER_REGISTERS:
            self.counters_known = True
            if self.window is not None:
                self.window["counter_access"] = True
        self.step(OP_WRITE, version=self.next_version(), address=address, data=data)

    def read(self, address):
        unit, fields = encode.decode_address(address)
        counter = unit == encode.UNIT_REGISTERS and fields["number"] in COUNTER_REGISTERS
        if counter and self.window is not None:
            self.window["counter_access"] = True
        if counter and not self.counters_known:
            raise RuntimeError(f"{self.name}: counter read while the counts depend on timing")
        value = self.fib.read(address)
        if value is None:
            raise RuntimeError(f"{self.name}: read of {address:#08x}, which was never written")
        self.step(OP_READ, address=address, data=value)
        return value

    def read_either(self, address, first, second):
        self.step(OP_READ, flags=FLAG_EITHER, address=address, data=first, alt=second)

    def load(self, image=None):
        for address, data in image if image is not None else self.fib.image:
            self.write(address, data)

    # Lookups
    def traffic(self, pairs, period=16, busy=15, count=None):
        if self.window is not None:
            raise RuntimeError(f"{self.name}: traffic window already open")
        if not self.versions or not same_state(self.fib, self.versions[-1]) or \
                self.steps_since_version():
            self.versions.append(freeze(self.fib))
        first = len(self.requests)
        for dst, src in pairs:
            self.requests.append({"tag": self.tag, "dst": dst, "src": src, "version": len(self.versions) - 1})
            self.tag = (self.tag + 0x9E37) & 0xFFFF
        count = len(pairs) if count is None else count
        self.window = {"first": first, "cycle": len(pairs), "count": count, "counter_access": False}
        self.step(OP_TRAFFIC, data=first | count << 32, alt=len(pairs), argument=period | busy << 8)
        return first

    def steps_since_version(self):
        # A write outside a window names the version that the next traffic creates
        for operation, _, version, *_ in reversed(self.steps):
            if operation == OP_TRAFFIC:
                return False
            if operation == OP_WRITE and version >= len(self.versions):
                return True
        return False

    def wait_sent(self, count):
        self.step(OP_WAIT_SENT, data=count)

    def drain(self):
        window = self.window
        if window is None:
            self.step(OP_DRAIN)
            return
        self.window = None
        last = len(self.versions) - 1
        first_version = self.requests[window["first"]]["version"]
        requests = self.requests[window["first"]:window["first"] + window["cycle"]]

        # Count block errors in the order the bench sends, or note that the counts depend on timing
        if first_version == last:
            fib = self.fib
            if window["counter_access"] and any(fib.trace(request["dst"], request["src"]).status
                                                for request in requests):
                raise RuntimeError(f"{self.name}: counters accessed while lookups hit errors")
            for number in range(window["count"]):
                request = requests[number % window["cycle"]]
                fib.trace(request["dst"], request["src"], count_errors=True)
        else:
            for version in range(first_version, last + 1):
                for request in requests:
                    if self.versions[version].trace(request["dst"], request["src"]).status:
                        if window["counter_access"]:
                            raise RuntimeError(f"{self.name}: counters accessed while lookups hit errors")
                        self.counters_known = False
        for request in requests:
            request["last"] = last
        self.step(OP_DRAIN)

    # Output
    def save(self, directory):
        if self.window is not None:
            raise RuntimeError(f"{self.name}: traffic window left open")
        self.step(OP_END)
        directory.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by tb/make_data.py for the {self.name} run, do not edit"

        request_lines = []
        expect_lines = []
        for request in self.requests:
            entries = []
            for version in range(request["version"], request["last"] + 1):
                record = self.versions[version].trace(request["dst"], request["src"]).record
                if not entries or entries[-1][1] != record:
                    entries.append((version, record))
            request_lines.append(f"{request['tag']:04x}{request['dst']:016x}{request['src']:016x}"
                                 f"{len(expect_lines):08x}")
            for number, (version, record) in enumerate(entries):
                last = int(number == len(entries) - 1)
                expect_lines.append(f"{last << 63 | version << 40 | record:016x}")

        script_lines = []
        for operation, flags, version, address, data, alt, argument in self.steps:
            script_lines.append(f"{operation:02x}{flags:02x}{version:04x}{address:06x}{data:016x}{alt:016x}"
                                f"{argument:08x}")

        limits = (("script", script_lines, 1 << 16), ("requests", request_lines, 1 << 16),
                  ("expects", expect_lines, 1 << 18))
        for label, lines, size in limits:
            if len(lines) > size:
                raise RuntimeError(f"{self.name}: {len(lines)} {label} lines, the bench holds {size}")
        if len(self.versions) > 1024:
            raise RuntimeError(f"{self.name}: {len(self.versions)} table versions, the bench holds 1024")

        (directory / "script.hex").write_text("\n".join([header] + script_lines) + "\n")
        (directory / "requests.hex").write_text("\n".join([header] + request_lines) + "\n")
        (directory / "expects.hex").write_text("\n".join([header] + expect_lines) + "\n")
        name_lines = [text.encode("ascii").rjust(128, b"\0").hex() for text in self.names]
        (directory / "names.hex").write_text("\n".join([header] + name_lines) + "\n")
        (directory / "names.txt").unlink(missing_ok=True)
        print(f"make_data: {self.name}: {len(script_lines)} steps, {len(self.requests)} requests, "
              f"{len(expect_lines)} expected records, {len(self.versions)} table versions")


# Pick words of the loaded tables
def lookups_using(fib, pairs, predicate):
    return [(dst, src) for dst, src in pairs if predicate(fib.trace(dst, src))]


def try_change(fib, pairs, address, data, baseline=None):
    """Pairs whose record a write changes, or None when the write makes a lookup read an unwritten word."""
    if baseline is None:
        baseline = [fib.trace(dst, src).record for dst, src in pairs]
    after = freeze(fib)
    after.apply_write(address, data)
    try:
        return [pair for pair, record in zip(pairs, baseline) if after.trace(*pair).record != record]
    except RuntimeError:
        return None


def best_change(fib, pairs, candidates, limit=48, sample=400):
    """The candidate write that changes the most lookups, tried first on samples of both."""
    every = (pairs, candidates)
    if len(candidates) > limit:
        candidates = random.Random(len(candidates)).sample(candidates, limit)
    if len(pairs) > sample:
        pairs = random.Random(len(pairs)).sample(pairs, sample)
    baseline = [fib.trace(dst, src).record for dst, src in pairs]
    best = None
    for address, data in candidates:
        changed = try_change(fib, pairs, address, data, baseline)
        if changed and (best is None or len(changed) > len(best[2])):
            best = (address, data, changed)
    if best is None:
        if (pairs, candidates) != every:
            return best_change(fib, *every, limit=len(every[1]), sample=len(every[0]))
        raise RuntimeError("no candidate write changes a lookup")
    return best


def directed_pairs(ruleset, generator):
    """Lookups at the edges of every destination prefix, with sources at the edges of its own rules."""
    pairs = []
    for destination, group in ruleset.by_destination.items():
        for dst in around(destination, generator):
            for source in group:
                pairs.append((dst, generator.choice(around(source, generator))))
            pairs.append((dst, generator.getrandbits(64)))
    generator.shuffle(pairs)
    return pairs


def aimed_pairs(ruleset, generator):
    """Lookups at the edges of every prefix of both dimensions.

    The source addresses go with destinations inside a row that names every source, so that
    each source prefix decides the answer.
    """
    sources = [source for source in ruleset.sources() if source.length]
    rows = [destination for destination, group in ruleset.by_destination.items()
            if sources and all(source in group for source in sources)]
    pairs = []
    for destination in ruleset.destinations():
        for dst in around(destination, generator):
            pairs.append((dst, generator.getrandbits(64)))
    for source in sources if rows else []:
        for src in around(source, generator):
            row = generator.choice(rows)
            dst = row.value | generator.getrandbits(64) & ADDRESS_MASK >> row.length
            if ruleset.match_destination(dst) == row:
                pairs.append((dst, src))
    generator.shuffle(pairs)
    return pairs


def node_candidates(fib, segment, memory):
    """Node words with one bitmap bit cleared, which keeps every walk inside written words."""
    candidates = []
    unit = encode.SEGMENTS.index(segment)
    for address, data in fib.image:
        if address >> 19 != unit or address >> 8 & 0xF != memory:
            continue
        for bit in range(31):
            if data >> bit & 1:
                candidates.append((address, data & ~(1 << bit)))
    return candidates


def result_candidates(fib, segment):
    words = [(address, data) for address, data in fib.image
             if address >> 19 == encode.SEGMENTS.index(segment) and address >> 8 & 0xF == encode.RESULT_MEMORY]
    candidates = []
    for address, data in words:
        lanes = [data >> 16 * lane & 0xFFFF for lane in range(4)]
        for other_address, other in words:
            if other_address != address:
                candidates.append((address, other))
        candidates.append((address, encode.pack_results(lanes[1:] + lanes[:1])))
    return candidates


def used_hops(fib):
    return list(range(1, len(fib.nexthops)))


def mixed_pairs(generator, focus, others, length, share=0.6):
    pairs = []
    for _ in range(length):
        pool = focus if focus and generator.random() < share else others
        pairs.append(generator.choice(pool))
    return pairs


# Runs
def load_tables(run, note="load the scenario tables through the register port"):
    run.say(note)
    run.load()
    run.read(encode.register_address(encode.REGISTER_IDENTIFICATION))
    run.read(encode.register_address(encode.REGISTER_DST_ROOT))
    run.read(encode.register_address(encode.REGISTER_SRC_ROOT))


def check_pairs(fib, pairs):
    for dst, src in pairs:
        if fib.trace(dst, src).index != rule_lookup(fib.ruleset, dst, src)[1]:
            raise RuntimeError(f"tables and rules disagree for dst {dst:016x} src {src:016x}")


def make_workload(seed):
    ruleset = rules.load(CASES / "workload.rules")
    fib = Fib(ruleset, 8, dst_root=0x21, src_root=0xE0)
    run = Run("workload", fib, seed)
    load_tables(run, f"load tests/cases/workload.rules, {len(ruleset.rules)} rules in {len(fib.image)} writes")
    pairs = request_pairs(ruleset, run.generator, 2400)
    check_pairs(fib, pairs)

    run.say("sustained traffic, 15 requests in every 16 cycles, register writes in the idle slots")
    run.traffic(pairs, period=16, busy=15)
    run.step(OP_MEASURE, data=120 | len(pairs) - 80 << 32)
    run.wait_sent(60)
    rewrites = list(fib.image)
    run.generator.shuffle(rewrites)
    for address, data in rewrites[:30]:
        run.write(address, data)
    run.write(encode.register_address(encode.REGISTER_CORRECTED), 0)
    run.drain()
    run.read(encode.register_address(encode.REGISTER_CORRECTED))
    run.read(encode.register_address(encode.REGISTER_UNCORRECTABLE))
    return run


def make_full_rate(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x00, src_root=0x00)
    run = Run("full_rate", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 3000)
    check_pairs(fib, pairs)

    # A map entry that many lookups use
    counts = {}
    for dst, src in pairs:
        index = fib.trace(dst, src).index
        counts[index] = counts.get(index, 0) + 1
    hop = max((entry for entry in counts if entry), key=lambda entry: counts[entry])
    old = fib.read(encode.map_address(hop))
    focus = lookups_using(fib, pairs, lambda trace: trace.index == hop)

    run.say("requests in every cycle while a map write waits, then 15 in 16")
    run.traffic(mixed_pairs(run.generator, focus, pairs, 700, 0.5), period=16, busy=16)
    run.wait_sent(40)
    run.write(encode.map_address(hop), old ^ 0x2_5555_5555)
    run.drain()
    run.traffic(mixed_pairs(run.generator, focus, pairs, 300, 0.5), period=16, busy=15)
    run.drain()

    run.say("a quarter write and a read wait behind requests in every cycle")
    row_pairs = lookups_using(fib, pairs, lambda trace: trace.row is not None)
    row = fib.trace(*row_pairs[0]).row
    quarter0 = fib.read(encode.row_address(row, 0))
    other = [entry for entry in used_hops(fib) if entry != quarter0 >> 48 & 0xFF][0]
    run.traffic(mixed_pairs(run.generator, row_pairs, pairs, 600, 0.5), period=16, busy=16)
    run.wait_sent(30)
    run.write(encode.row_address(row, 0), quarter0 & ~(0xFF << 48) | other << 48)
    run.read(encode.map_address(hop))
    run.drain()

    run.say("full rate with the table unchanged")
    run.traffic(pairs[:900], period=16, busy=16)
    run.wait_sent(200)
    run.read(encode.register_address(encode.REGISTER_DST_ROOT))
    run.drain()
    return run


def make_registers(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x40, src_root=0x0C)
    run = Run("registers", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 1400) + directed_pairs(ruleset, run.generator)
    check_pairs(fib, pairs)

    # Plant a single error and a double error in two block words that lookups read
    reading = lookups_using(fib, pairs, lambda trace: trace.memory is not None)
    words = sorted({(fib.trace(*pair).memory, fib.trace(*pair).pointer) for pair in reading})
    single_word, double_word = words[0], words[-1]
    run.say("plant a single error and a double error, then count them with lookups")
    for (memory, word), flips in ((single_word, 1 << 5), (double_word, 1 << 9 | 1 << 20)):
        stored = fib.memories[f"blocks{memory}"][word]
        run.write(encode.raw_address(memory, word), stored ^ flips)
    single_pairs = [pair for pair in reading if (fib.trace(*pair).memory, fib.trace(*pair).pointer) == single_word]
    double_pairs = [pair for pair in reading if (fib.trace(*pair).memory, fib.trace(*pair).pointer) == double_word]
    run.traffic(pairs[:200] + single_pairs * 3 + double_pairs, period=16, busy=15)
    run.drain()
    counted = (fib.errors.corrected, fib.errors.uncorrectable)
    if counted[0] == counted[1] or 0 in counted:
        raise RuntimeError(f"registers: counts {counted} do not tell the two counters apart")

    # Repair the two blocks
    for memory, word in (single_word, double_word):
        run.write(encode.block_address(word), encode_block_from_fib(fib, word))

    run.say("back-to-back accesses at every depth while lookups stream")
    run.traffic(pairs, period=16, busy=15)
    run.wait_sent(60)

    # Node read, result write, map write
    dst_root = fib.roots["dst"]
    run.read(encode.segment_address("dst_hi", 0, dst_root))
    address, data, _ = best_change(fib, pairs, result_candidates(fib, "dst_lo"))
    run.write(address, data)
    hop_counts = {}
    for dst, src in pairs:
        index = fib.trace(dst, src).index
        hop_counts[index] = hop_counts.get(index, 0) + 1
    hop = max((entry for entry in hop_counts if entry), key=lambda entry: hop_counts[entry])
    run.write(encode.map_address(hop), fib.read(encode.map_address(hop)) ^ 0x1_0F0F_0F0F)
    run.read(encode.map_address(hop))

    # Row quarter, unique block, deep node
    address, data, _ = best_change(fib, pairs, quarter_candidates(fib))
    run.write(address, data)
    run.read(address)
    address, data, _ = best_change(fib, pairs, block_candidates(fib))
    run.write(address, data)
    run.read(address)
    run.read(encode.segment_address("src_lo", 0, next(word for word in range(256)
                                                         if fib.memories["src_lo.level1"][word] is not None)))

    # New level-1 node at a free address, then switch the root to it
    spare = (dst_root + 0x55) & 0xFF
    run.write(encode.segment_address("dst_hi", 0, spare), fib.memories["dst_hi.level1"][dst_root])
    run.write(encode.register_address(encode.REGISTER_DST_ROOT), spare)
    run.read(encode.register_address(encode.REGISTER_DST_ROOT))

    # Host that registers reg_ack
    run.say("host registers reg_ack: counter reads back to back, read after write")
    run.step(OP_HOST, flags=FLAG_REGISTERED_ACK | FLAG_REISSUE)
    run.read(encode.register_address(encode.REGISTER_CORRECTED))
    run.read(encode.register_address(encode.REGISTER_UNCORRECTABLE))
    run.read(encode.register_address(encode.REGISTER_LAST_ERROR))
    second = [entry for entry in used_hops(fib) if entry != hop][3]
    run.write(encode.map_address(second), fib.read(encode.map_address(second)) ^ 0x0_00FF_0000)
    run.read(encode.map_address(second))
    run.read(encode.register_address(encode.REGISTER_CORRECTED))
    run.read(encode.register_address(encode.REGISTER_IDENTIFICATION))
    run.step(OP_HOST, flags=FLAG_REISSUE)

    # Reserved memory numbers, registers and bits
    run.say("reserved memory numbers and registers")
    run.read(encode.segment_address("dst_hi", 9, dst_root))
    run.write(encode.segment_address("src_hi", 12, 3), 0xFFFF_FFFF_FFFF_FFFF)
    run.read(encode.segment_address("src_hi", 12, 3))
    run.read(encode.segment_address("src_hi", encode.RESULT_MEMORY,
                                    next(word for word in range(256)
                                         if fib.memories["src_hi.result"][word] is not None)))
    for number in (6, 9, 15):
        run.read(encode.register_address(number))
    run.write(encode.register_address(encode.REGISTER_IDENTIFICATION), 0x1234)
    run.read(encode.register_address(encode.REGISTER_IDENTIFICATION))
    run.write(encode.register_address(encode.REGISTER_SRC_ROOT), 0xFFFF_FFFF_FFFF_FF00 | fib.roots["src"])
    run.read(encode.register_address(encode.REGISTER_SRC_ROOT))
    run.drain()

    # A write to any counter clears all three
    run.say("a counter write clears all three")
    run.read(encode.register_address(encode.REGISTER_UNCORRECTABLE))
    run.write(encode.register_address(encode.REGISTER_LAST_ERROR), 0)
    for number in COUNTER_REGISTERS:
        run.read(encode.register_address(number))
    run.traffic(pairs[:300], period=16, busy=15)
    run.drain()
    return run


def encode_block_from_fib(fib, block):
    for pattern, pointer in fib.blocks.items():
        if pointer == block:
            return encode.pack_block(pattern)
    raise RuntimeError(f"block {block} holds no pattern of the rule set")


def row_lookups(fib, row, generator, count=80):
    """Lookups that reach one row, spread over its columns."""
    destination = next(prefix for prefix, number in fib.rows.items() if number == row)
    sources = fib.ruleset.sources()
    pairs = []
    for _ in range(40 * count):
        dst = generator.choice(around(destination, generator))
        if generator.randrange(6) == 0:
            src = generator.getrandbits(64)
        else:
            src = generator.choice(around(generator.choice(sources), generator))
        if fib.trace(dst, src).row == row:
            pairs.append((dst, src))
            if len(pairs) == count:
                break
    return pairs


def used_quarters(fib, row):
    value = fib.memories[f"rows{row >> 8}"][row & 0xFF]
    return sum(any(encode.row_cell(value, 4 * quarter + slot) is not None for slot in range(4))
               for quarter in range(4))


def quarter_candidates(fib):
    """Quarters with one cell pointed at another written block, or another default."""
    pointers = sorted(fib.blocks.values())
    candidates = []
    for (bank, word), _ in sorted(fib.quarters.items()):
        row = bank << 8 | word
        value = fib.memories[f"rows{bank}"][word]
        for cell in range(16):
            pointer = encode.row_cell(value, cell)
            if pointer is None:
                continue
            quarter, slot = divmod(cell, 4)
            data = encode.row_quarter(value, quarter)
            for other in pointers[:6]:
                if other != pointer:
                    shift = 12 * slot
                    candidates.append((encode.row_address(row, quarter), data & ~(0x7FF << shift) | other << shift))
        quarter0 = encode.row_quarter(value, 0)
        for hop in range(1, min(len(fib.nexthops), 6)):
            if hop != quarter0 >> 48 & 0xFF:
                candidates.append((encode.row_address(row, 0), quarter0 & ~(0xFF << 48) | hop << 48))
    return candidates


def block_candidates(fib):
    candidates = []
    hops = len(fib.nexthops)
    for pattern, pointer in sorted(fib.blocks.items(), key=lambda item: item[1]):
        values = list(pattern)
        for position, value in enumerate(values):
            changed = values.copy()
            changed[position] = 0 if value else 1 + position % (hops - 1)
            candidates.append((encode.block_address(pointer), encode.pack_block(changed)))
            changed = values.copy()
            changed[position] = (value % (hops - 1)) + 1
            candidates.append((encode.block_address(pointer), encode.pack_block(changed)))
    return candidates


def race_once(run, pairs, address, data, note, length=320, start=70, period=16, busy=15, restore=False):
    fib = run.fib
    changed = try_change(fib, pairs, address, data)
    if not changed:
        raise RuntimeError(f"{run.name}: {note}: the write changes no lookup")
    old = fib.read(address)
    run.say(f"{note}: {len(changed)} of {len(pairs)} lookups change")
    run.traffic(mixed_pairs(run.generator, changed, pairs, length, 0.6), period=period, busy=busy)
    run.wait_sent(start)
    run.write(address, data)
    run.drain()
    if restore:
        run.write(address, old)


def make_race(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x3C, src_root=0xA5)
    run = Run("race", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 600) + directed_pairs(ruleset, run.generator)
    check_pairs(fib, pairs)

    # One word of each kind, changed while lookups stream
    for segment, memory, note in (("dst_hi", 0, "dst_hi level-1 node"), ("dst_hi", 5, "dst_hi level-6 node"),
                                  ("dst_lo", 0, "dst_lo level-1 node"), ("src_hi", 2, "src_hi level-3 node"),
                                  ("src_lo", 7, "src_lo level-8 node"), ("src_lo", 4, "src_lo level-5 node")):
        try:
            address, data, _ = best_change(fib, pairs, node_candidates(fib, segment, memory))
        except RuntimeError:
            print(f"make_data: race: no {note} write changes a lookup, left out")
            continue
        race_once(run, pairs, address, data, f"write of a {note}", restore=True)

    for segment in ("dst_hi", "src_lo"):
        address, data, _ = best_change(fib, pairs, result_candidates(fib, segment))
        race_once(run, pairs, address, data, f"write of a {segment} result word", restore=True)

    address, data, _ = best_change(fib, pairs, quarter_candidates(fib))
    race_once(run, pairs, address, data, "write of a row quarter", period=4, busy=3, restore=True)

    address, data, _ = best_change(fib, pairs, block_candidates(fib))
    race_once(run, pairs, address, data, "write of a unique block", restore=True)

    counts = {}
    for dst, src in pairs:
        index = fib.trace(dst, src).index
        counts[index] = counts.get(index, 0) + 1
    hop = max((entry for entry in counts if entry), key=lambda entry: counts[entry])
    race_once(run, pairs, encode.map_address(hop), fib.read(encode.map_address(hop)) ^ 0x3_FFFF_FFFF,
              "write of a next-hop map entry", restore=True)

    # Switch each dimension to a new trie at another nonzero root
    for dimension, segment, register in (("dst", "dst_hi", encode.REGISTER_DST_ROOT),
                                         ("src", "src_hi", encode.REGISTER_SRC_ROOT)):
        old_root = fib.roots[dimension]
        new_root = (old_root + 0x61) & 0xFF
        root_word = fib.memories[f"{segment}.level1"][old_root]
        candidates = []
        for bit in range(31):
            if root_word >> bit & 1:
                candidates.append((encode.segment_address(segment, 0, old_root), root_word & ~(1 << bit)))
        _, new_word, _ = best_change(fib, pairs, candidates)
        run.say(f"new {dimension} trie at root {new_root:#04x}")
        run.write(encode.segment_address(segment, 0, new_root), new_word)
        race_once(run, pairs, encode.register_address(register), new_root,
                  f"switch of the {dimension} root from {old_root:#04x} to {new_root:#04x}")
    return run


def make_rows(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x11, src_root=0x22)
    run = Run("rows", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 600)
    check_pairs(fib, pairs)

    # The row with most quarters in use
    rows = sorted(set(fib.rows.values()), key=lambda row: -used_quarters(fib, row))
    row = rows[0]
    row_pairs = row_lookups(fib, row, run.generator, 120)
    pairs += row_pairs
    run.say(f"row {row:#05x} has {used_quarters(fib, row)} quarters with valid cells")
    for quarter in range(4):
        run.read(encode.row_address(row, quarter))

    # Repoint one cell per quarter
    pointers = sorted(fib.blocks.values())
    value = fib.memories[f"rows{row >> 8}"][row & 0xFF]
    for quarter in (3, 1, 2):
        candidates = []
        data = encode.row_quarter(value, quarter)
        for slot in range(4):
            pointer = encode.row_cell(value, 4 * quarter + slot)
            if pointer is None:
                continue
            for other in pointers:
                if other != pointer:
                    candidates.append((encode.row_address(row, quarter),
                                       data & ~(0x7FF << 12 * slot) | other << 12 * slot))
        if not candidates:
            continue
        address, new, _ = best_change(fib, pairs, candidates)
        race_once(run, row_pairs + pairs[:50], address, new, f"block pointer change in quarter {quarter}",
                  length=240, start=40, period=4, busy=3)
        for number in range(4):
            run.read(encode.row_address(row, number))

    # Default change on a row whose shared block has empty values
    def empty_row(candidate):
        value = fib.memories[f"rows{candidate >> 8}"][candidate & 0xFF]
        for cell in range(16):
            pointer = encode.row_cell(value, cell)
            if pointer is not None:
                low = fib.memories["blocks0"][pointer]
                high = fib.memories["blocks1"][pointer]
                values = encode.unpack_block(encode.secded_decode(low)[0] | encode.secded_decode(high)[0] << 32)
                if 0 in values:
                    return True
        return False

    shared = [candidate for candidate in fib.rows.values() if empty_row(candidate)]
    default_row = shared[0]
    pairs += row_lookups(fib, default_row, run.generator, 160)
    empty_pairs = lookups_using(fib, pairs, lambda trace: trace.row == default_row and
                                trace.case in ("empty value", "invalid cell", "no source match"))
    quarter0 = fib.read(encode.row_address(default_row, 0))
    old_default = quarter0 >> 48 & 0xFF
    new_default = next(hop for hop in used_hops(fib)[4:] if hop != old_default)
    run.say(f"default of row {default_row:#05x} from {old_default} to {new_default}, "
            f"{len(empty_pairs)} lookups of empty cells")
    if not empty_pairs:
        raise RuntimeError("rows: no lookup reaches an empty cell")
    other_rows = lookups_using(fib, pairs, lambda trace: trace.row is not None and trace.row != default_row)
    race_once(run, empty_pairs + other_rows[:80], encode.row_address(default_row, 0),
              quarter0 & ~(0xFF << 48) | new_default << 48, "default next hop change by one quarter-0 write",
              length=300, start=50, period=8, busy=7)
    for number in range(4):
        run.read(encode.row_address(default_row, number))

    # Quarters back to back
    run.say("all four quarters of a row written back to back")
    value = fib.memories[f"rows{row >> 8}"][row & 0xFF]
    run.traffic(mixed_pairs(run.generator, row_pairs, pairs, 500, 0.7), period=16, busy=15)
    run.wait_sent(30)
    for quarter in range(4):
        run.write(encode.row_address(row, quarter), encode.row_quarter(value, quarter))
    for quarter in (2, 0):
        data = fib.read(encode.row_address(row, quarter))
        run.write(encode.row_address(row, quarter), data)
        run.read(encode.row_address(row, quarter))
    run.drain()
    return run


def make_ecc(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x80, src_root=0x7F)
    run = Run("ecc", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 3000)
    check_pairs(fib, pairs)
    traces = {pair: fib.trace(*pair) for pair in pairs}

    # Lookups that read no block word
    quiet = {}
    for case in ("no destination match", "direct", "no source match", "invalid cell"):
        quiet[case] = [pair for pair in pairs if traces[pair].case == case]
        if not quiet[case]:
            raise RuntimeError(f"ecc: no lookup of the case {case}")

    # Correctable errors in every block word that a row uses
    run.say("single errors in every block word of every row, and garbage in unused words")
    used = sorted(fib.blocks.values())
    for block in used:
        for memory in (0, 1):
            stored = fib.memories[f"blocks{memory}"][block]
            run.write(encode.raw_address(memory, block), stored ^ 1 << (block + memory) % 32)

    # Point the invalid cells of two rows at a block with double errors
    garbage_block = next(block for block in range(64, encode.BLOCKS) if block not in used)
    for memory in (0, 1):
        run.write(encode.raw_address(memory, garbage_block), 0x55_AAAA_5555 ^ memory)
    invalid_rows = sorted({traces[pair].row for pair in quiet["invalid cell"]})
    for row in invalid_rows[:2]:
        value = fib.memories[f"rows{row >> 8}"][row & 0xFF]
        for quarter in range(4):
            data = encode.row_quarter(value, quarter)
            changed = data
            for slot in range(4):
                if encode.row_cell(value, 4 * quarter + slot) is None:
                    changed |= garbage_block << 12 * slot
            if changed != data:
                run.write(encode.row_address(row, quarter), changed)

    # Garbage rows at the direct next hops
    rows_in_use = set(fib.rows.values())
    for dst, src in quiet["direct"][:40]:
        row = traces[(dst, src)].index
        if row not in rows_in_use:
            for quarter in range(4):
                run.write(encode.row_address(row, quarter), 0x0000_0000_0800_0800 | garbage_block << 12 | garbage_block)
            rows_in_use.add(row)

    run.say("lookups that read no block word count nothing")
    quiet_pairs = [pair for case in quiet.values() for pair in case]
    run.generator.shuffle(quiet_pairs)
    run.traffic(quiet_pairs[:900], period=16, busy=15)
    run.drain()
    for number in COUNTER_REGISTERS:
        run.read(encode.register_address(number))

    run.say("corrected answers and counts for lookups that read the words")
    reading = [pair for pair in pairs if traces[pair].memory is not None]
    run.traffic(reading[:600], period=16, busy=15)
    run.drain()
    for number in COUNTER_REGISTERS:
        run.read(encode.register_address(number))

    run.say("register reads of the words count nothing")
    for block in used[:4]:
        run.read(encode.block_address(block))
        run.read(encode.raw_address(0, block))
        run.read(encode.raw_address(1, block))
    for number in COUNTER_REGISTERS:
        run.read(encode.register_address(number))

    run.say("a write to the corrected counter clears all three")
    run.write(encode.register_address(encode.REGISTER_CORRECTED), 0x5A5A)
    for number in COUNTER_REGISTERS:
        run.read(encode.register_address(number))

    # Repair, then one error of each kind in a few words
    for block in used:
        run.write(encode.block_address(block), encode_block_from_fib(fib, block))
    kinds = [
        ("data bit", 1 << 7),
        ("check bit", 1 << 34),
        ("parity bit", 1 << 38),
        ("two data bits", 1 << 3 | 1 << 30),
        ("data and check bit", 1 << 12 | 1 << 33),
        ("three bits with a syndrome beyond 38", None),
    ]
    reading_words = sorted({(traces[pair].memory, traces[pair].pointer) for pair in reading})
    for (name, flips), (memory, word) in zip(kinds, reading_words):
        stored = fib.memories[f"blocks{memory}"][word]
        if flips is None:
            flips = syndrome_beyond(stored)
        status = encode.secded_decode(stored ^ flips)[1]
        run.say(f"{name} in block {word} of memory {memory}, decoded as status {status}")
        run.write(encode.raw_address(memory, word), stored ^ flips)
        word_pairs = [pair for pair in reading if (traces[pair].memory, traces[pair].pointer) == (memory, word)]
        run.traffic(reading[:40] + word_pairs * 2, period=16, busy=15)
        run.drain()
        for number in COUNTER_REGISTERS:
            run.read(encode.register_address(number))
        run.read(encode.block_address(word))
        run.write(encode.register_address(encode.REGISTER_UNCORRECTABLE), 0)

    # Saturation of the corrected counter
    run.say("the corrected counter holds at 65,535")
    (memory, word) = reading_words[-1]
    stored = fib.memories[f"blocks{memory}"][word]
    run.write(encode.raw_address(memory, word), stored ^ 1 << 2)
    word_pairs = [pair for pair in reading if (traces[pair].memory, traces[pair].pointer) == (memory, word)]
    run.traffic(word_pairs[:4], period=1, busy=1, count=65_540)
    run.drain()
    for number in COUNTER_REGISTERS:
        run.read(encode.register_address(number))
    return run


def syndrome_beyond(stored):
    """Three data bits whose positions give odd parity and a syndrome above 38."""
    positions = encode.DATA_POSITIONS
    for first in range(32):
        for second in range(first + 1, 32):
            for third in range(second + 1, 32):
                flips = 1 << first | 1 << second | 1 << third
                syndrome = positions[first] ^ positions[second] ^ positions[third]
                if syndrome > 38 and encode.secded_decode(stored ^ flips)[1] == encode.ERROR_UNCORRECTABLE:
                    return flips
    raise RuntimeError("no three-bit pattern found")


def make_reset_traffic(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x5A, src_root=0xC3)
    run = Run("reset_traffic", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 1500)
    check_pairs(fib, pairs)

    # Reset in mid-traffic, then a request and a register read at R + 2
    for length in (1, 3):
        run.say(f"reset of {length} cycles in mid-traffic")
        run.traffic(pairs[:400], period=16, busy=15)
        run.wait_sent(150)
        run.step(OP_RESET, argument=length)
        run.read(encode.register_address(encode.REGISTER_DST_ROOT))
        run.read(encode.register_address(encode.REGISTER_SRC_ROOT))
        run.drain()

    # Reset in mid-update: the write is issued again after reset
    counts = {}
    for dst, src in pairs:
        index = fib.trace(dst, src).index
        counts[index] = counts.get(index, 0) + 1
    hop = max((entry for entry in counts if entry), key=lambda entry: counts[entry])
    focus = lookups_using(fib, pairs, lambda trace: trace.index == hop)
    for delay in (3, 20, 38, 44):
        run.say(f"reset {delay} cycles into a map write, which is issued again")
        run.traffic(mixed_pairs(run.generator, focus, pairs, 300, 0.5), period=16, busy=15)
        run.wait_sent(40)
        run.step(OP_ARM_RESET, flags=PHASE_REQUEST, argument=2 | delay << 8)
        run.write(encode.map_address(hop), fib.read(encode.map_address(hop)) ^ 0x1_2345_6789)
        run.read(encode.map_address(hop))
        run.drain()

    # Reset between the two slots of a quarter write
    run.step(OP_HOST, flags=0)
    row_pairs = lookups_using(fib, pairs, lambda trace: trace.row is not None and trace.pointer is not None)
    row = max(sorted({fib.trace(*pair).row for pair in row_pairs}), key=lambda number: used_quarters(fib, number))
    this_row = [pair for pair in row_pairs if fib.trace(*pair).row == row]
    value = fib.memories[f"rows{row >> 8}"][row & 0xFF]
    cell = fib.trace(*this_row[0]).cell
    quarter, slot = divmod(cell, 4)
    pointers = sorted(fib.blocks.values())
    old = encode.row_quarter(value, quarter)
    address, new, _ = best_change(fib, pairs, [(encode.row_address(row, quarter),
                                                old & ~(0x7FF << 12 * slot) | other << 12 * slot)
                                               for other in pointers])
    others = {number: encode.row_quarter(value, number) for number in range(4) if number != quarter}
    run.say(f"resets around the two slots of a quarter write to row {row:#05x}, quarter {quarter}")
    for delay in range(30, 111, 4):
        before = fib.read(address)
        after = new if before == old else old
        run.traffic(mixed_pairs(run.generator, this_row, pairs, 160, 0.6), period=16, busy=15)
        run.wait_sent(20)
        run.step(OP_ARM_RESET, flags=PHASE_REQUEST, argument=1 | delay << 8)
        run.write(address, after)
        run.drain()
        run.read_either(address, before, after)
        for number, data in others.items():
            run.read(encode.row_address(row, number))
        run.write(address, after)
        run.read(address)
    run.step(OP_HOST, flags=FLAG_REISSUE)

    # Roots and tables are kept through reset
    run.say("roots and tables after the last reset")
    run.read(encode.register_address(encode.REGISTER_DST_ROOT))
    run.read(encode.register_address(encode.REGISTER_SRC_ROOT))
    run.traffic(pairs[:400], period=16, busy=15)
    run.drain()
    return run


def make_reset_handshake(seed):
    ruleset = scenario_rules()
    fib = Fib(ruleset, 8, dst_root=0x9E, src_root=0x31)
    run = Run("reset_handshake", fib, seed)
    load_tables(run)
    pairs = request_pairs(ruleset, run.generator, 1200)
    check_pairs(fib, pairs)

    counts = {}
    for dst, src in pairs:
        index = fib.trace(dst, src).index
        counts[index] = counts.get(index, 0) + 1
    hops = sorted((entry for entry in counts if entry), key=lambda entry: -counts[entry])
    hop, spare = hops[0], hops[1]

    cases = [
        (PHASE_REQUEST, 0, "reg_req high, 1 cycle before any acknowledge"),
        (PHASE_REQUEST, 12, "reg_req high, 13 cycles before the acknowledge"),
        (PHASE_REQUEST, 36, "reg_req high, late in the access"),
        (PHASE_ACK, 0, "reg_ack high with reg_req still high"),
        (PHASE_RELEASE, 0, "reg_req sampled low in the reset edge, reg_ack still high"),
        (PHASE_RELEASE, 1, "reg_req low before reg_ack falls"),
    ]
    for host_flags in (FLAG_REISSUE, FLAG_REISSUE | FLAG_REGISTERED_ACK):
        run.step(OP_HOST, flags=host_flags)
        host = "registered" if host_flags & FLAG_REGISTERED_ACK else "direct"
        for phase, delay, note in cases:
            if host_flags & FLAG_REGISTERED_ACK and phase == PHASE_RELEASE:
                continue
            run.say(f"{host} host, reset with {note}, during a write")
            run.traffic(pairs[:260], period=16, busy=15)
            run.wait_sent(30)
            run.step(OP_ARM_RESET, flags=phase, argument=2 | delay << 8)
            run.write(encode.map_address(hop), fib.read(encode.map_address(hop)) ^ 0x0_8421_8421)
            run.read(encode.map_address(hop))
            run.write(encode.map_address(spare), fib.read(encode.map_address(spare)) ^ 0x1_0000_0001)
            run.read(encode.map_address(spare))
            run.drain()

            run.say(f"{host} host, reset with {note}, during a read")
            run.traffic(pairs[260:400], period=16, busy=15)
            run.wait_sent(20)
            run.step(OP_ARM_RESET, flags=phase, argument=3 | delay << 8)
            run.read(encode.register_address(encode.REGISTER_SRC_ROOT))
            run.read(encode.register_address(encode.REGISTER_IDENTIFICATION))
            run.read(encode.map_address(spare))
            run.drain()
    return run


class WalkCoverage:
    """Node outcomes that lookups reach, by segment and level.

    Only outcomes that decide the answer count: the match that wins a segment and is not
    replaced by the lo segment, and every child taken. Source outcomes count only for lookups
    that reach a row.
    """

    def __init__(self):
        self.items = set()

    def add(self, fib, dst, src):
        trace = fib.trace(dst, src)
        self._add_walk(fib.visits("dst", dst))
        if trace.row is not None:
            self._add_walk(fib.visits("src", src))

    def _add_walk(self, visits):
        winners = {}
        for segment, level, fields, nibble in visits:
            internal = fields["internal"]
            rank = encode.popcount(fields["external"] & (1 << nibble) - 1)
            hit = fields["external"] >> nibble & 1
            positions = [encode.internal_position(length, nibble) for length in (3, 2, 1, 0)]
            position = next((position for position in positions if internal >> position & 1), None)
            if hit and fields["leaf"]:
                winners[segment] = [(level, "leaf rank", rank), (level, "leaf total", encode.popcount(internal))]
            elif position is not None:
                winners[segment] = [(level, "position", position)]
                winners[segment] += [(level, "pair", below, position, internal >> below & 1)
                                     for below in range(position)]
            if hit and not fields["leaf"]:
                self.items.add((segment, level, "child rank", rank))
        for segment, items in winners.items():
            if segment.endswith("_hi") and segment.replace("_hi", "_lo") in winners:
                continue
            self.items.update((segment,) + item for item in items)

    def summary(self):
        """One line a segment: positions, position pairs, child ranks, leaf ranks and totals per level."""
        kinds = (("position", 15), ("pair", 210), ("child rank", 16), ("leaf rank", 16), ("leaf total", 16))
        lines = []
        for segment in encode.SEGMENTS:
            counts = []
            for kind, size in kinds:
                per_level = [sum(1 for item in self.items if item[:3] == (segment, level, kind)) for level in range(1, 9)]
                counts.append(f"{kind} {'/'.join(str(count) for count in per_level)} of {size}")
            lines.append(f"{segment}: " + ", ".join(counts))
        return lines


def make_cases(seed, budget_writes=6500):
    run = None
    skipped = []
    version = 0
    coverage = WalkCoverage()
    written = {}
    for path in sorted(CASES.glob("*.rules")):
        ruleset = rules.load(path)
        if path.stem.startswith("levels"):
            skipped.append(f"{path.name} (six levels, in the levels6 run)")
            continue
        if path.stem == "workload":
            skipped.append(f"{path.name} (in the workload run)")
            continue

        # Let the dense sets place leaves at every level
        dense = path.stem.startswith("dense")
        try:
            fib = Fib(ruleset, 8, dst_root=0x10 + 0x25 * version & 0xFF, src_root=0xF0 - 0x13 * version & 0xFF,
                      leaves="any" if dense else "last")
        except ValueError as error:
            skipped.append(f"{path.name} ({error})")
            continue
        # Leave out the words that already hold their value
        image = [(address, data) for address, data in fib.image if written.get(address) != data]
        if run is not None and len(image) > budget_writes:
            skipped.append(f"{path.name} ({len(image)} writes, over the time budget)")
            continue
        if run is None:
            run = Run("cases", fib, seed)
        else:
            run.fib = fib
        budget_writes -= len(image)
        run.say(f"rule set {path.name}, {len(ruleset.rules)} rules in {len(image)} writes"
                + (f", {len(fib.image) - len(image)} more already in place" if len(image) < len(fib.image) else "")
                + (", leaves at any level" if dense else ""))
        run.load(image)
        written.update(image)
        run.read(encode.register_address(encode.REGISTER_DST_ROOT))
        if dense:
            pairs = aimed_pairs(ruleset, run.generator) + request_pairs(ruleset, run.generator, 200)
        else:
            pairs = request_pairs(ruleset, run.generator, 500)
        check_pairs(fib, pairs)
        for dst, src in pairs:
            coverage.add(fib, dst, src)
        run.traffic(pairs, period=16, busy=15)
        run.drain()
        version += 1
    for note in skipped:
        run.say(f"rule set left out: {note}")
    for line in coverage.summary():
        print(f"make_data: cases reach {line}")
    return run


def make_levels6(seed):
    sources = dict(LEVELS6_SOURCES)
    ruleset = rules.parse(scenario_text(LEVELS6_RULES, sources), name="levels6 pairs")
    fib = Fib(ruleset, 6, dst_root=0x06, src_root=0x60)
    run = Run("levels6", fib, seed)
    load_tables(run, "load pairs of prefixes that differ only in bits 39:32")
    pairs = request_pairs(ruleset, run.generator, 600)
    pairs += [(0x2001_0DB9_0012_0000 | 1, 0), (0x2001_0DB8_0012_0000 | 1, 0),
              (0x2001_0DB9_0013_0000, 0xFD00_0001_0002_0000), (0x2001_0DB8_0014_0000, 0xFD00_0002_0002_0001)]
    check_pairs(fib, pairs)
    run.traffic(pairs, period=16, busy=15)
    run.drain()

    path = CASES / "levels6.rules"
    if path.exists():
        ruleset = rules.load(path)
        run.fib = Fib(ruleset, 6, dst_root=0x33, src_root=0x44)
        run.say(f"rule set {path.name}, {len(ruleset.rules)} rules in {len(run.fib.image)} writes")
        run.load()
        pairs = request_pairs(ruleset, run.generator, 800)
        check_pairs(run.fib, pairs)
        run.traffic(pairs, period=16, busy=15)
        run.drain()
    return run


RUNS = {
    "workload": make_workload,
    "full_rate": make_full_rate,
    "registers": make_registers,
    "race": make_race,
    "rows": make_rows,
    "ecc": make_ecc,
    "reset_traffic": make_reset_traffic,
    "reset_handshake": make_reset_handshake,
    "cases": make_cases,
    "levels6": make_levels6,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench data of every run into tb/data.")
    parser.add_argument("runs", nargs="*", help="runs to make, all by default")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs {', '.join(unknown)}; choose from {', '.join(RUNS)}")
    for name in arguments.runs or list(RUNS):
        start = time.time()
        run = RUNS[name](arguments.seed + list(RUNS).index(name))
        run.save(DATA / name)
        print(f"make_data: {name} took {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
