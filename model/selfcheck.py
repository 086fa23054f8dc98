"""Model self-check"""

import argparse
import random
import sys
from pathlib import Path

from model import encode, probes, rules
from model.encode import ERROR_CORRECTED, ERROR_NONE, ERROR_UNCORRECTABLE
from model.fib import Fib, UnwrittenWord, rule_lookup
from model.trie import CapacityError

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

ROOTS = ((0x00, 0x00), (0xA5, 0x3C))


class Failures:

    def __init__(self):
        self.count = 0

    def __call__(self, message):
        self.count += 1
        print(f"FAIL: {message}")


def check_secded(fail, generator):
    words = [0, 0xFFFF_FFFF, 0x8000_0001] + [generator.getrandbits(32) for _ in range(20)]
    for data in words:
        word = encode.secded_encode(data)
        if encode.secded_decode(word) != (data, ERROR_NONE):
            fail(f"secded: clean word {word:#012x} of data {data:#010x} does not decode")
        for first in range(39):
            single = word ^ 1 << first
            if encode.secded_decode(single) != (data, ERROR_CORRECTED):
                fail(f"secded: data {data:#010x} with bit {first} flipped is not corrected")
            for second in range(first + 1, 39):
                if encode.secded_decode(single ^ 1 << second)[1] != ERROR_UNCORRECTABLE:
                    fail(f"secded: data {data:#010x} with bits {first} and {second} flipped is not detected")
    print(f"secded: {len(words)} words, every single and double bit error checked")


def expected_readback(address, data):
    unit, fields = encode.decode_address(address)
    if unit == encode.UNIT_MAP:
        return data & (1 << 34) - 1
    if unit == encode.UNIT_REGISTERS:
        return data & 0xFF
    return data


def check_image(fail, label, fib):
    for address, data in fib.image:
        value = fib.read(address)
        if value != expected_readback(address, data):
            fail(f"{label}: read of {address:06x} gives {value}, written {data:#x}")
    levels = fib.read(encode.register_address(encode.REGISTER_IDENTIFICATION)) & 0xFF
    if levels != fib.levels:
        fail(f"{label}: identification gives {levels} levels")


def compare(fail, label, fib, ruleset, pairs):
    differences = 0
    cases = {}
    for dst, src in pairs:
        try:
            trace = fib.trace(dst, src, count_errors=True)
        except UnwrittenWord as error:
            fail(f"{label}: dst {dst:016x} src {src:016x}: {error}")
            differences += 1
            continue
        cases[trace.case] = cases.get(trace.case, 0) + 1
        answer = trace.record, trace.index
        expected = rule_lookup(ruleset, dst, src)
        if answer != expected:
            differences += 1
            if differences <= 10:
                fail(f"{label}: dst {dst:016x} src {src:016x}: tables give index {answer[1]} "
                     f"({trace.case}), rules give index {expected[1]}")
    if differences > 10:
        fail(f"{label}: {differences} differences in all")
    return differences, cases


def find(fib, pairs, cases):
    for dst, src in pairs:
        trace = fib.trace(dst, src)
        if trace.case in cases:
            return dst, src, trace
    return None


def check_errors(fail, label, fib, ruleset, pairs):
    """Plant block errors and change a default, as a testbench would through the register port."""
    clear = encode.register_address(encode.REGISTER_CORRECTED)
    if fib.errors.corrected or fib.errors.uncorrectable:
        fail(f"{label}: clean tables counted errors {fib.errors}")

    done = []

    # Plant one and then two bit errors in a word that holds an answer
    found = find(fib, pairs, ("cell value",))
    if found:
        done.append("block errors planted")
        dst, src, trace = found
        raw = encode.raw_address(trace.memory, trace.pointer)
        stored = fib.read(raw)
        expected = rule_lookup(ruleset, dst, src)
        last = 1 << 15 | trace.memory << 11 | trace.pointer

        fib.apply_write(raw, stored ^ 1 << 5)
        if fib.lookup(dst, src) != expected or fib.errors.corrected != 1 or fib.errors.last != last:
            fail(f"{label}: single error in block {trace.pointer} not corrected and counted ({fib.errors})")

        fib.apply_write(raw, stored ^ 1 << 5 ^ 1 << 36)
        if fib.lookup(dst, src) != (ruleset.punt, 0) or fib.errors.uncorrectable != 1 \
                or fib.errors.last != last | 1 << 12:
            fail(f"{label}: double error in block {trace.pointer} not punted and counted ({fib.errors})")

        fib.apply_write(raw, stored)
        fib.apply_write(clear, 0)
        if fib.read(encode.register_address(encode.REGISTER_LAST_ERROR)) != 0:
            fail(f"{label}: error registers not cleared")

    # Change the default of a row whose answer comes from it
    found = find(fib, pairs, ("no source match", "invalid cell", "empty value"))
    if found:
        done.append(f"default changed ({found[2].case})")
        dst, src, trace = found
        quarter = encode.row_address(trace.row, 0)
        stored = fib.read(quarter)
        default = (stored >> 48 & 0xFF) % (len(fib.nexthops) - 1) + 1
        fib.apply_write(quarter, stored & ~(0xFF << 48) | default << 48)
        if fib.lookup(dst, src) != (fib.nexthops[default], default):
            fail(f"{label}: default change on row {trace.row} not seen ({trace.case})")
        fib.apply_write(quarter, stored)

    if fib.errors.corrected or fib.errors.uncorrectable:
        fail(f"{label}: errors counted after the tables were restored {fib.errors}")
    return ", ".join(done) or "no row lookups to plant errors in"


