import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
names = set()
for path in sys.argv[3:]:
    names.update(open(path).read().split())

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString("set_thread_count 4")

# AREAS
# The checker's memory grows with its box, so it is run on 10 um tiles, each taken 1 um larger on
# every side, that the changed nets' wires touch
tile = 10 * dbu
halo = dbu
tiles = set()
for name in sorted(names):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"check: {name} has no wires in {source}")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            for x in range(box.xMin() // tile, box.xMax() // tile + 1):
                for y in range(box.yMin() // tile, box.yMax() // tile + 1):
                    tiles.add((x, y))
areas = [(x * tile - halo, y * tile - halo, (x + 1) * tile + halo, (y + 1) * tile + halo) for x, y in sorted(tiles)]

# ROUTER'S CHECKER
# The checker also reports markers at the edges of its own tiles. A marker that names a changed net
# counts only if it is found again in a 3 um box centred on it, whose edges lie elsewhere.
def check(box, report):
    design.evalTclString(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} -output_file {report}")
    text = open(report).read()
    os.remove(report)
    found = []
    for kind, sources, x0, y0, x1, y1, layer in re.findall(
            r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
            text):
        found.append((kind, frozenset(re.findall(r"net:(\S+)", sources)), layer,
                      (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    return found


total = 0
seen = set()
for area in areas:
    for marker in check(area, f"{target}.tile"):
        total += 1
        if marker[1] & names:
            seen.add(marker)

own = []
for kind, nets, layer, x, y in sorted(seen, key=lambda marker: (marker[3], marker[4])):
    box = [int((x - 1.5) * dbu), int((y - 1.5) * dbu), int((x + 1.5) * dbu), int((y + 1.5) * dbu)]
    again = check(box, f"{target}.again")
    line = f"{kind} on {layer}: {' '.join(f'net:{net}' for net in sorted(nets))} at {x:.3f} {y:.3f} um"
    if any(other[:3] == (kind, nets, layer) and abs(other[3] - x) < 0.01 and abs(other[4] - y) < 0.01 for other in again):
        own.append(line)
    else:
        print(f"check: not found again, left out: {line}", flush=True)

with open(target, "w") as file:
    file.write("".join(f"{line}\n" for line in own))
print(f"check: {len(areas)} tiles around {len(names)} nets, {total} markers, {len(seen)} name a changed net, "
      f"{len(own)} found again", flush=True)
for line in own:
    print(f"check: {line}", flush=True)
sys.exit(1 if own else 0)
