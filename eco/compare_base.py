import os
import re

import pya

# ASAP7 numbers its GDS layers from the wells up. M1 is layer 19, and every layer below it
# (wells, fins, gate, active, implants, local interconnect and V0) must be the same in both steppings.
FIRST_METAL = 19

names = {}
properties = open(f"{os.environ['PLATFORM_DIR']}/KLayout/asap7.lyp").read()
for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
    name = re.search(r"<name>\s*(.*?)\s*</name>", block)
    source = re.search(r"<source>(\d+)/(\d+)@", block)
    if name and source:
        names[int(source[1]), int(source[2])] = re.sub(r"^[\d\s/]+", "", name[1])

layouts = {}
for stepping, path in (("A", first), ("B", second)):
    layout = pya.Layout()
    layout.read(path)
    layouts[stepping] = layout

base = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()
               if info.layer < FIRST_METAL})

# Each layer is flattened from the top cell in both layouts and compared shape for shape
lines = [f"A {first}", f"B {second}", "",
         f"{'layer':8s}{'name':18s}{'shapes A':>10s}{'shapes B':>10s}{'xor':>8s}"]
failures = 0
for layer, datatype in base:
    regions = {}
    for stepping, layout in layouts.items():
        index = layout.find_layer(layer, datatype)
        regions[stepping] = pya.Region() if index is None else pya.Region(layout.top_cell().begin_shapes_rec(index))
        regions[stepping].merged_semantics = True
    difference = (regions["A"] ^ regions["B"]).count()
    failures += difference > 0
    lines.append(f"{f'{layer}/{datatype}':8s}{names.get((layer, datatype), ''):18s}"
                 f"{regions['A'].count():10d}{regions['B'].count():10d}{difference:8d}")
    regions.clear()

if not base:
    failures += 1
    lines.append("no layer below M1 in either GDS")
lines += ["", f"{len(base)} layers below M1, {failures} with a difference"]

with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))

# KLayout ends with status 0 after sys.exit, so the failure is raised instead
if failures:
    raise RuntimeError(f"compare: {failures} layers below M1 differ between {first} and {second}")