def capacity_sets():
    """(rule set at the limit, rule set one past it) for every table limit."""
    wildcard = rules.Prefix(0, 0)
    half = rules.Prefix(1, 0)

    def record(number):
        return encode.pack_record(number & 0xFF, number >> 8, 0)

    def make(name, rule_list):
        return rules.RuleSet([rules.Rule(dst, src, value) for dst, src, value in rule_list], name=name)

    def short(count, length):
        return [rules.Prefix(length, number << (64 - length)) for number in range(count)]

    sets = []
    for name, size, build in (
            ("next hops", 255, lambda count: [(dst, wildcard, record(n)) for n, dst in enumerate(short(count, 11))]),
            ("columns", 128, lambda count: [(short(1, 11)[0], src, record(1)) for src in short(count, 8)]),
            ("rows", 512, lambda count: [(dst, half, record(n % 7)) for n, dst in enumerate(short(count, 11))]),
            ("nodes", 256, lambda count: [(dst, wildcard, record(1)) for dst in short(count, 12)]),
            ("results", 1024, lambda count: [(dst, wildcard, record(1)) for dst in short(count, 11)])):
        sets.append((make(f"{size} {name}", build(size)), make(f"{size + 1} {name}", build(size + 1))))

    # Give 160 rows two values in every cell, 2,560 distinct blocks
    inverse = pow(53, -1, encode.COLUMNS)
    sources = short(encode.COLUMNS, 7)
    rule_list = []
    for row, dst in enumerate(short(160, 11)):
        for cell in range(16):
            first = row * 16 + cell
            for position, value in ((0, first), (1 + row % 7, first + 1 + row // 16)):
                src = sources[(8 * cell + position) * inverse % encode.COLUMNS]
                rule_list.append((dst, src, record(value % 254 + 1)))
    sets.append((None, make("2560 blocks", rule_list)))
    return sets


def check_capacities(fail, generator):
    for fitting, overflowing in capacity_sets():
        if fitting is not None:
            try:
                fib = Fib(fitting)
            except CapacityError as error:
                fail(f"capacity: {fitting.name} do not fit: {error}")
            else:
                pairs = probes.scattered(fitting, generator, 2000)
                differences, _ = compare(fail, f"capacity: {fitting.name}", fib, fitting, pairs)
                print(f"capacity: {fitting.name} fit, {len(pairs)} lookups, {differences} differences")
        try:
            Fib(overflowing)
        except CapacityError as error:
            print(f"capacity: {overflowing.name} refused: {error}")
        else:
            fail(f"capacity: {overflowing.name} were accepted")


def leaf_nodes(fib):
    """Leaf nodes of both tries above the lo segment's last level."""
    count = 0
    for segments in fib.tries.values():
        for half, segment in enumerate(segments):
            for local, level in enumerate(segment.levels, start=1):
                if half == 1 and local == fib.levels:
                    continue
                count += sum(encode.unpack_node(word)["leaf"] for word in level.values())
    return count


def check_case(fail, path, levels_list, lookups, seed):
    ruleset = rules.load(path)
    for levels in levels_list:
        if ruleset.longest() > 8 * levels:
            print(f"{ruleset.name}: {levels} levels skipped, prefixes reach /{ruleset.longest()}")
            continue
        # Build leaves at any level with one pair of roots only, to save time
        for (dst_root, src_root), leaves in [(roots, "last") for roots in ROOTS] + [(ROOTS[-1], "any")]:
            label = f"{ruleset.name} levels {levels} roots {dst_root:#04x}/{src_root:#04x} leaves {leaves}"
            try:
                fib = Fib(ruleset, levels, dst_root, src_root, leaves=leaves)
            except CapacityError as error:
                fail(f"{label}: {error}")
                continue
            if leaves == "last" and leaf_nodes(fib):
                fail(f"{label}: {leaf_nodes(fib)} leaf nodes above the last level")
            generator = random.Random(seed)
            pairs = probes.directed(ruleset, generator) + probes.scattered(ruleset, generator, lookups)

            check_image(fail, label, fib)
            differences, cases = compare(fail, label, fib, ruleset, pairs)
            planted = check_errors(fail, label, fib, ruleset, pairs)
            print(f"{label}: {fib.summary()}")
            print(f"{label}: {len(pairs)} lookups, {differences} differences, "
                  + ", ".join(f"{count} {case}" for case, count in sorted(cases.items())))
            print(f"{label}: {planted}")
            if leaves == "any":
                print(f"{label}: {leaf_nodes(fib)} leaf nodes above the last level")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.selfcheck",
                                     description="Compare table lookups with the rules on every rule set.")
    parser.add_argument("cases", nargs="*", help="rule sets (default: every tests/cases/*.rules)")
    parser.add_argument("--levels", type=lambda text: [int(part) for part in text.split(",")],
                        default=[8, 7, 6], help="level counts to build, comma separated (default 8,7,6)")
    parser.add_argument("--lookups", type=int, default=5000, help="scattered lookups per run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    fail = Failures()
    check_secded(fail, random.Random(arguments.seed))
    check_capacities(fail, random.Random(arguments.seed))

    cases = arguments.cases or sorted(CASES.glob("*.rules"))
    if not cases:
        fail(f"no rule sets in {CASES}")
    for path in cases:
        try:
            check_case(fail, path, arguments.levels, arguments.lookups, arguments.seed)
        except (rules.RuleError, CapacityError, UnwrittenWord, OSError) as error:
            fail(f"{path}: {error}")

    if fail.count:
        print(f"selfcheck: FAILED, {fail.count} failures")
        return 1
    print(f"selfcheck: passed, {len(cases)} rule sets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
