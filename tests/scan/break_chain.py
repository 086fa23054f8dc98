#!/usr/bin/env python3
# Broken chain netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one chain damaged")
parser.add_argument("mode", choices=["cut", "swap"], help="cut: open one SI pin; swap: exchange two flops")
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

text = open(args.netlist).read()
lines = [line.split() for line in open(args.chains) if line.strip() and not line.startswith("#")]
members = [name for name in lines[args.chain][1:-1] if "/" not in name]
if len(members) < 4:
    sys.exit(f"break_chain: chain {args.chain} is too short")


def header(name):
    escaped = re.escape(name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} ")
    match = re.search(rf"^(\s*\w+\s+){escaped}(\s*\()", text, re.M)
    if not match:
        sys.exit(f"break_chain: {name} is not in {args.netlist}")
    return match


# Open the SI pin of the middle flop
if args.mode == "cut":
    victim = members[len(members) // 2]
    start = header(victim).end()
    end = text.index(");", start)
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {victim} has no SI connection")
    text = text[:start] + body + text[end:]
    print(f"break_chain: opened SI of {victim}, flop {len(members) // 2 + 1} of chain {args.chain}")

# Exchange the names of a quarter and a three-quarter flop, so the chain order file is wrong
else:
    first, second = members[len(members) // 4], members[3 * len(members) // 4]
    spans = sorted([(header(first), second), (header(second), first)], key=lambda item: item[0].start())
    for match, new_name in reversed(spans):
        new = new_name if re.fullmatch(r"[A-Za-z_][\w$]*", new_name) else f"\\{new_name} "
        text = text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]
    print(f"break_chain: exchanged {first} and {second} in chain {args.chain}")

with open(args.output, "w") as handle:
    handle.write(text)
