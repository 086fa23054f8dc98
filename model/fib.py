"""Forwarding tables and lookup"""

from dataclasses import dataclass

from model import encode, trie
from model.encode import (BLOCKS, COLUMNS, DIRECT, ERROR_CORRECTED, ERROR_NONE, ERROR_UNCORRECTABLE,
                          NEXTHOPS, RESULT_MEMORY, ROWS, SEGMENTS, popcount)
from model.rules import Prefix
from model.trie import CapacityError

WILDCARD = Prefix(0, 0)

MASK64 = (1 << 64) - 1
MASK39 = (1 << 39) - 1
MASK34 = (1 << 34) - 1


class UnwrittenWord(RuntimeError):
    """A lookup or quarter write needed a memory word that no write has set."""


@dataclass
class ErrorCounters:
    corrected: int = 0
    uncorrectable: int = 0
    last: int = 0

    def count(self, status, memory, word):
        if status == ERROR_CORRECTED:
            self.corrected = min(self.corrected + 1, 0xFFFF)
        else:
            self.uncorrectable = min(self.uncorrectable + 1, 0xFFFF)
        self.last = 1 << 15 | int(status == ERROR_UNCORRECTABLE) << 12 | memory << 11 | word

    def clear(self):
        self.corrected = self.uncorrectable = self.last = 0


@dataclass
class Trace:
    dst_index: int = None
    src_index: int = None
    case: str = ""
    row: int = None
    cell: int = None
    pointer: int = None
    memory: int = None
    status: int = ERROR_NONE
    value: int = None
    index: int = 0
    record: int = None


def rule_lookup(ruleset, dst64, src64):
    """Answer by the rules alone: (record, next-hop index), index 0 for a punt."""
    rule = ruleset.match(dst64, src64)
    if rule is None:
        return ruleset.punt, 0
    return rule.record, ruleset.index[rule.record]


def row_number(order):
    """Row for the order-th row built, alternating between the two block pointer memories."""
    return (order & 1) << 8 | (0xFE + (order >> 1)) & 0xFF


def column_number(order):
    """Column for the order-th source prefix, spread over cells and block words."""
    return order * 53 % COLUMNS


def block_number(order):
    return (BLOCKS - 3 + order) % BLOCKS


