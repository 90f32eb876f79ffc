import math
import os
import re
import sys

from openroad import Design, Tech

MAP_CHANNEL = 12.0         # between the two block maps, whose pins face each other
LINES_CHANNEL = 8.0        # between the field lines and the accumulators
KERNEL_CHANNEL = 20.0      # between the kernel banks, for the next-coefficient registers
PIXEL_PIN_GAP = 10.0       # free west edge between the block map and the field lines
STACK_GAP = 0.48           # between stacked macros: ten M4 tracks, so that the lowest pin of the upper one is clear
DIE_MARGIN = 1.08          # die edge to core edge, for the pins
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048        # M4 rows and M5 columns
TRACK_OFFSET = 0.012
PIN_DEPTH = 0.024          # macro pins reach this far in from the pin edge
TAP_SHARE = 0.0072         # tap cells over row area, as tapcell placed them on this floorplan

env = os.environ
out = env["OUT"]
HALO = float(env["MACRO_HALO"])              # rows stop this far from every macro
TAP_DISTANCE = float(env["TAP_DISTANCE"])
tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString(command)


# NETLIST
tcl("source flow/load.tcl")
tcl(f"read_lef {env['TECH_LEF']}")
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tcl(f"read_lef {lef}")
tcl(f"read_verilog {out}/1_synth.v")
tcl(f"link_design {env['TOP']}")
tcl("read_constraints")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# MACROS BY UNIT
def find_macros():
    by_master = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    for insts in by_master.values():
        insts.sort(key=lambda inst: inst.getName())

    # The 256x32 macros are told apart by unit, in this order, and each is taken once
    def take(master, count, unit=None):
        insts = by_master.get(master, [])
        if unit is not None:
            insts = [inst for inst in insts if unit in inst.getName()]
        if len(insts) != count:
            sys.exit(f"floorplan: expected {count} {master} for {unit or 'any unit'}, found {len(insts)}")
        by_master[master] = [inst for inst in by_master[master] if inst not in insts]
        return insts

    macros = {
        "maps": take("fakeram_256x128", 2),
        "filter_lines": take("fakeram_256x64", 2),
        "kernel_banks": take("fakeram7_64x256", 2),
        "accumulators": take("fakeregfile_32x46", 3),
        "field_lines": take("fakeram7_256x32", 1, "field"),
        "thin_lines": take("fakeram7_256x32", 1, "thin"),
        "fifo": take("fakeram7_256x32", 1, "fifo"),
    }
    if any(by_master.values()):
        sys.exit("floorplan: the design holds macros outside the plan")
    return macros


def size(inst):
    master = inst.getMaster()
    return um(master.getWidth()), um(master.getHeight())


# MACRO PLAN
# Every macro has its pins on the west edge in R0. Macros on the west side are mirrored (MY) so
# that their pins face east, towards the logic. Positions are relative to the core origin.
def macro_plan(macros, width, height):
    plan = []
    map_width, map_height = size(macros["maps"][0])
    plan.append((macros["maps"][0], 0.0, 0.0, "MY"))
    map1_x = map_width + MAP_CHANNEL
    plan.append((macros["maps"][1], map1_x, 0.0, "R0"))

    # filter lines stand against the back of the second map and face the array
    lines_x = map1_x + map_width + 2 * TRACK_PITCH
    lines_width, lines_height = size(macros["filter_lines"][0])
    for index, inst in enumerate(macros["filter_lines"]):
        plan.append((inst, lines_x, index * (lines_height + STACK_GAP), "MY"))
    array_west = lines_x + lines_width + HALO

    field_width, field_height = size(macros["field_lines"][0])
    plan.append((macros["field_lines"][0], 0.0, height - field_height, "MY"))
    accumulator_x = field_width + LINES_CHANNEL
    accumulator_width, accumulator_height = size(macros["accumulators"][0])
    for index, inst in enumerate(macros["accumulators"]):
        plan.append((inst, accumulator_x, height - (index + 1) * accumulator_height - index * STACK_GAP, "MY"))

    east_width, east_height = size(macros["thin_lines"][0])
    plan.append((macros["thin_lines"][0], width - east_width, 0.0, "R0"))
    plan.append((macros["fifo"][0], width - east_width, east_height + STACK_GAP, "R0"))
    array_east = width - east_width - HALO

    # kernel banks face each other across the channel, centred over the array
    bank_width, bank_height = size(macros["kernel_banks"][0])
    centre = (array_west + array_east) / 2
    centre = min(centre, width - bank_width - KERNEL_CHANNEL / 2)
    plan.append((macros["kernel_banks"][0], centre - KERNEL_CHANNEL / 2 - bank_width, height - bank_height, "MY"))
    plan.append((macros["kernel_banks"][1], centre + KERNEL_CHANNEL / 2, height - bank_height, "R0"))

    accumulator_bottom = height - len(macros["accumulators"]) * (accumulator_height + STACK_GAP)
    if height - field_height - HALO - PIXEL_PIN_GAP - HALO < map_height:
        sys.exit(f"floorplan: core height {height:.1f} leaves no pixel pin gap on the west edge")
    if accumulator_bottom - 2 * HALO < map_height:
        sys.exit(f"floorplan: core height {height:.1f} is too small for the accumulators")
    return plan


