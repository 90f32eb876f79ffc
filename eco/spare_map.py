import csv
import json
import re
import sys

from openroad import Design, Tech

source, table, drawing = sys.argv[1:4]
KINDS = ["nand2", "nor2", "inv", "xor2", "aoi22", "flop"]

# The ECO names its nets after the change they serve
CHANGES = [
    ("rounding", "u_filter_pass.u_kernel_select.rounded_"),
    ("overflow flag", "u_core_regs.overflow_"),
    ("STATUS bit 8", "u_core_regs.read_bit8"),
]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# SPARE CELLS
# A spare is in use once one of its logic inputs has left the group's tie cell. The flop's
# clock, scan enable and scan input belong to the tree and the chains in both steppings.
rows = []
boxes = {}
unknown = []
for inst in block.getInsts():
    match = re.fullmatch(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)", inst.getName())
    if not match or match[3] == "tie":
        continue
    region, group, kind = match[1], int(match[2]), match[3]
    tie = block.findNet(f"spare_{region}_{group}_low")
    used = False
    for term in inst.getITerms():
        net = term.getNet()
        if term.isInputSignal() and term.getMTerm().getName() not in ("CLK", "SE", "SI") and net is not None \
                and (tie is None or net.getId() != tie.getId()):
            used = True
    outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    net = outputs[0].getName() if used and outputs else ""
    change = next((name for name, prefix in CHANGES if net.startswith(prefix)), "")
    if used and not change:
        unknown.append(f"{inst.getName()} ({net or 'no output net'})")
    box = inst.getBBox()
    rows.append({
        "group": f"{region}_{group}",
        "instance": inst.getName(),
        "kind": kind,
        "cell": inst.getMaster().getName(),
        "x_um": f"{box.xMin() / dbu:.3f}",
        "y_um": f"{box.yMin() / dbu:.3f}",
        "used": "yes" if used else "no",
        "change": change,
        "net": net,
    })
    boxes.setdefault(f"{region}_{group}", []).append({"kind": kind, "change": change, "box": microns(box)})

if not rows:
    sys.exit(f"spares: no spare cells in {source}")

order = {kind: index for index, kind in enumerate(KINDS)}
rows.sort(key=lambda row: (row["group"].rsplit("_", 1)[0], int(row["group"].rsplit("_", 1)[1]),
                           order.get(row["kind"], len(KINDS))))
with open(table, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

# DRAWING
# The die, the macros and each group's cells, for eco/draw_spares.py
macros = [microns(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
with open(drawing, "w") as file:
    json.dump({"die": microns(block.getDieArea()), "macros": macros, "kinds": KINDS,
               "changes": [name for name, _ in CHANGES], "groups": boxes}, file)

# SUMMARY
used = [row for row in rows if row["used"] == "yes"]
print(f"spares: {len(rows)} cells in {len(boxes)} groups, {len(used)} used by stepping B")
for name, _ in CHANGES:
    taken = [row for row in used if row["change"] == name]
    print(f"spares: {name:14s} {len(taken):2d} cells in {len({row['group'] for row in taken})} groups")
for row in used:
    print(f"spares: {row['instance']:24s} {row['change']:14s} {row['net']}")

if not used:
    sys.exit("spares: no spare cell is in use")
if unknown:
    sys.exit(f"spares: in use for no known change: {', '.join(unknown)}")
