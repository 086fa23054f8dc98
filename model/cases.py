"""Generated rule sets"""

import random
import sys
import textwrap
from pathlib import Path

from model.fib import Fib
from model.rules import ADDRESS_MASK, Prefix, parse
from model.trie import CapacityError

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

WILDCARD = "::/0"

HEADING = f"# {'destination':<24} {'source':<26} port  rewrite   flags"

# Records of the dense sets: 0 to 125 for the sources, then direct next hops, and the row default
SOURCE_RECORDS = 126
DEFAULT_RECORD = 250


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


def node_prefix(level, path, position):
    """Prefix at an internal position of the node at a trie level (1 to 16) and path."""
    length = (position + 1).bit_length() - 1
    top = position + 1 - (1 << length)
    total = 4 * (level - 1) + length
    return Prefix(total, (path << length | top) << (64 - total))


def child_prefix(level, path, nibble):
    """Length-0 prefix of a child, which is a leaf prefix of the node when the node is a leaf."""
    return Prefix(4 * level, (path << 4 | nibble) << (64 - 4 * level))


def bitmap(generator, width, least=2, densities=(0.1, 0.2, 0.35, 0.5, 0.65, 0.8, 0.9, 1.0)):
    """Random subset of width bits, with a density drawn per node from sparse to full."""
    density = generator.choice(densities)
    while True:
        bits = [bit for bit in range(width) if generator.random() < density]
        if len(bits) >= least:
            return bits


