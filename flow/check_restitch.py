import re
import sys

import odb
from openroad import Design, Tech

BUFFER = re.compile(r"^(BUF|HB|INV)")

source, order_table = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def shift_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out["))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and term.getMTerm().getName() == "SI":
                found.append(inst)
            elif BUFFER.match(master):
                pending.append(next(pin for pin in inst.getITerms() if pin.isOutputSignal()).getNet())
    return found


def trace(index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        return None, f"no port scan_in[{index}]"
    flops = []
    net = scan_in.getNet()
    while True:
        loads = shift_loads(net)
        if len(loads) != 1:
            return flops, f"{len(loads)} loads after {len(flops)} flops"
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            if load.getName() != f"scan_out[{index}]":
                return flops, f"ends on {load.getName()}"
            return flops, None
        if load.getName() in flops:
            return flops, f"reaches {load.getName()} twice"
        flops.append(load.getName())
        net = load.findITerm("QN").getNet()


# ORDER TABLE
orders = {}
with open(order_table) as table:
    for line in table:
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"check_restitch: bad line in {order_table}: {line.strip()}")
        orders.setdefault(int(fields[0]), []).append(fields[1])
if not orders:
    sys.exit(f"check_restitch: no chains in {order_table}")

# TRACE AGAINST THE ORDER
failures = 0
for index, order in sorted(orders.items()):
    flops, error = trace(index)
    if error is None and flops != order:
        first = next((position for position, (a, b) in enumerate(zip(flops, order)) if a != b), min(len(flops), len(order)))
        error = f"differs from the order table at position {first}"
    print(f"chain {index}: {len(order)} flops in the table, {len(flops or [])} traced, "
          + ("PASS" if error is None else f"FAIL ({error})"))
    failures += error is not None
print(f"check_restitch: {failures} chains fail")
sys.exit(1 if failures else 0)
