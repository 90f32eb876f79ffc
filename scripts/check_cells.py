import math
import re
import sys

from openroad import Design, Tech

SETTINGS = "flow/settings.mk"

SLVT_LIMIT = 0.35
SPARE_KINDS = ["tie", "nand2", "nor2", "inv", "xor2", "aoi22", "flop"]

# Spares are about 2% of the final cell area, and no less than 1.9% once hold repair has grown it
SPARE_MIN = 0.019
SPARE_MAX = 0.025

# Most groups stand over the Gabor array. The small clusters must stay beside the unit that a
# stepping-B change will patch, since a long wire to a spare costs the change its timing.
ARRAY_SHARE = 0.60
CLUSTER_REACH = 15.0
CLUSTERS = [("kernel", "kernel_select"), ("regs", "core_regs"), ("fifo", "minutiae_fifo")]

failures = 0


def report(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def settings():
    values = {}
    with open(SETTINGS) as file:
        for line in file:
            match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# INPUTS
try:
    flow = settings()
    tap_cell = flow["TAP_CELL"]
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
except Exception as error:
    print(f"FAIL inputs: {error}")
    sys.exit(1)


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def centre(insts):
    return (sum(inst.getLocation()[0] for inst in insts) / len(insts) / dbu,
            sum(inst.getLocation()[1] for inst in insts) / len(insts) / dbu)


logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
         and inst.getMaster().getName() != tap_cell]
if not logic:
    print("FAIL inputs: the database has no standard cells")
    sys.exit(1)

# SLVT SHARE
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
report("SLVT share", slvt / len(logic) <= SLVT_LIMIT,
       f"{slvt} of {len(logic)} cells, {100 * slvt / len(logic):.2f}% (limit {100 * SLVT_LIMIT:.0f}%)")

# SPARE AREA
spares = [inst for inst in logic if inst.getName().startswith("spare_")]
groups = {}
for inst in spares:
    match = re.match(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+)$", inst.getName())
    if match:
        groups.setdefault((match.group(1), int(match.group(2))), set()).add(match.group(3))
cell_area = sum(area(inst) for inst in logic)
spare_area = sum(area(inst) for inst in spares)
share = spare_area / cell_area
report("spare area", SPARE_MIN <= share <= SPARE_MAX,
       f"{spare_area:.1f} of {cell_area:.1f} um2, {100 * share:.2f}% "
       f"(allowed {100 * SPARE_MIN:.1f}% to {100 * SPARE_MAX:.1f}%)")
broken = [f"{region}_{index}" for (region, index), kinds in groups.items() if sorted(kinds) != sorted(SPARE_KINDS)]
report("spare groups", groups and not broken,
       f"{len(groups)} groups of {len(SPARE_KINDS)} cells"
       + (f", incomplete: {' '.join(sorted(broken)[:5])}" if broken else ""))

# SPARE DISTRIBUTION
array = [inst for inst in logic if "gabor_array" in inst.getName()]
if array:
    xs = sorted(inst.getLocation()[0] / dbu for inst in array)
    ys = sorted(inst.getLocation()[1] / dbu for inst in array)
    x0, x1 = xs[len(xs) // 20], xs[-len(xs) // 20 - 1]
    y0, y1 = ys[len(ys) // 20], ys[-len(ys) // 20 - 1]
    placed = [(region, index) for (region, index) in groups if region == "array"]
    inside = 0
    for region, index in placed:
        flop = block.findInst(f"spare_{region}_{index}_flop")
        if flop is not None:
            x, y = flop.getLocation()[0] / dbu, flop.getLocation()[1] / dbu
            inside += x0 <= x <= x1 and y0 <= y <= y1
    share = len(placed) / len(groups) if groups else 0
    report("spares over the array", share >= ARRAY_SHARE and inside == len(placed),
           f"{len(placed)} of {len(groups)} groups ({100 * share:.0f}%, at least {100 * ARRAY_SHARE:.0f}%), "
           f"{inside} of them inside {x0:.0f}-{x1:.0f} x {y0:.0f}-{y1:.0f} um")
else:
    report("spares over the array", False, "no gabor_array cells")

for region, unit in CLUSTERS:
    members = [inst for inst in spares if inst.getName().startswith(f"spare_{region}_")]
    unit_cells = [inst for inst in logic if unit in inst.getName()]
    if not members or not unit_cells:
        report(f"spares beside {unit}", False, f"{len(members)} spare cells, {len(unit_cells)} unit cells")
        continue
    ux, uy = centre(unit_cells)
    farthest = max(math.hypot(inst.getLocation()[0] / dbu - ux, inst.getLocation()[1] / dbu - uy)
                   for inst in members)
    report(f"spares beside {unit}", farthest <= CLUSTER_REACH,
           f"{len(members)} cells, farthest {farthest:.1f} um from the unit's centre (at most {CLUSTER_REACH:.0f})")

print(f"check_cells: {failures} failures")
sys.exit(1 if failures else 0)
