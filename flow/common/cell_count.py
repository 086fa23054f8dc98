#!/usr/bin/env python3
"""Cell count of a mapped netlist"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# Collect instances of the top module
masters = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1

total = sum(masters.values())
buffers = sum(count for master, count in masters.items() if re.match(r"(BUF|INV|HB|CKINV)", master))
flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
macros = sum(count for master, count in masters.items() if "ASAP7" not in master)
flavours = collections.Counter()
for master, count in masters.items():
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if flavour:
        flavours[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[flavour.group(1)]] += count

# Report
rows = [
    ("cells", total),
    ("cells without buffers/inverters", total - buffers),
    ("buffers and inverters", buffers),
    ("flops", flops),
    ("clock gates", gates),
    ("macros", macros),
]
for flavour in ("LVT", "RVT", "SLVT"):
    share = 100.0 * flavours[flavour] / total if total else 0.0
    rows.append((f"{flavour} cells", f"{flavours[flavour]} ({share:.1f}%)"))
for label, value in rows:
    print(f"{label:<32} {value}")