def dense_trie(generator, first, last, stems, root=(), leaf_root=False, few_children=False):
    """Prefixes of a trie with about stems rich nodes at every level from first to last.

    Half the rich nodes are leaves, whose children hold only a length-0 prefix. The others are
    inner nodes, which lead to the rich nodes of the next level and to thin children with a
    single prefix of length 1 to 3. few_children keeps most nodes to one to four children, and
    root gives the root's internal positions when the window starts below it. Returns the
    prefixes, the thin ones among them, and spare prefixes for free nibbles of the rich nodes.
    """
    prefixes = []
    thin = []
    spare = []
    if first > 1:
        prefixes += [node_prefix(1, 0, position) for position in root]
    if first == 1:
        paths = [0]
    else:
        paths = sorted({generator.getrandbits(4 * (first - 1)) for _ in range(stems)})
    for level in range(first, last + 1):
        # Make half the nodes leaves, keeping an inner node to go on
        if level == 16 or leaf_root:
            leaves = set(paths)
        else:
            leaves = set(generator.sample(paths, len(paths) // 2))

        # Fill one leaf completely and give one inner node every child, for the longest counts
        full_leaf = min(leaves, default=None)
        full_inner = min(set(paths) - leaves, default=None)

        # Give three nodes with few children prefixes 0 to 14, 0 to 6 and 0 to 2, so that a
        # winner at every position sees every prefix below it set
        others = [path for path in paths if path not in (full_leaf, full_inner)]
        generator.shuffle(others)
        patterns = dict(zip(others, (range(15), range(7), range(3))))

        # Spread the thin children over every position
        positions = []
        for _ in range(16):
            positions += generator.sample(range(1, 15), 14)

        following = []
        inner = len(paths) - len(leaves)
        for path in paths:
            if path == full_leaf:
                internal = list(range(15))
            elif path in patterns:
                internal = list(patterns[path])
            else:
                internal = bitmap(generator, 15, least=0 if path in leaves else 2)
            prefixes += [node_prefix(level, path, position) for position in internal]
            if path in (full_leaf, full_inner):
                children = list(range(16))
            elif few_children or path in patterns:
                children = generator.sample(range(16), generator.randint(1, 4))
            else:
                children = bitmap(generator, 16)
            free = [nibble for nibble in range(16) if nibble not in children]
            if path in leaves:
                prefixes += [child_prefix(level, path, nibble) for nibble in children]
                spare += [child_prefix(level, path, nibble) for nibble in free]
                continue
            generator.shuffle(children)
            onward = children[:-(-stems // inner)] if level < last else []
            following += [path << 4 | nibble for nibble in onward]
            for nibble in children[len(onward):]:
                child = node_prefix(level + 1, path << 4 | nibble, positions.pop())
                prefixes.append(child)
                thin.append(child)
            spare += [node_prefix(level + 1, path << 4 | nibble, generator.randrange(1, 15)) for nibble in free]
        paths = sorted(generator.sample(following, min(stems, len(following))))
    generator.shuffle(spare)
    return prefixes, thin, spare


def dense(number):
    """Rule set dense at source level number (1 and 2 for the first) and, for odd numbers, at
    destination levels number and number + 1. Both roots have prefixes too.

    Every set names exactly SOURCE_RECORDS sources and uses its records in one order, so the
    next-hop map and the blocks stay the same from one set to the next.
    """
    generator = random.Random(100 + number)
    for _ in range(100):
        # Cycle the roots through the three patterns and random bitmaps
        patterns = [range(15), range(7), range(3)] + [bitmap(generator, 15) for _ in range(5)]
        sources, _, spare = dense_trie(generator, number, max(number, 2), 8, root=patterns[(number - 1) % 8],
                                       few_children=True)
        sources = [src for src in sources if src.length]
        if len(sources) > SOURCE_RECORDS or len(sources) + len(spare) < SOURCE_RECORDS:
            continue
        sources += spare[:SOURCE_RECORDS - len(sources)]
        if number % 2:
            destinations, thin, _ = dense_trie(generator, number, number + 1, 10,
                                               root=patterns[(number // 2 - 1) % 8])
            rows = generator.sample(thin, 2)
        else:
            destinations = []
            rows = [prefix(generator.getrandbits(64), generator.randrange(8, 48)) for _ in range(2)]
        title = f"source level {number}" if number > 1 else "source levels 1 and 2"
        if number % 2:
            title += f" and destination levels {number} and {number + 1}"
        lines = dense_lines(f"Dense trie nodes at {title}, counting the hi and lo segments' levels as 1 to "
                            "16. Those levels hold several nodes with random partial internal bitmaps, both "
                            "inner nodes with random partial sets of children and leaves whose children hold "
                            "only a length-0 prefix. Both roots have prefixes too.", destinations, sources, rows)
        try:
            for leaves in ("last", "any"):
                Fib(parse("\n".join(lines), "dense"), 8, leaves=leaves)
        except CapacityError:
            continue
        return lines
    raise CapacityError(f"dense{number:02}: no draw fits the tables")


def dense_root():
    """Roots of both dimensions as leaves with every internal and leaf prefix."""
    generator = random.Random(100)
    destinations, _, _ = dense_trie(generator, 1, 1, 1, leaf_root=True)
    sources, _, _ = dense_trie(generator, 1, 1, 1, leaf_root=True)
    sources = [src for src in sources if src.length]
    rows = generator.sample([dst for dst in destinations if dst.length == 4], 2)
    return dense_lines("Both roots are leaves with every prefix of one to four bits, and the destination root "
                       "holds ::/0 too. Every lookup ends at level 1.", destinations, sources, rows)


def dense_lines(note, destinations, sources, rows):
    """Rules of a dense set: two rows that name every source, then direct next hops."""
    note += (" Two destinations are rows that name every source, each source with its own next hop. The "
             "other destinations have direct next hops.")
    lines = ["# " + line for line in textwrap.wrap(note, 86)] + ["", HEADING]
    lines.append(rule(str(rows[0]), WILDCARD, DEFAULT_RECORD))
    for number, row in enumerate(rows):
        for order, src in enumerate(sources):
            lines.append(rule(str(row), str(src), order if number == 0 else len(sources) - 1 - order))
    for order, dst in enumerate(dst for dst in destinations if dst not in rows):
        lines.append(rule(str(dst), WILDCARD, SOURCE_RECORDS + order % (DEFAULT_RECORD - SOURCE_RECORDS)))
    return lines


SETS = {"lengths": lengths, "lengths56": lambda: lengths(56), "lengths48": lambda: lengths(48),
        "strides": strides, "workload": workload,
        "dense_root": dense_root,
        **{f"dense{number:02}": (lambda number=number: dense(number)) for number in range(1, 17)}}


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
