import csv
import re
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# A spare is in use once one of its logic inputs has left the group's tie cell. The flop's
# clock, scan enable and scan input belong to the tree and the chains in both steppings.
rows = []
for inst in block.getInsts():
    match = re.fullmatch(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)", inst.getName())
    if not match or match[3] == "tie":
        continue
    tie = block.findNet(f"spare_{match[1]}_{match[2]}_low")
    used = []
    for term in inst.getITerms():
        net = term.getNet()
        if term.isInputSignal() and term.getMTerm().getName() not in ("CLK", "SE", "SI") and net is not None \
                and (tie is None or net.getId() != tie.getId()):
            used.append(term)
    output = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    box = inst.getBBox()
    rows.append({
        "instance": inst.getName(),
        "region": match[1],
        "group": int(match[2]),
        "cell": inst.getMaster().getName(),
        "x_um": f"{box.xMin() / dbu:.3f}",
        "y_um": f"{box.yMin() / dbu:.3f}",
        "stepping_b": output[0].getName() if used and output else "",
    })

rows.sort(key=lambda row: (row["region"], row["group"], row["cell"]))
with open(target, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

used = [row for row in rows if row["stepping_b"]]
print(f"spares: {len(rows)} cells in {len({(row['region'], row['group']) for row in rows})} groups, {len(used)} used by stepping B")
for row in used:
    print(f"spares: {row['instance']:24s} {row['stepping_b']}")