# KEEP-OUT AREA
def rectangles(plan, width, height):
    for inst, x, y, _ in plan:
        inst_width, inst_height = size(inst)
        yield (max(0.0, x - HALO), max(0.0, y - HALO),
               min(width, x + inst_width + HALO), min(height, y + inst_height + HALO))


def union_area(boxes):
    boxes = list(boxes)
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


# CORE SIZE
# Utilization is standard-cell area, spares and taps included, over the area of the rows. Cells are
# counted as they will stand at global placement: flops already swapped for their scan twins,
# synthesis buffers removed, and the buffers of timing-driven placement added back.
macros = find_macros()
macro_insts = [inst for insts in macros.values() for inst in insts]
macro_area = sum(size(inst)[0] * size(inst)[1] for inst in macro_insts)
masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}
cell_area = 0.0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or name.startswith("BUF"):
        continue
    twin = re.sub(r"^DFFHQN(x[123])_", r"SDFH\1_", name)
    if twin != name and not inst.getName().endswith("first_stage_reg"):
        name = twin
    cell_area += master_area(masters[name])
cell_area *= 1 + float(env["REPAIR_SHARE"])
spare_share = float(env["SPARE_SHARE"])
utilization = float(env["UTILIZATION"])
aspect = float(env["ASPECT"])

# Spares are a share of every placed cell, taps included, as flow/spares.py counts them
keepout_area = 0.0
row_area = cell_area / utilization
for _ in range(6):
    tap_area = TAP_SHARE * row_area
    spare_area = spare_share * (cell_area + tap_area)
    row_area = (cell_area + spare_area + tap_area) / utilization
    core_area = row_area + macro_area + keepout_area
    width = math.ceil(math.sqrt(core_area / aspect) / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(width * aspect / ROW_HEIGHT) * ROW_HEIGHT
    plan = macro_plan(macros, width, height)
    keepout_area = union_area(rectangles(plan, width, height)) - macro_area

print(f"floorplan: cells {cell_area:.0f} um2, spares {spare_area:.0f}, taps {tap_area:.0f}, "
      f"macros {macro_area:.0f}, keep-outs {keepout_area:.0f}")
print(f"floorplan: core {width:.3f} x {height:.3f} um, rows planned {row_area:.0f} um2")

# FLOORPLAN
die_width = width + 2 * DIE_MARGIN
die_height = height + 2 * DIE_MARGIN
tcl(f"initialize_floorplan -site {env['SITE']} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{DIE_MARGIN} {DIE_MARGIN} {DIE_MARGIN + width:.3f} {DIE_MARGIN + height:.3f}}}")
tcl(f"source {env['MAKE_TRACKS']}")


# MACRO PLACEMENT
# Pins land on M4 tracks, and an M5 track crosses every pin, so the origin is snapped to the
# track pitch in both directions. Each macro is snapped away from the nearer core edge, so that stacks
# keep their spacing and none leaves the core.
def snap(value, offset, upwards):
    steps = (value - offset) / TRACK_PITCH
    steps = math.ceil(steps - 1e-9) if upwards else math.floor(steps + 1e-9)
    return offset + steps * TRACK_PITCH


for inst, x, y, orient in plan:
    inst_width, inst_height = size(inst)
    pin_offset = TRACK_OFFSET - PIN_DEPTH / 2 if orient == "R0" else TRACK_OFFSET + PIN_DEPTH / 2 - inst_width
    die_x = snap(DIE_MARGIN + x, pin_offset, x + inst_width / 2 < width / 2)
    die_y = snap(DIE_MARGIN + y, 0.0, y + inst_height / 2 < height / 2)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(die_x), to_dbu(die_y))
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName():60s} {inst.getMaster().getName():18s} {orient} {die_x:8.3f} {die_y:8.3f}")

# LEGALITY
core = block.getCoreArea()
boxes = [inst.getBBox() for inst in macro_insts]
for index, box in enumerate(boxes):
    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    if not inside:
        sys.exit(f"floorplan: {macro_insts[index].getName()} leaves the core")
    for other in boxes[index + 1:]:
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
            sys.exit(f"floorplan: {macro_insts[index].getName()} overlaps another macro")

# ROWS
tcl(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")
rows = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
print(f"floorplan: rows {rows:.0f} um2, utilization with spares and taps "
      f"{100 * (cell_area + spare_area + tap_area) / rows:.1f}%")

design.writeDb(f"{out}/2_1_floorplan.odb")
