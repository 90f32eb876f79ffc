import collections
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")

cells = collections.Counter()
flops = collections.Counter()
blocks = collections.Counter()
total = 0
total_flops = 0
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s+(\w+)\s+(\\?\S+)\s*\(", line)
        if not match or match.group(1) == "module":
            continue
        cell, name = match.groups()
        parts = name.lstrip("\\").split(".")
        unit = parts[0] if len(parts) > 1 else "(top)"
        cells[unit] += 1
        blocks[".".join(parts[:2])] += 1
        total += 1
        if FLOP.match(cell):
            flops[unit] += 1
            total_flops += 1

print(f"total {total} flops {total_flops}")
for unit, count in cells.most_common(14):
    print(f"{unit:24s} {count:7d} {flops[unit]:6d}")
print()
for block, count in blocks.most_common(16):
    print(f"{block:40s} {count:7d}")
