import json
import sys

from openroad import Design, Tech

# Port groups in the order they are matched, so that ring_clk is counted with the clocks
PIN_GROUPS = [
    ("clocks, resets", ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n")),
    ("scan_", ("scan_",)),
    ("test_mode", ("test_mode",)),
    ("pxa_", ("pxa_",)),
    ("pxb_", ("pxb_",)),
    ("mn_", ("mn_",)),
    ("ring_", ("ring_",)),
]

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def group_of(name):
    return next((label for label, prefixes in PIN_GROUPS if name.startswith(prefixes)), "other")


# MACROS
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        name = inst.getName().replace("\\", "").removesuffix(".u_macro")
        macros.append({"name": name, "master": inst.getMaster().getName(), "box": microns(inst.getBBox())})
if not macros:
    sys.exit(f"layout_marks: no macro in {source}")

# GABOR ARRAY
# The same box as the cell check: 5th to 95th percentile of the array's cell origins
array = [inst for inst in block.getInsts()
         if "gabor_array" in inst.getName() and not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
if not array:
    sys.exit(f"layout_marks: no gabor_array cells in {source}")
xs = sorted(inst.getLocation()[0] / dbu for inst in array)
ys = sorted(inst.getLocation()[1] / dbu for inst in array)
array_box = [xs[len(xs) // 20], ys[len(ys) // 20], xs[-len(xs) // 20 - 1], ys[-len(ys) // 20 - 1]]

# PINS
die = block.getDieArea()
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            gaps = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
            side = min(gaps, key=gaps.get)
            pins.append({"name": bterm.getName(), "group": group_of(bterm.getName()), "side": side,
                         "at": (y if side in ("west", "east") else x) / dbu})
if not pins:
    sys.exit(f"layout_marks: no signal pins in {source}")

with open(target, "w") as file:
    json.dump({"design": block.getName(), "die": microns(die), "macros": macros, "array": array_box, "pins": pins},
              file, indent=1)
print(f"layout_marks: {len(macros)} macros, {len(array)} array cells, {len(pins)} pins")
