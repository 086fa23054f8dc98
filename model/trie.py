"""Tree-bitmap trie builder"""

from dataclasses import dataclass, field

from model.encode import (NODES_PER_LEVEL, RESULTS_PER_SEGMENT, internal_position, pack_node,
                          pack_results)


class CapacityError(ValueError):
    pass


@dataclass
class Segment:
    levels: list
    results: dict = field(default_factory=dict)

    def node_count(self):
        return sum(len(level) for level in self.levels)


def build(entries, levels, root=0, first_node=0xFD, first_result=1021, name="trie", leaves="last"):
    """Build the hi and lo segments for a dict of Prefix -> 16-bit index.

    Every level after the root allocates nodes upwards from first_node and every segment its
    results from first_result, both wrapping, so that small tables still reach the top
    addresses and the modulo arithmetic of the walk.

    With leaves="last" only the prefixes of length 8 * levels are leaf prefixes, held by the lo
    segment's last level. With leaves="any" every node whose children all hold nothing but a
    length-0 prefix is a leaf too, at any level, and the children's prefixes become its own.
    """
    if leaves not in ("last", "any"):
        raise ValueError(f"{name}: leaves must be 'last' or 'any', not {leaves!r}")
    depth = 2 * levels
    longest = 8 * levels

    # Collect nodes and their prefixes
    nodes = [set() for _ in range(depth + 1)]
    nodes[1].add(0)
    internal = {}
    tails = {}
    for prefix, index in entries.items():
        if prefix.length > longest:
            raise CapacityError(f"{name}: prefix {prefix} is longer than /{longest} at {levels} levels")
        if not 0 <= index < 1 << 16:
            raise ValueError(f"{name}: index {index} of {prefix} is not 16 bits")
        level = depth if prefix.length == longest else prefix.length // 4 + 1
        for upper in range(1, level + 1):
            nodes[upper].add(prefix.bits(0, 4 * (upper - 1)))
        path = prefix.bits(0, 4 * (level - 1))
        nibble = prefix.bits(4 * (level - 1), 4)
        if prefix.length == longest:
            tails.setdefault((level, path), []).append((nibble, index))
        else:
            position = internal_position(prefix.length - 4 * (level - 1), nibble)
            internal.setdefault((level, path), []).append((position, index))

    # Fold bare children into their parents
    # A bare child holds only its length-0 prefix, which is the parent's leaf prefix of its nibble.
    if leaves == "any":
        for level in range(depth - 1, 0, -1):
            parents = {path >> 4 for path in nodes[level + 2]} if level + 2 <= depth else set()
            bare = {path for path in nodes[level + 1]
                    if path not in parents and (level + 1, path) not in tails
                    and [position for position, _ in internal.get((level + 1, path), [])] == [0]}
            families = {}
            for path in nodes[level + 1]:
                families.setdefault(path >> 4, []).append(path)
            for parent, paths in families.items():
                if not all(path in bare for path in paths):
                    continue
                for path in paths:
                    index = internal.pop((level + 1, path))[0][1]
                    tails.setdefault((level, parent), []).append((path & 0xF, index))
                    nodes[level + 1].discard(path)

    # Place children contiguously behind each parent
    address = {(1, 0): root}
    child_base = {}
    order = [[], [0]]
    for level in range(2, depth + 1):
        cursor = first_node
        order.append([])
        for parent in order[level - 1]:
            child_base[(level - 1, parent)] = cursor
            for nibble in range(16):
                path = parent << 4 | nibble
                if path in nodes[level]:
                    address[(level, path)] = cursor
                    cursor = (cursor + 1) % NODES_PER_LEVEL
                    order[level].append(path)
        if len(order[level]) > NODES_PER_LEVEL:
            half = "hi" if level <= levels else "lo"
            local = level if level <= levels else level - levels
            raise CapacityError(f"{name}: {len(order[level])} nodes at {half} level {local}, "
                                f"more than {NODES_PER_LEVEL}")

    # Lay out results and node words per segment
    segments = [Segment([{} for _ in range(levels)]), Segment([{} for _ in range(levels)])]
    for half, segment in enumerate(segments):
        cursor = first_result
        used = 0
        lanes = {}
        for local in range(1, levels + 1):
            level = half * levels + local
            for path in order[level]:
                own = sorted(internal.get((level, path), []))
                tail = sorted(tails.get((level, path), []))
                base = cursor if own or tail else 0
                for _, index in own + tail:
                    lanes[cursor] = index
                    cursor = (cursor + 1) % RESULTS_PER_SEGMENT
                used += len(own) + len(tail)

                bitmap = 0
                for position, _ in own:
                    bitmap |= 1 << position
                external = 0
                if tail or level == depth:
                    for nibble, _ in tail:
                        external |= 1 << nibble
                else:
                    for nibble in range(16):
                        if (path << 4 | nibble) in nodes[level + 1]:
                            external |= 1 << nibble
                children = child_base.get((level, path), 0) if external and not tail and level < depth else 0
                word = pack_node(external, bitmap, children, base, leaf=bool(tail))
                segment.levels[local - 1][address[(level, path)]] = word

        if used > RESULTS_PER_SEGMENT:
            raise CapacityError(f"{name}: {used} results in the {('hi', 'lo')[half]} segment, "
                                f"more than {RESULTS_PER_SEGMENT}")
        for word in sorted({index >> 2 for index in lanes}):
            segment.results[word] = pack_results([lanes.get(word << 2 | lane, 0) for lane in range(4)])

    return segments

