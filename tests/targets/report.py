# Target table

import argparse
import os
import re
import sys

# The interface specification, section Lookup requests: latency 11 + 4L with L = 8
LEVELS = 8
LATENCY = 11 + 4 * LEVELS

# The specification's throughput: 15 lookups in any 16 cycles, sustained
OFFERED = (15, 16)

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--partition-log", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--placed-log", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--block-log", required=True)
parser.add_argument("--block-cells-log", required=True)
parser.add_argument("--bench", required=True)
arguments = parser.parse_args()

rows = []


def add(level, target, limit, measured, source, result):
    if "/" in source:
        source = os.path.relpath(source)
    rows.append((level, target, limit, measured, source, result))


def read_log(database, log, finished):
    """Return the lines of a checker's log, or the reason why there are none"""
    if not os.path.isfile(database):
        return None, f"missing input {os.path.relpath(database)}"
    if not os.path.isfile(log):
        return None, "the checker did not run"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(re.fullmatch(finished, line) for line in lines):
        return None, f"the checker did not finish, see {os.path.relpath(log)}"
    return lines, None


def checker_line(lines, name):
    """Return the verdict and detail of one line of flow/checks/placed_design.py"""
    for line in lines or []:
        match = re.fullmatch(rf"(PASS|FAIL) {re.escape(name)}: (.*)", line)
        if match:
            return match.group(1), match.group(2)
    return None, None


PLACED_DONE = r"\d+ passed, \d+ failed"

# Partition utilization at placement, where the specification's 53% applies
lines, problem = read_log(arguments.placed, arguments.placed_log, PLACED_DONE)
verdict, detail = checker_line(lines, "utilization")
match = detail and re.match(r"([\d.]+%) .*target (.*)", detail)
if match:
    add("trie_segment", "utilization, placed", match.group(2), match.group(1), arguments.placed, verdict)
else:
    add("trie_segment", "utilization, placed", "53% +/- 2", problem or "no utilization line", arguments.placed,
        "FAIL")

# Partition utilization after routing, against the same window but not judged
partition_lines, partition_problem = read_log(arguments.partition, arguments.partition_log, PLACED_DONE)
verdict, detail = checker_line(partition_lines, "utilization")
match = detail and re.match(r"([\d.]+%) .*target (.*)", detail)
if match:
    inside = "inside" if verdict == "PASS" else "outside"
    add("trie_segment", "utilization, routed", "reported only",
        f"{match.group(1)}, {inside} {match.group(2)}", arguments.partition, "INFO")
else:
    add("trie_segment", "utilization, routed", "reported only", partition_problem or "no utilization line",
        arguments.partition, "FAIL")

# Partition aspect ratio
verdict, detail = checker_line(partition_lines, "aspect")
match = detail and re.match(r"([\d.]+) x ([\d.]+) um is ([\d.]+:1), target (.*)", detail)
if match:
    add("trie_segment", "aspect ratio", match.group(4), f"{match.group(3)} ({match.group(1)} x {match.group(2)} um)",
        arguments.partition, verdict)
else:
    add("trie_segment", "aspect ratio", "2.0:1 +/- 0.2", partition_problem or "no aspect line", arguments.partition,
        "FAIL")

# Block outline and gaps between partitions
lines, problem = read_log(arguments.block, arguments.block_log, r"block_targets: done")
sections = {}
instances = None
title = None
for line in lines or []:
    match = re.fullmatch(r"block_targets: .*, (\d+) trie_segment instances", line)
    if match:
        instances = int(match.group(1))
        continue
    match = re.fullmatch(r"block_targets: (aspect ratio|partition gaps), (.*)", line)
    if match:
        title = match.group(1)
        sections[title] = {"limit": match.group(2), "lines": []}
    elif title:
        sections[title]["lines"].append(line.strip())


def section(title):
    """Return the limit, the verdict, the first error and the lines of one block check"""
    found = sections.get(title)
    if not found:
        return None, None, None, []
    verdicts = [line.split()[0] for line in found["lines"] if line.endswith(f"PASS {title}")
                or line.endswith(f"FAIL {title}")]
    errors = [line[5:] for line in found["lines"] if line.startswith("FAIL ") and line != f"FAIL {title}"]
    return found["limit"], verdicts[0] if verdicts else None, errors[0] if errors else None, found["lines"]


limit, verdict, error, body = section("aspect ratio")
die = next((re.fullmatch(r"die ([\d.]+) x ([\d.]+) um, aspect ([\d.]+)", line) for line in body
            if line.startswith("die ")), None)
if verdict and die:
    add("fib_lookup", "aspect ratio", limit, f"{die.group(3)}:1 ({die.group(1)} x {die.group(2)} um)",
        arguments.block, verdict)
else:
    add("fib_lookup", "aspect ratio", limit or "2.0:1 +/- 0.2", problem or error or "no outline line",
        arguments.block, "FAIL")

limit, verdict, error, body = section("partition gaps")
gaps = [re.fullmatch(r"gap (\S+) to (\S+): ([\d.-]+) um", line) for line in body]
gaps = [gap for gap in gaps if gap]
if verdict and gaps:
    widest = max(gaps, key=lambda gap: float(gap.group(3)))
    measured = f"{widest.group(3)} um widest of {len(gaps)} ({widest.group(1)} to {widest.group(2)})"
    if error and not error.startswith("gap "):
        measured += f", {error}"
    add("fib_lookup", "gaps between partitions", limit, measured, arguments.block, verdict)
