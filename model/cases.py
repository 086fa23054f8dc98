"""Generated rule sets"""

import random
import sys
from pathlib import Path

from model.rules import ADDRESS_MASK, Prefix, parse

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

WILDCARD = "::/0"

HEADING = f"# {'destination':<24} {'source':<26} port  rewrite   flags"


def prefix(value, length):
    return str(Prefix(length, value & (ADDRESS_MASK ^ ADDRESS_MASK >> length)))


def nexthop(number):
    return f"{number % 48 + 1:<5} {0x1000 + 0x10 * number:#08x}  {number % 4}"


def rule(dst, src, number):
    return f"{dst:<26} {src:<26} {nexthop(number)}"


def lengths(longest=64):
    destination = 0x2001_0DB8_85A3_7334
    source = 0xFD00_1234_5678_9ABC
    lines = [f"# Destinations of every length from /0 to /{longest} along one address, and sources of",
             f"# every length from /1 to /{longest} along another. A few destination lengths hold rows",
             "# with nested sources, the others are direct next hops.", "", HEADING]
    rows = [length for length in (3, 12, 24, 32, 40, 48, 60, 64) if length <= longest]
    share = -(-longest // len(rows))
    for length in range(longest + 1):
        dst = prefix(destination, length)
        if length not in rows:
            lines.append(rule(dst, WILDCARD, length))
            continue
        order = rows.index(length)
        if order % 2 == 0:
            lines.append(rule(dst, WILDCARD, 100 + order))
        for src_length in range(order * share + 1, min(order * share + share, longest) + 1):
            lines.append(rule(dst, prefix(source, src_length), 65 + src_length % 35))
    return lines


def neighbour(boundary, length):
    """Bit to flip for the neighbour of a chain prefix at a boundary.

    Below the boundary it is the sibling. At and above it, the sibling would cover the rest of
    the chain prefix one bit shorter, which could then never be the longest match, so the bit
    above is flipped instead.
    """
    return 1 << (64 - length) if length < boundary else 1 << (65 - length)


def strides():
    lines = ["# Prefixes at every stride boundary and one bit off it, with a neighbour each, and",
             "# nodes with every internal position, every child and nearly every leaf prefix set.",
             "# In the full nodes only the longest prefixes can win, which tests their priority.", "",
             HEADING]

    # Fill the root's internal bitmap
    lines.append("# Every prefix of length 0 to 3 in the root node")
    for length in range(4):
        for top in range(1 << length):
            lines.append(rule(prefix(top << (64 - length) if length else 0, length), WILDCARD, 1 + top + length))

    # Give one lo level-1 node all sixteen children
    base = 0x2001_0DB8_0000_0000
    lines += ["", "# All sixteen children of the lo level-1 node of 2001:db8::/32"]
    lines.append(rule(prefix(base, 32), WILDCARD, 20))
    for nibble in range(16):
        lines.append(rule(prefix(base | nibble << 28, 37), WILDCARD, 21 + nibble))

    # Fill a leaf node with internal and leaf prefixes
    leaf = 0x2001_0DB8_5A5A_5A50
    lines += ["", "# A last-level node with every internal prefix and every leaf prefix but two"]
    number = 0
    for length in range(60, 65):
        for top in range(1 << min(length - 60, 4)):
            if length == 64 and top in (5, 10):
                continue
            shift = 64 - length if length < 64 else 0
            lines.append(rule(prefix(leaf | top << shift, length), WILDCARD, 40 + number % 24))
            number += 1

    # Build the source chain with a neighbour at every boundary
    chain = 0xFD12_3456_789A_BCDE
    sources = []
    for boundary in range(4, 65, 4):
        for length in (boundary - 1, boundary, boundary + 1):
            if 1 <= length <= 64:
                sources.append(prefix(chain, length))
                sources.append(prefix(chain ^ neighbour(boundary, length), length))
    sources = list(dict.fromkeys(sources))

    # Build the destination chain, every fifth prefix a row with one of three source policies
    policies = [sources[0::5], sources[2::7], sources[len(sources) // 2::3]]
    destination = 0x2400_5A5A_C3C3_9669
    lines += ["", "# Destination chain at the boundaries, with siblings"]
    order = 0
    for boundary in range(4, 65, 4):
        for length in (boundary - 1, boundary, boundary + 1):
            if not 4 <= length <= 64:
                continue
            for flip in (0, neighbour(boundary, length)):
                dst = prefix(destination ^ flip, length)
                order += 1
                if order % 5:
                    lines.append(rule(dst, WILDCARD, 64 + order % 16))
                    continue
                policy = policies[order // 5 % 3]
                if order % 2:
                    lines.append(rule(dst, WILDCARD, 80 + order % 8))
                for position, src in enumerate(policy):
                    lines.append(rule(dst, src, 90 + position % 12))

    # Name every source once in one row
    lines += ["", "# A row that names every source"]
    row = prefix(leaf, 56)
    for position, src in enumerate(sources):
        lines.append(rule(row, src, 110 + position % 20))
    return lines


def workload():
    generator = random.Random(7)
    lines = ["# Workload of about 300 rules. Most destinations under five aggregates have a direct",
             "# next hop, the others a row with one to four sources or, for a few, twenty. There",
             "# are 60 next-hop records.", "", HEADING]
    lines.append(rule(WILDCARD, WILDCARD, 0))

    # Draw more specific prefixes under each aggregate
    aggregates = [(0x2001_0DB8_0000_0000, 32), (0x2400_CB00_0000_0000, 32), (0x2A00_1450_0000_0000, 29),
                  (0x2606_4700_0000_0000, 32), (0xFD00_0000_0000_0000, 8)]
    destinations = []
    for value, length in aggregates:
        destinations.append(prefix(value, length))
        sites = [value | generator.getrandbits(64) & (ADDRESS_MASK >> length) & ~(ADDRESS_MASK >> 44)
                 for _ in range(6)]
        for _ in range(50):
            more = generator.choice((40, 44, 48, 48, 48, 52, 56, 60, 64))
            site = generator.choice(sites)
            destinations.append(prefix(site | generator.getrandbits(16), more))
    destinations = list(dict.fromkeys(destinations))

    # Draw customer source prefixes
    sources = []
    for _ in range(90):
        length = generator.choice((32, 36, 40, 44, 48, 48, 56, 64))
        value = generator.choice((0x2001_0DB8, 0x2A02_0A00, 0x2C0F_F000)) << 32
        if length > 32:
            value |= generator.getrandbits(16) << 16 | generator.getrandbits(16)
        sources.append(prefix(value, length))
    sources = list(dict.fromkeys(sources))

    # Draw the rules of each destination
    for dst in destinations:
        record = generator.randrange(60)
        kind = generator.random()
        if kind < 0.7:
            lines.append(rule(dst, WILDCARD, record))
            continue
        count = 20 if kind > 0.98 else generator.randint(1, 4)
        if generator.random() < 0.7:
            lines.append(rule(dst, WILDCARD, record))
        for src in generator.sample(sources, count):
            lines.append(rule(dst, src, generator.randrange(60)))
    return lines


SETS = {"lengths": lengths, "lengths56": lambda: lengths(56), "lengths48": lambda: lengths(48),
        "strides": strides, "workload": workload}


def main(argv=None):
    names = (argv if argv is not None else sys.argv[1:]) or list(SETS)
    for name in names:
        lines = [f"# generated by python3 -m model.cases {name}, do not edit"] + SETS[name]()
        text = "\n".join(lines) + "\n"
        ruleset = parse(text, name)
        path = CASES / f"{name}.rules"
        path.write_text(text)
        print(f"cases: {path.name}, {len(ruleset.rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
