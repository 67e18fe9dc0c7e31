#!/usr/bin/env python3
import re
import sys

folder = sys.argv[1]
counts = {}
for line in open(f"{folder}/cells.rpt"):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if match and re.match(r"(sg13g2_|RM_)", match.group(3)):
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        total_count, total_area = counts.get(cell, (0, 0.0))
        counts[cell] = (total_count + count, total_area + area)

macros = {c: v for c, v in counts.items() if c.startswith("RM_")}
cells = {c: v for c, v in counts.items() if not c.startswith("RM_")}
buffers = {c: v for c, v in cells.items() if re.match(r"sg13g2_(buf|dlygate)", c)}
flops = {c: v for c, v in cells.items() if re.match(r"sg13g2_s?df", c)}


def total(group, index):
    return sum(value[index] for value in group.values())


rows = [
    ("standard cells", total(cells, 0), total(cells, 1)),
    ("without buffers", total(cells, 0) - total(buffers, 0), total(cells, 1) - total(buffers, 1)),
    ("buffers", total(buffers, 0), total(buffers, 1)),
    ("flip-flops", total(flops, 0), total(flops, 1)),
    ("SRAM macros", total(macros, 0), total(macros, 1)),
]
print(f"{'group':<16} {'count':>8} {'area um2':>12}")
for name, count, area in rows:
    print(f"{name:<16} {count:>8} {area:>12.0f}")