class Fib:

    def __init__(self, ruleset, levels=8, dst_root=0, src_root=0, leaves="last"):
        if levels not in (6, 7, 8):
            raise ValueError(f"levels must be 6, 7 or 8, not {levels}")
        if not (0 <= dst_root < 256 and 0 <= src_root < 256):
            raise ValueError("root addresses are 8 bits")
        if leaves not in ("last", "any"):
            raise ValueError(f"leaves must be 'last' or 'any', not {leaves!r}")
        self.ruleset = ruleset
        self.levels = levels
        self.leaves = leaves
        self.image = self._build(dst_root, src_root)

        # Start from blank memories and load the image
        self.memories = {}
        for segment in SEGMENTS:
            for level in range(1, levels + 1):
                self.memories[f"{segment}.level{level}"] = [None] * 256
            self.memories[f"{segment}.result"] = [None] * 256
        for name, size in (("rows0", 256), ("rows1", 256), ("blocks0", BLOCKS), ("blocks1", BLOCKS),
                           ("map", NEXTHOPS)):
            self.memories[name] = [None] * size
        self.quarters = {}
        self.roots = {"dst": None, "src": None}
        self.errors = ErrorCounters()
        for address, data in self.image:
            self.apply_write(address, data)

    # Table construction

    def _build(self, dst_root, src_root):
        ruleset = self.ruleset
        longest = 8 * self.levels
        if ruleset.longest() > longest:
            raise CapacityError(f"{ruleset.name}: prefixes longer than /{longest} need more than "
                                f"{self.levels} levels")

        records = ruleset.records()
        if len(records) > NEXTHOPS - 1:
            raise CapacityError(f"{ruleset.name}: {len(records)} next hops, more than {NEXTHOPS - 1}")
        self.nexthops = [ruleset.punt] + records

        # Assign direct next hops and rows
        self.dst_indexes = {}
        self.rows = {}
        for destination in sorted(ruleset.by_destination, key=lambda p: (p.value, p.length)):
            group = ruleset.by_destination[destination]
            if list(group) == [WILDCARD]:
                self.dst_indexes[destination] = DIRECT | ruleset.index[group[WILDCARD].record]
            else:
                row = row_number(len(self.rows))
                self.rows[destination] = row
                self.dst_indexes[destination] = row
        if len(self.rows) > ROWS:
            raise CapacityError(f"{ruleset.name}: {len(self.rows)} rows, more than {ROWS}")

        # Assign source columns
        sources = [prefix for prefix in sorted(ruleset.sources(), key=lambda p: (p.value, p.length))
                   if prefix != WILDCARD]
        if len(sources) > COLUMNS:
            raise CapacityError(f"{ruleset.name}: {len(sources)} source prefixes, more than {COLUMNS}")
        self.columns = {prefix: column_number(order) for order, prefix in enumerate(sources)}

        # Saturate rows and deduplicate blocks
        # The ::/0 rule stays out of the cells. Value 0 selects the row default, which holds its
        # next hop, so a later default change also reaches every cell that inherits it.
        self.blocks = {}
        row_words = {}
        for destination, row in self.rows.items():
            group = ruleset.by_destination[destination]
            default = ruleset.index[group[WILDCARD].record] if WILDCARD in group else 0
            rules = sorted((rule for source, rule in group.items() if source != WILDCARD),
                           key=lambda rule: rule.src.length, reverse=True)
            values = [0] * COLUMNS
            for column_prefix, column in self.columns.items():
                for rule in rules:
                    if rule.src.covers(column_prefix):
                        values[column] = ruleset.index[rule.record]
                        break
            cells = []
            for cell in range(16):
                block = tuple(values[8 * cell:8 * cell + 8])
                if not any(block):
                    cells.append(None)
                    continue
                if block not in self.blocks:
                    if len(self.blocks) == BLOCKS:
                        raise CapacityError(f"{ruleset.name}: more than {BLOCKS} unique blocks")
                    self.blocks[block] = block_number(len(self.blocks))
                cells.append(self.blocks[block])
            row_words[row] = encode.pack_row(cells, default)

        # Build the tries of both dimensions
        self.tries = {
            "dst": trie.build(self.dst_indexes, self.levels, dst_root, name=f"{ruleset.name} destination",
                              leaves=self.leaves),
            "src": trie.build(self.columns, self.levels, src_root, name=f"{ruleset.name} source",
                              leaves=self.leaves),
        }

        # Write image, tables first and roots last
        image = []
        halves = [("dst_hi", self.tries["dst"][0]), ("dst_lo", self.tries["dst"][1]),
                  ("src_hi", self.tries["src"][0]), ("src_lo", self.tries["src"][1])]
        for name, segment in halves:
            for memory, level in enumerate(segment.levels):
                for word in sorted(level):
                    image.append((encode.segment_address(name, memory, word), level[word]))
        for name, segment in halves:
            for word in sorted(segment.results):
                image.append((encode.segment_address(name, RESULT_MEMORY, word), segment.results[word]))
        for block, pointer in sorted(self.blocks.items(), key=lambda item: item[1]):
            image.append((encode.block_address(pointer), encode.pack_block(block)))
        for row in sorted(row_words):
            for quarter in range(4):
                image.append((encode.row_address(row, quarter), encode.row_quarter(row_words[row], quarter)))
        for entry, record in enumerate(self.nexthops):
            image.append((encode.map_address(entry), record))
        image.append((encode.register_address(encode.REGISTER_DST_ROOT), dst_root))
        image.append((encode.register_address(encode.REGISTER_SRC_ROOT), src_root))
        return image

    def summary(self):
        nodes = {name: sum(segment.node_count() for segment in segments) for name, segments in self.tries.items()}
        return (f"{len(self.ruleset.rules)} rules, {len(self.dst_indexes)} destinations "
                f"({len(self.dst_indexes) - len(self.rows)} direct, {len(self.rows)} rows), "
                f"{len(self.columns)} columns, {len(self.blocks)} blocks, {len(self.nexthops) - 1} next hops, "
                f"{nodes['dst']}+{nodes['src']} nodes, {len(self.image)} writes")

    # Register port

    def _segment_memory(self, unit, memory):
        if memory < self.levels:
            return f"{SEGMENTS[unit]}.level{memory + 1}"
        if memory == RESULT_MEMORY:
            return f"{SEGMENTS[unit]}.result"
        return None

    def apply_write(self, address, data):
        """Change the memory image as a register write at address would."""
        unit, fields = encode.decode_address(address)
        data &= MASK64

        if unit < 4:
            name = self._segment_memory(unit, fields["memory"])
            if name is not None:
                self.memories[name][fields["word"]] = data

        elif unit == encode.UNIT_ROWS:
            bank, word = divmod(fields["row"], 256)
            shift = 64 * fields["quarter"]
            old = self.memories[f"rows{bank}"][word] or 0
            self.memories[f"rows{bank}"][word] = old & ~(MASK64 << shift) | data << shift
            self.quarters[(bank, word)] = self.quarters.get((bank, word), 0) | 1 << fields["quarter"]

        elif unit == encode.UNIT_BLOCKS:
            if fields["raw"]:
                self.memories[f"blocks{fields['memory']}"][fields["word"]] = data & MASK39
            else:
                low, high = encode.block_words(data)
                self.memories["blocks0"][fields["block"]] = low
                self.memories["blocks1"][fields["block"]] = high

        elif unit == encode.UNIT_MAP:
            self.memories["map"][fields["entry"]] = data & MASK34

        else:
            number = fields["number"]
            if number == encode.REGISTER_DST_ROOT:
                self.roots["dst"] = data & 0xFF
            elif number == encode.REGISTER_SRC_ROOT:
                self.roots["src"] = data & 0xFF
            elif number in (encode.REGISTER_CORRECTED, encode.REGISTER_UNCORRECTABLE,
                            encode.REGISTER_LAST_ERROR):
                self.errors.clear()

    def read(self, address):
        """Value of a register read at address, or None where the word was never written."""
        unit, fields = encode.decode_address(address)

        if unit < 4:
            name = self._segment_memory(unit, fields["memory"])
            return 0 if name is None else self.memories[name][fields["word"]]

        if unit == encode.UNIT_ROWS:
            bank, word = divmod(fields["row"], 256)
            if not self.quarters.get((bank, word), 0) >> fields["quarter"] & 1:
                return None
            return encode.row_quarter(self.memories[f"rows{bank}"][word], fields["quarter"])

        if unit == encode.UNIT_BLOCKS:
            if fields["raw"]:
                return self.memories[f"blocks{fields['memory']}"][fields["word"]]
            low = self.memories["blocks0"][fields["block"]]
            high = self.memories["blocks1"][fields["block"]]
            if low is None or high is None:
                return None
            return (high & 0xFFFF_FFFF) << 32 | low & 0xFFFF_FFFF

        if unit == encode.UNIT_MAP:
            return self.memories["map"][fields["entry"]]

        number = fields["number"]
        values = {
            encode.REGISTER_IDENTIFICATION: encode.identification(self.levels),
            encode.REGISTER_DST_ROOT: self.roots["dst"],
            encode.REGISTER_SRC_ROOT: self.roots["src"],
            encode.REGISTER_CORRECTED: self.errors.corrected,
            encode.REGISTER_UNCORRECTABLE: self.errors.uncorrectable,
            encode.REGISTER_LAST_ERROR: self.errors.last,
        }
        return values.get(number, 0)

    # Lookup through the tables

    def _fetch(self, name, word):
        value = self.memories[name][word]
        if value is None:
            raise UnwrittenWord(f"lookup reads {name} word {word}, which was never written")
        return value

    def _quarter_used(self, row, quarter, value):
        if not self.quarters.get((row >> 8, row & 0xFF), 0) >> quarter & 1:
            raise UnwrittenWord(f"lookup uses quarter {quarter} of row {row}, which was never written")
        return value

    def _walk(self, segment, key, node_valid, node, match, visits=None):
        best = None
        for level in range(1, self.levels + 1):
            if not node_valid:
                break
            fields = encode.unpack_node(self._fetch(f"{segment}.level{level}", node))
            nibble = key >> (32 - 4 * level) & 0xF
            if visits is not None:
                visits.append((segment, level, fields, nibble))
            internal = fields["internal"]
            external = fields["external"]

            # Take the longest internal prefix
            for length in (3, 2, 1, 0):
                position = encode.internal_position(length, nibble)
                if internal >> position & 1:
                    best = (fields["result_base"] + popcount(internal & (1 << position) - 1)) % 1024
                    break

            # Follow the child, or take a leaf prefix of length 4
            below = popcount(external & (1 << nibble) - 1)
            node_valid = bool(external >> nibble & 1)
            if node_valid and fields["leaf"]:
                best = (fields["result_base"] + popcount(internal) + below) % 1024
                node_valid = False
            elif node_valid:
                node = (fields["child_base"] + below) % 256

        if best is not None:
            match = encode.result_lane(self._fetch(f"{segment}.result", best >> 2), best & 3)
        return node_valid, node, match

    def keys(self, address):
        """Left-justified 32-bit keys of the hi and lo segments for a 64-bit address half."""
        width = 4 * self.levels
        hi = address >> (64 - width)
        lo = address >> (64 - 2 * width) & (1 << width) - 1
        return hi << (32 - width), lo << (32 - width)

    def _match(self, dimension, address, visits=None):
        root = self.roots[dimension]
        if root is None:
            raise UnwrittenWord(f"lookup uses the {dimension} root register, which was never written")
        hi_key, lo_key = self.keys(address)
        node_valid, node, match = self._walk(f"{dimension}_hi", hi_key, True, root, None, visits)
        _, _, match = self._walk(f"{dimension}_lo", lo_key, node_valid, node, match, visits)
        return match

    def visits(self, dimension, address):
        """Node words that a lookup reads in one dimension, as (segment, level, fields, nibble)."""
        visits = []
        self._match(dimension, address & MASK64, visits)
        return visits

    def trace(self, dst64, src64, count_errors=False):
        """Walk every table for one lookup and return what each step found."""
        trace = Trace()
        trace.dst_index = self._match("dst", dst64 & MASK64)
        trace.src_index = self._match("src", src64 & MASK64)
        dst_index = trace.dst_index

        if dst_index is None:
            trace.case = "no destination match"
            index = 0
        elif dst_index & DIRECT:
            trace.case = "direct"
            index = dst_index & 0xFF
        else:
            trace.row = dst_index & 0x1FF
            row = self._fetch(f"rows{trace.row >> 8}", trace.row & 0xFF)
            default = encode.row_default(row)
            if trace.src_index is None:
                trace.case = "no source match"
                index = self._quarter_used(trace.row, 0, default)
            else:
                column = trace.src_index & 0x7F
                trace.cell = column >> 3
                trace.pointer = self._quarter_used(trace.row, trace.cell >> 2, encode.row_cell(row, trace.cell))
                if trace.pointer is None:
                    trace.case = "invalid cell"
                    index = self._quarter_used(trace.row, 0, default)
                else:
                    trace.memory = column >> 2 & 1
                    word = self._fetch(f"blocks{trace.memory}", trace.pointer)
                    data, trace.status = encode.secded_decode(word)
                    if trace.status != ERROR_NONE and count_errors:
                        self.errors.count(trace.status, trace.memory, trace.pointer)
                    trace.value = data >> 8 * (column & 3) & 0xFF
                    if trace.status == ERROR_UNCORRECTABLE:
                        trace.case = "uncorrectable"
                        index = 0
                    elif trace.value == 0:
                        trace.case = "empty value"
                        index = self._quarter_used(trace.row, 0, default)
                    else:
                        trace.case = "cell value"
                        index = trace.value

        trace.index = index
        trace.record = self._fetch("map", index)
        return trace

    def lookup(self, dst64, src64):
        """Answer of the hardware for one request, (record, next-hop index); counts block errors."""
        trace = self.trace(dst64, src64, count_errors=True)
        return trace.record, trace.index
