"""Lookup addresses for rule sets"""

from model.rules import ADDRESS_MASK


def around(prefix, random):
    """Addresses inside a prefix, at both its edges, just outside it and in its sibling."""
    host = ADDRESS_MASK >> prefix.length
    addresses = [prefix.first, prefix.last, prefix.value | random.getrandbits(64) & host]
    if prefix.first > 0:
        addresses.append(prefix.first - 1)
    if prefix.last < ADDRESS_MASK:
        addresses.append(prefix.last + 1)
    if prefix.length > 0:
        sibling = prefix.value ^ 1 << (64 - prefix.length)
        addresses.append(sibling | random.getrandbits(64) & host)
    return addresses


def aimed(ruleset, random):
    """Request pairs for each destination prefix, aimed at it and at the sources of its rules."""
    sources = ruleset.sources()
    groups = []
    for destination in ruleset.destinations():
        group = ruleset.by_destination[destination]
        own = [address for source in group for address in around(source, random)]
        other = [address for source in random.sample(sources, min(3, len(sources)))
                 for address in around(source, random)]
        pairs = []
        for dst in around(destination, random):
            for src in own:
                pairs.append((dst, src))
            pairs.append((dst, random.choice(other)))
            pairs.append((dst, random.getrandbits(64)))
        groups.append(pairs)
    return groups


def directed(ruleset, random):
    return [pair for pairs in aimed(ruleset, random) for pair in pairs]


def scattered(ruleset, random, count):
    """Pairs mixing prefix neighbourhoods of both dimensions with random addresses."""
    destinations = ruleset.destinations()
    sources = ruleset.sources()
    pairs = []
    for _ in range(count):
        choice = random.randrange(4)
        if choice == 0 or not destinations:
            pairs.append((random.getrandbits(64), random.getrandbits(64)))
            continue
        dst = random.choice(around(random.choice(destinations), random))
        if choice == 1:
            src = random.getrandbits(64)
        else:
            src = random.choice(around(random.choice(sources), random))
        pairs.append((dst, src))
    return pairs


def requests(ruleset, random, count):
    """count request pairs, three quarters aimed and the rest scattered.

    The aimed pairs take each destination prefix in turn, so that a short list still reaches
    every prefix.
    """
    groups = aimed(ruleset, random)
    for pairs in groups:
        random.shuffle(pairs)
    rounds = max((len(pairs) for pairs in groups), default=0)
    ordered = [pairs[turn] for turn in range(rounds) for pairs in groups if turn < len(pairs)]
    ordered = ordered[:count - count // 4]
    return ordered + scattered(ruleset, random, count - len(ordered))
