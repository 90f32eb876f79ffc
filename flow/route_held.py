import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
source = env["HELD_SOURCE"]
target = env["HELD_TARGET"]
marker_report = env["HELD_REPORT"]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
design.evalTclString(f"set_thread_count {min(int(env['THREADS']), 8)}")

with open(env["HELD_NETS"]) as file:
    open_nets = set(file.read().split())
if not open_nets:
    sys.exit("route_held: no nets to route")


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


# HELD NETS
# On a routed database the detailed router visits every tile even when only a few nets are open,
# at the memory of a full route. Every other signal net is made special for the router, with its
# wires copied as special wires, so that the router meets them as fixed metal.
held = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in open_nets:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                odb.dbSBox_create(special, box.getTechVia() or box.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    net.setSpecial()
    held.append(net)
print(f"route_held: {len(held)} nets held, {len(open_nets)} to route")

# DETAILED ROUTE
# The access points come from the stage before, which ran pin_access on the whole design. With
# its own pin access here the router wrote them back onto held nets and crashed.
if os.path.exists(marker_report):
    os.remove(marker_report)
design.evalTclString(f"detailed_route -output_drc {marker_report} -droute_end_iter {env['ROUTE_ITERATIONS']} "
                     "-no_pin_access -verbose 1")

# A router that stops on an error leaves no marker report, which fails the stage
if not os.path.exists(marker_report):
    sys.exit("route_held: the detailed router wrote no marker report")
with open(marker_report) as report:
    markers = re.findall(r"^\s*srcs:(.*)$", report.read(), re.M)
own = [marker for marker in markers if open_nets & set(re.findall(r"net:(\S+)", marker))]
print(f"route_held: {len(markers)} router markers, {len(own)} on the routed nets")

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
print(f"route_held: {len(held)} nets restored, {changed} differ from their wires before")

if own or changed:
    design.writeDb(re.sub(r"\.odb$", "_violations.odb", target))
    sys.exit(f"route_held: {len(own)} markers on the routed nets, {changed} held nets changed; see {marker_report}")
design.writeDb(target)
