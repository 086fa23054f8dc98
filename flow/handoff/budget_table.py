#!/usr/bin/env python3
"""Budget table of the partition for the hand-off.

Reads the specification's section "Partition timing budget" and writes, for each port group,
the budget before and after the one rebudget and the worst flat slack in each of the four
partition instances, first on the old budget (the flat run that the rebudget was derived from)
and then on the new one (the flat run of the block that is handed off).

The tables that it reads:
  "Flat slack on the routed block of run OLD, SS setup and FF hold (ps)"       (old budget)
  "Partition budget before and after the rebudget (...)"
  "Flat slack on the routed block of run NEW, new budget, SS setup and FF hold (ps)"

It stops with an error when a table is missing or malformed, when the new table's run is not
the block run being handed off, when the rebudget table's worst slack is not the worst of the
old table over the four instances, or when a new flat slack is negative.
"""

import argparse
import csv
import re
import sys

INSTANCES = ["u_dst_hi", "u_dst_lo", "u_src_hi", "u_src_lo"]
GROUPS = ["Lookup in", "Write bus", "Read-back", "Lookup out"]
SECTION = "Partition timing budget"


class TableError(Exception):
    pass


def section_text(text):
    lines = text.splitlines()
    for i, line in enumerate(lines):
        if line.strip() == SECTION and i + 1 < len(lines) and set(lines[i + 1].strip()) == {"-"}:
            end = len(lines)
            for j in range(i + 2, len(lines) - 1):
                if lines[j].strip() and lines[j + 1].strip() and set(lines[j + 1].strip()) == {"-"} \
                        and len(lines[j + 1].strip()) == len(lines[j].strip()):
                    end = j
                    break
            return lines[i + 2:end]
    raise TableError(f"section '{SECTION}' not found")


def list_tables(lines):
    """Each list-table of the section: (title, rows), each row a list of cell strings."""
    tables = []
    i = 0
    while i < len(lines):
        match = re.match(r"^\.\. list-table::\s*(.*)$", lines[i])
        if not match:
            i += 1
            continue
        title = match.group(1).strip()
        rows = []
        i += 1
        while i < len(lines) and (not lines[i].strip() or lines[i].startswith("   ")):
            line = lines[i]
            if line.startswith("   * - "):
                rows.append([line[len("   * - "):].strip()])
            elif line.startswith("     - "):
                if not rows:
                    raise TableError(f"table '{title}': a cell before its first row")
                rows[-1].append(line[len("     - "):].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise TableError(f"table '{title}': line not understood: {line!r}")
            i += 1
        tables.append((title, rows))
    return tables


def pair(cell, where):
    match = re.fullmatch(r"(-?\d+(?:\.\d+)?) / (-?\d+(?:\.\d+)?)", cell)
    if not match:
        raise TableError(f"{where}: '{cell}' is not 'number / number'")
    return float(match.group(1)), float(match.group(2))


def one_table(tables, pattern, what):
    found = [(title, rows) for title, rows in tables if re.fullmatch(pattern, title)]
    if len(found) != 1:
        raise TableError(f"{len(found)} tables match the {what} ('{pattern}'), expected 1")
    return found[0]


def flat_table(title, rows):
    header = rows[0]
    expected = ["Port group"] + [f"``{name}``" for name in INSTANCES]
    if header != expected:
        raise TableError(f"table '{title}': header {header}, expected {expected}")
    table = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise TableError(f"table '{title}': row {row} has {len(row)} cells, expected 5")
        table[row[0]] = {name: pair(cell, f"table '{title}', {row[0]}, {name}")
                         for name, cell in zip(INSTANCES, row[1:])}
    if list(table) != GROUPS:
        raise TableError(f"table '{title}': groups {list(table)}, expected {GROUPS}")
    return table


def budget_table(title, rows):
    expected = ["Port group", "Worst flat slack, setup / hold", "Before, max / min", "After, max / min"]
    if rows[0] != expected:
        raise TableError(f"table '{title}': header {rows[0]}, expected {expected}")
    table = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise TableError(f"table '{title}': row {row} has {len(row)} cells, expected 4")
        table[row[0]] = [pair(cell, f"table '{title}', {row[0]}") for cell in row[1:]]
    if list(table) != GROUPS:
        raise TableError(f"table '{title}': groups {list(table)}, expected {GROUPS}")
    return table


def build(text, run):
    tables = list_tables(section_text(text))
    old_title, old_rows = one_table(
        tables, r"Flat slack on the routed block of run (\d+), SS setup and FF hold \(ps\)", "old flat table")
    old_run = re.search(r"run (\d+)", old_title).group(1)
    new_title, new_rows = one_table(
        tables, r"Flat slack on the routed block of run (\d+), new budget, SS setup and FF hold \(ps\)",
        "new flat table")
    new_run = re.search(r"run (\d+)", new_title).group(1)
    if new_run != str(run):
        raise TableError(f"the specification's flat table on the new budget is of block run {new_run}, "
                         f"and block run {run} is handed off")
    budget_title, budget_rows = one_table(
        tables, r"Partition budget before and after the rebudget \(.*\)", "budget table")
    old = flat_table(old_title, old_rows)
    new = flat_table(new_title, new_rows)
    budget = budget_table(budget_title, budget_rows)
    rows = []
    for group in GROUPS:
        worst, before, after = budget[group]
        setups = [old[group][name][0] for name in INSTANCES]
        holds = [old[group][name][1] for name in INSTANCES]
        if (min(setups), min(holds)) != worst:
            raise TableError(f"{group}: the budget table's worst flat slack {worst[0]} / {worst[1]} is not "
                             f"the worst of run {old_run} over the four instances, {min(setups)} / {min(holds)}")
        for name in INSTANCES:
            if min(new[group][name]) < 0:
                raise TableError(f"{group}, {name}: flat slack {new[group][name]} on the new budget is negative")
        row = {"port_group": group,
               "before_max_ps": before[0], "before_min_ps": before[1],
               "after_max_ps": after[0], "after_min_ps": after[1]}
        for name in INSTANCES:
            row[f"{name}_old_setup_ps"], row[f"{name}_old_hold_ps"] = old[group][name]
        for name in INSTANCES:
            row[f"{name}_new_setup_ps"], row[f"{name}_new_hold_ps"] = new[group][name]
        rows.append(row)
    return old_run, new_run, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("specification")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the block run that is handed off")
    args = parser.parse_args()
    try:
        with open(args.specification) as handle:
            old_run, new_run, rows = build(handle.read(), args.run)
    except (OSError, TableError) as error:
        print(f"budget_table: FAIL {error}", file=sys.stderr)
        return 1
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by flow/handoff/budget_table.py from the specification, section {SECTION}.\n")
        handle.write(f"# Budgets are external delays from the mean clock arrival (ps), max / min, before and after\n"
                     f"# the rebudget. Flat slack is SS setup and FF hold (ps) in each instance, on the old budget\n"
                     f"# (block run {old_run}) and on the new one (block run {new_run}).\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:g}" if isinstance(value, float) else value) for key, value in row.items()})
    print(f"budget_table: {len(rows)} port groups, old budget run {old_run}, new budget run {new_run}, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
