import pya

# ASAP7 numbers its GDS layers from the wells up. M1 is layer 19, and every layer below it
# (wells, fins, gate, active, implants, local interconnect and V0) must be the same in both steppings.
FIRST_METAL = 19

layouts = {}
for name, path in (("A", first), ("B", second)):
    layout = pya.Layout()
    layout.read(path)
    layouts[name] = layout

base = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()
               if info.layer < FIRST_METAL})

# Both layouts feed one deep shape store, so the XOR keeps the cell hierarchy
store = pya.DeepShapeStore()
lines = ["layer  shapes A  shapes B  differences"]
failures = 0
for layer, datatype in base:
    regions = {}
    for name, layout in layouts.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions[name] = pya.Region()
        else:
            regions[name] = pya.Region(layout.top_cell().begin_shapes_rec(index), store)
    counts = {name: region.count() for name, region in regions.items()}
    difference = (regions["A"] ^ regions["B"]).count()
    failures += difference > 0
    lines.append(f"{layer}/{datatype:<5d}{counts['A']:9d}{counts['B']:10d}{difference:13d}")

if not base:
    failures += 1
    lines.append("no layer below M1 in either GDS")
lines.append(f"{len(base)} layers below M1, {failures} with differences")

with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))

# KLayout ends with status 0 after sys.exit, so the failure is raised instead
if failures:
    raise RuntimeError(f"compare: {failures} layers below M1 differ between {first} and {second}")
