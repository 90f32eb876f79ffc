import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
source = f"{env['B_OUT']}/6_1_eco.odb"
reports = f"{env['B_OUT']}/reports"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
design.evalTclString(f"set_thread_count {env['THREADS']}")

with open(f"{reports}/eco_nets.txt") as file:
    eco_nets = set(file.read().split())


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            found.append((box.isVia(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# OPEN NEIGHBOURS
# The router does not check corner spacing between its own wires and special wires. The checker
# that follows this stage names the nets beside each such marker, and they are left open in the
# next round, so that the router sees them as they are. They keep their wires unless it moves them.
open_path = f"{reports}/eco_open.txt"
open_names = set(open(open_path).read().split()) if os.path.exists(open_path) else set()


def wire_shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                found.append((box.getTechVia() or box.getVia(), (x, y), 0, 0, 0, 0))
            else:
                found.append((None, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


# HELD NETS
# On the routed database the detailed router visits every tile even when only the ECO's nets are
# open, and its memory approached that of A's own route. Every other signal net is therefore made
# special for the router, with its wires copied as special wires, so that the router meets them as
# fixed metal.
held = []
neighbours = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in eco_nets:
        continue
    if net.getName() in open_names:
        neighbours.append(net)
        continue
    boxes = wire_shapes(net.getWire())
    special = odb.dbSWire_create(net, "ROUTED")
    for via, place, left, bottom, right, top in boxes:
        if via is not None:
            odb.dbSBox_create(special, via, place[0], place[1], "NONE")
        else:
            odb.dbSBox_create(special, place, left, bottom, right, top, "NONE")
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    net.setSpecial()
    held.append(net)
print(f"eco: {len(held)} nets held, {len(neighbours)} open beside the ECO's, {len(eco_nets)} to route", flush=True)

# DETAILED ROUTE
# The router takes the access points that the ECO stage stored, because with its own pin access on
# the held nets it routed clean and then crashed while writing them back (dbITerm::setAccessPoint).
# A router that stops on an error leaves no marker report, which fails the stage below.
if os.path.exists(f"{reports}/eco_drc.rpt"):
    os.remove(f"{reports}/eco_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {reports}/eco_drc.rpt -droute_end_iter {env['ROUTE_ITERATIONS']} "
                     "-no_pin_access -verbose 1")

# Markers away from the ECO's nets came with A's database and are left to sign-off
if not os.path.exists(f"{reports}/eco_drc.rpt"):
    sys.exit("eco: the detailed router wrote no marker report")
with open(f"{reports}/eco_drc.rpt") as report:
    markers = re.findall(r"^\s*srcs:(.*)$", report.read(), re.M)
open_nets = eco_nets | {net.getName() for net in neighbours}
own = [marker for marker in markers if open_nets & set(re.findall(r"net:(\S+)", marker))]
print(f"eco: {len(markers)} router markers, {len(own)} on open nets")

# RESTORE
# The held nets get back their own wires and guides from a second copy of the same database, so
# block vias keep their numbers, and each is compared shape by shape.
kept = odb.dbDatabase.create()
odb.read_db(kept, source)
kept_block = kept.getChip().getBlock()
changed = 0
for net in held:
    original = kept_block.findNet(net.getName()).getWire()
    net.destroySWires()
    net.clearSpecial()
    odb.dbWire_create(net).append(original)
    for guide in kept_block.findNet(net.getName()).getGuides():
        layer = block.getTech().findLayer(guide.getLayer().getName())
        via_layer = guide.getViaLayer() and block.getTech().findLayer(guide.getViaLayer().getName())
        copy = odb.dbGuide_create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
    changed += shapes(net.getWire()) != shapes(original)
print(f"eco: {len(held)} nets restored, {changed} differ from A's wires")
moved = [net.getName() for net in neighbours
         if net.getWire() is None or shapes(net.getWire()) != shapes(kept_block.findNet(net.getName()).getWire())]
print(f"eco: {len(moved)} of {len(neighbours)} open neighbours were routed again")
with open(f"{reports}/eco_moved.txt", "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(moved)))

if own or changed:
    design.writeDb(f"{env['B_OUT']}/6_final_violations.odb")
    sys.exit(f"eco: {len(own)} markers on open nets, {changed} held nets changed; see {reports}/eco_drc.rpt")

# FINAL VIEWS
# The DEF is written from the routed database before any extraction, which would drop the router's patches
design.writeDb(f"{env['B_OUT']}/6_final.odb")
design.evalTclString(f"write_def {env['B_OUT']}/6_final.def")
design.evalTclString(f"write_verilog -remove_cells {{{env['FILL_CELLS']} {env['TAP_CELL']}}} {env['B_OUT']}/6_final.v")
