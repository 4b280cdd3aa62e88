#!/usr/bin/env python3
"""Counts the standard cells of a synthesized level from yosys stat -json."""
import json
import re
import sys

text = open(sys.argv[1]).read()
stat = json.loads(text[text.index("\n{") + 1:])
by_type = stat["design"]["num_cells_by_type"]

cells = {name: count for name, count in by_type.items() if "_ASAP7_75t_" in name}
total = sum(cells.values())
if total == 0:
    sys.exit("cell_count: no standard cells in " + sys.argv[1])

flavour = {"L": 0, "R": 0, "SL": 0}
for name, count in cells.items():
    flavour[name.rsplit("_", 1)[1]] += count
flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
macros = sum(count for name, count in by_type.items() if name.startswith("fakeram"))

print(f"cells {total}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
print(f"area_um2_with_macros {stat['design']['area']:.1f}")
for key, label in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
    print(f"{label}_pct {100.0 * flavour[key] / total:.1f}")