else:
    add("fib_lookup", "gaps between partitions", limit or "at most 12 um",
        problem or error or "no gap measured", arguments.block, "FAIL")

# SLVT share of each level, physical-only cells aside
shares = {}
block_lines, block_problem = read_log(arguments.block, arguments.block_cells_log, PLACED_DONE)
for level, source, level_lines, level_problem in (
        ("trie_segment", arguments.partition, partition_lines, partition_problem),
        ("fib_lookup", arguments.block, block_lines, block_problem)):
    verdict, detail = checker_line(level_lines, "slvt share")
    match = detail and re.match(r"(\d+) of (\d+) cells \(([\d.]+%)\), at most ([\d.]+)%", detail)
    if match:
        shares[level] = (int(match.group(1)), int(match.group(2)), float(match.group(4)))
        add(level, "SLVT share", f"at most {match.group(4)}%",
            f"{match.group(3)} ({match.group(1)} of {match.group(2)})", source, verdict)
    else:
        add(level, "SLVT share", "at most 32%", level_problem or "no SLVT line", source, "FAIL")

# SLVT share of the whole design, each partition instance counted
if "trie_segment" in shares and "fib_lookup" in shares and instances:
    partition_slvt, partition_cells, _ = shares["trie_segment"]
    block_slvt, block_cells, limit = shares["fib_lookup"]
    slvt = block_slvt + instances * partition_slvt
    cells = block_cells + instances * partition_cells
    share = 100 * slvt / cells
    add("both levels", f"SLVT share, block and {instances} partitions", f"at most {limit:g}%",
        f"{share:.1f}% ({slvt} of {cells})", "SLVT rows above", "PASS" if share <= limit else "FAIL")
else:
    add("both levels", "SLVT share, block and partitions", "at most 32%", "a level's count is missing",
        "SLVT rows above", "FAIL")

# Latency and throughput as the bench prints them
bench = {}
if not os.path.isfile(arguments.bench):
    problem = f"missing input {os.path.relpath(arguments.bench)}"
else:
    problem = None
    patterns = {
        "header": r"bench: test (\S+), (\d+) levels, latency (\d+) cycles",
        "latency": r"FIGURE latency_cycles (\d+)",
        "rate": r"FIGURE lookups_per_16_cycles ([\d.]+)",
        "offered": r"bench: edge \d+, sustained traffic, (\d+) requests in every (\d+) cycles.*",
        "answered": r"bench: (\d+) requests taken, (\d+) results checked.*",
        "pass": r"BENCH PASS",
        "fail": r"BENCH FAIL.*",
    }
    with open(arguments.bench, errors="replace") as handle:
        for line in handle.read().splitlines():
            for key, pattern in patterns.items():
                match = re.fullmatch(pattern, line.strip())
                if match:
                    bench[key] = match.groups()
    if "fail" in bench or "pass" not in bench:
        problem = "the run did not pass"

if problem is None and "header" in bench and "latency" in bench:
    levels = int(bench["header"][1])
    latency = int(bench["latency"][0])
    passed = levels == LEVELS and latency == LATENCY
    add("fib_lookup", "latency, request to result", f"{LATENCY} cycles (11 + 4L, L = {LEVELS})",
        f"{latency} cycles at {levels} levels", arguments.bench, "PASS" if passed else "FAIL")
else:
    add("fib_lookup", "latency, request to result", f"{LATENCY} cycles (11 + 4L, L = {LEVELS})",
        problem or "no latency line", arguments.bench, "FAIL")

if problem is None and "rate" in bench and "offered" in bench and "answered" in bench:
    rate = float(bench["rate"][0])
    offered = tuple(int(value) for value in bench["offered"])
    taken, answered = (int(value) for value in bench["answered"])
    passed = offered == OFFERED and rate >= OFFERED[0] and taken == answered
    add("fib_lookup", "throughput, sustained", f"{OFFERED[0]} in {OFFERED[1]} cycles, all answered",
        f"{rate:.3f} in 16 ({offered[0]} in {offered[1]} offered), {answered} of {taken} answered",
        arguments.bench, "PASS" if passed else "FAIL")
else:
    add("fib_lookup", "throughput, sustained", f"{OFFERED[0]} in {OFFERED[1]} cycles, all answered",
        problem or "no throughput lines", arguments.bench, "FAIL")

# Print the table, level by level
order = {"trie_segment": 0, "fib_lookup": 1, "both levels": 2}
rows.sort(key=lambda row: order[row[0]])
header = ("Level", "Target", "Limit", "Measured", "Read", "Result")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("-" * width for width in widths)
print(rule)
for row in [header] + rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if row is header:
        print(rule)
print(rule)
print("The 53% utilization target applies to the placed partition. The routed figure adds the clock")
print("tree and repair buffers, and is reported only.")

failed = sum(row[-1] == "FAIL" for row in rows)
print(f"targets: {sum(row[-1] == 'PASS' for row in rows)} passed, {failed} failed, "
      f"{sum(row[-1] == 'INFO' for row in rows)} reported")
sys.exit(1 if failed else 0)
