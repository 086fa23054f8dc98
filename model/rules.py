"""Forwarding rule sets"""

import ipaddress
from dataclasses import dataclass, field
from pathlib import Path

from model.encode import pack_record

ADDRESS_BITS = 64
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1

DEFAULT_PUNT = pack_record(0, 0, 0x8)


class RuleError(ValueError):
    pass


@dataclass(frozen=True, order=True)
class Prefix:
    """The top length bits of a 64-bit address half; the other bits of value are zero."""

    length: int
    value: int

    def __post_init__(self):
        if not 0 <= self.length <= ADDRESS_BITS:
            raise RuleError(f"prefix length {self.length} is outside 0 to 64")
        if self.value & ~self.mask & ADDRESS_MASK or not 0 <= self.value <= ADDRESS_MASK:
            raise RuleError(f"prefix {self.value:#018x}/{self.length} has bits beyond its length")

    @property
    def mask(self):
        return ADDRESS_MASK ^ (ADDRESS_MASK >> self.length)

    @property
    def first(self):
        return self.value

    @property
    def last(self):
        return self.value | ADDRESS_MASK >> self.length

    def matches(self, address):
        return address & self.mask == self.value

    def covers(self, other):
        """True if self is a prefix of, or equal to, other."""
        return self.length <= other.length and self.matches(other.value)

    def bits(self, top, count):
        """count bits of the prefix starting at bit index top (0 is address bit 63)."""
        return self.value >> (ADDRESS_BITS - top - count) & (1 << count) - 1

    def __str__(self):
        address = ipaddress.IPv6Address(self.value << 64)
        return f"{address}/{self.length}"


@dataclass(frozen=True)
class Rule:
    dst: Prefix
    src: Prefix
    record: int
    line: int = 0


@dataclass
class RuleSet:
    rules: list
    punt: int = DEFAULT_PUNT
    name: str = "rules"
    by_destination: dict = field(init=False, repr=False)

    def __post_init__(self):
        self.by_destination = {}
        for rule in self.rules:
            group = self.by_destination.setdefault(rule.dst, {})
            if rule.src in group:
                raise RuleError(f"line {rule.line}: rule {rule.dst} from {rule.src} is given twice")
            group[rule.src] = rule
        self._lengths = sorted({prefix.length for prefix in self.by_destination}, reverse=True)
        self.index = {record: number for number, record in enumerate(dict.fromkeys(rule.record for rule in self.rules), 1)}

    def destinations(self):
        return sorted(self.by_destination)

    def sources(self):
        return sorted({rule.src for rule in self.rules})

    def records(self):
        """Distinct next-hop records in order of first use, the order of map entries 1 up."""
        return list(self.index)

    def longest(self):
        return max((max(rule.dst.length, rule.src.length) for rule in self.rules), default=0)

    def match_destination(self, dst64):
        for length in self._lengths:
            prefix = Prefix(length, dst64 & (ADDRESS_MASK ^ ADDRESS_MASK >> length))
            if prefix in self.by_destination:
                return prefix
        return None

    def match(self, dst64, src64):
        """Rule chosen by the two-dimensional forwarding rule, or None for a punt."""
        destination = self.match_destination(dst64)
        if destination is None:
            return None
        best = None
        for source, rule in self.by_destination[destination].items():
            if source.matches(src64) and (best is None or source.length > best.src.length):
                best = rule
        return best


def parse_prefix(text, line=0):
    try:
        network = ipaddress.IPv6Network(text, strict=True)
    except ValueError as error:
        raise RuleError(f"line {line}: bad prefix {text!r}: {error}") from None
    if network.prefixlen > ADDRESS_BITS:
        raise RuleError(f"line {line}: prefix {text} is longer than /64")
    return Prefix(network.prefixlen, int(network.network_address) >> 64)


def _number(text, line, what):
    try:
        return int(text, 0)
    except ValueError:
        raise RuleError(f"line {line}: bad {what} {text!r}") from None


def _record(fields, line):
    if len(fields) != 3:
        raise RuleError(f"line {line}: a record is PORT REWRITE FLAGS")
    port, rewrite, flags = (_number(text, line, what) for text, what in zip(fields, ("port", "rewrite", "flags")))
    try:
        return pack_record(port, rewrite, flags)
    except ValueError as error:
        raise RuleError(f"line {line}: {error}") from None


def parse(text, name="rules"):
    rules = []
    punt = DEFAULT_PUNT
    for number, raw in enumerate(text.splitlines(), start=1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "punt":
            punt = _record(fields[1:], number)
            continue
        if len(fields) != 5:
            raise RuleError(f"line {number}: expected DESTINATION SOURCE PORT REWRITE FLAGS")
        dst = parse_prefix(fields[0], number)
        src = parse_prefix(fields[1], number)
        rules.append(Rule(dst, src, _record(fields[2:], number), number))
    return RuleSet(rules, punt, name)


def load(path):
    path = Path(path)
    try:
        return parse(path.read_text(), name=path.stem)
    except RuleError as error:
        raise RuleError(f"{path}: {error}") from None
