# SPEED GRADE S: THE THRESHOLD-VOLTAGE SWAPS APPLIED TO THE ROUTED DATABASE
# vt_swap.tcl chooses the swaps in a repair session, whose incremental global router must run
# for the resizer and which, at its end, destroyed the detailed wires of 43 nets around the
# swapped cells in run r20 (sign-off then found them open). That session's database is therefore
# not kept. This script reads the routed database that the repair session read, swaps each
# listed cell's master by odb alone, and writes the stage's database. It fails when:
#   - a line of the swap report is not understood, or the count of swaps does not match it;
#   - a swap is to a master of another footprint, size, pin geometry or metal obstruction;
#   - any net's detailed wire differs afterwards, shape for shape, from the wire read.
# A self-test then destroys one swapped cell's net's wire in memory, after the database is
# written, and the wire comparison must name that net.
#
# usage: vt_apply.py SOURCE.odb vt_swap.txt TARGET.odb REPORT.txt
import hashlib
import re
import sys

import odb
from openroad import Design, Tech

source, swap_report, target, report = sys.argv[1:5]

# SWAP LIST
swaps = []
count = None
after_line = False
for line in open(swap_report).read().splitlines():
    match = re.fullmatch(r"swapped (\S+): (\S+) to (\S+)", line)
    if match:
        swaps.append(match.groups())
    elif re.fullmatch(r"cells swapped: (\d+)", line):
        count = int(line.split()[-1])
    elif line.startswith("func before "):
        pass
    elif line.startswith("func after "):
        after_line = True
    else:
        sys.exit(f"vt_apply: line not understood in {swap_report}: {line!r}")
if count is None or not after_line:
    sys.exit(f"vt_apply: {swap_report} has no 'cells swapped' or 'func after' line")
if count != len(swaps):
    sys.exit(f"vt_apply: {swap_report} counts {count} swaps and lists {len(swaps)}")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()


# WIRES
# Each net's wire as a hash of its shapes in the order the wire holds them; None without a wire
def wire_signatures(nets=None):
    result = {}
    for net in nets if nets is not None else block.getNets():
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = None
            continue
        digest = hashlib.blake2b(digest_size=16)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = "via " + (via.getName() if via else "?")
                else:
                    layer = box.getTechLayer().getName()
                digest.update(f"{layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()};".encode())
        result[net.getName()] = digest.hexdigest()
    return result


def changed(before, after):
    return sorted(name for name in before if before[name] != after.get(name))


# MASTERS
# A master's outline, pins and obstructions, which must be equal for a swap. The flavours differ
# in their threshold implant shapes, which the masters hold as obstructions on implant layers:
# only shapes on routing and cut layers are compared.
def shapes(boxes):
    result = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None and layer.getType() not in ("ROUTING", "CUT"):
            continue
        result.append((layer.getName() if layer else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(result)


def outline(master):
    pins = {}
    for mterm in master.getMTerms():
        pins[mterm.getName()] = (mterm.getSigType(), mterm.getIoType(),
                                 [shapes(mpin.getGeometry()) for mpin in mterm.getMPins()])
    return (master.getWidth(), master.getHeight(), master.getSite().getName() if master.getSite() else None,
            pins, shapes(master.getObstructions()))


def footprint(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


before = wire_signatures()
lines = []
for name, old, new in swaps:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"vt_apply: no cell {name} in {source}")
    if inst.getMaster().getName() != old:
        sys.exit(f"vt_apply: {name} is {inst.getMaster().getName()} in {source}, not {old}")
    master = db.findMaster(new)
    if master is None:
        sys.exit(f"vt_apply: no master {new}")
    if footprint(old) != footprint(new) or outline(inst.getMaster()) != outline(master):
        sys.exit(f"vt_apply: {new} is not {old}'s footprint, size, pins and obstructions")
    if not inst.swapMaster(master):
        sys.exit(f"vt_apply: the swap of {name} to {new} was refused")
    lines.append(f"swapped {name}: {old} to {new}")
after = wire_signatures()
moved = changed(before, after)
if moved:
    sys.exit(f"vt_apply: {len(moved)} nets' wires changed: {' '.join(moved[:10])}")
lines.append(f"cells swapped: {len(swaps)}")
lines.append(f"nets compared: {len(before)}, {sum(v is not None for v in before.values())} with wires, 0 changed")
design.writeDb(target)

# SELF-TEST
# One wired net of a swapped cell (of any cell when nothing was swapped) loses its wire in memory
probe = None
for inst in [block.findInst(name) for name, _, _ in swaps] + list(block.getInsts()):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getWire() is not None and net.getSigType() == "SIGNAL":
            probe = net
            break
    if probe is not None:
        break
if probe is None:
    sys.exit("vt_apply: self-test found no wired signal net")
odb.dbWire.destroy(probe.getWire())
found = changed(before, wire_signatures())
if found != [probe.getName()]:
    sys.exit(f"vt_apply: self-test destroyed the wire of {probe.getName()} and the comparison named {found[:10]}")
lines.append(f"self-test: the wire of {probe.getName()} destroyed in memory, found as the only changed net")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
