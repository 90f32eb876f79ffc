import os
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def fail(messages):
    for message in messages:
        print(f"scan_chain_list: ERROR {message}")
    print("scan_chain_list: FAIL, no list written")
    sys.exit(1)


# INPUTS
if len(sys.argv) != 3:
    fail(["usage: scan_chain_list.py DB.odb LIST.txt"])
source, target = sys.argv[1:3]
if not os.path.isfile(source):
    fail([f"no database {source}"])
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
if block is None:
    fail([f"{source} holds no block"])


# PORTS
ports = {}
for bterm in block.getBTerms():
    match = SCAN_PORT.match(bterm.getName())
    if match:
        ports[(match.group(1), int(match.group(2)))] = bterm
if not ports:
    fail([f"{block.getName()} has no scan_in or scan_out port, so there is no chain to list"])
errors = [f"port {bterm.getName()} is beyond the {CHAINS} chains"
          for (_, index), bterm in sorted(ports.items()) if index >= CHAINS]
for index in range(CHAINS):
    for side in ("in", "out"):
        bterm = ports.get((side, index))
        if bterm is None:
            errors.append(f"chain {index}: no port scan_{side}[{index}]")
        elif bterm.getNet() is None:
            errors.append(f"chain {index}: port scan_{side}[{index}] is not connected")
if errors:
    fail(errors)


# NEXT STAGE
# A net is followed through buffers, hold cells and inverters to the SI pins and scan_out ports
# that it reaches. Functional loads are skipped, since a QN also feeds the logic.
def shift_loads(net, inverted):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append((bterm, inverted))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and term.getMTerm().getName() == "SI":
                found.append((inst, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if output is not None:
                    pending.append((output.getNet(), inverted ^ bool(INVERTER.match(master))))
    return found


# TRACE
# Each flop is listed with the parity from scan_in to its SI pin, which is also the parity of the
# value that it holds, and the parity at scan_out closes the chain.
chain_of = {}
chains = []
for index in range(CHAINS):
    flops = []
    net = ports[("in", index)].getNet()
    inverted = False
    while True:
        loads = shift_loads(net, inverted)
        if flops:
            where = f"chain {index}, after flop {len(flops) - 1} ({flops[-1][0].getName()}):"
        else:
            where = f"chain {index}, from scan_in[{index}]:"
        if not loads:
            errors.append(f"{where} the shift path reaches no SI pin and no scan_out port")
            break
        if len(loads) > 1:
            names = ", ".join(load.getName() for load, _ in loads[:4])
            errors.append(f"{where} the shift path branches to {len(loads)} loads ({names})")
            break
        load, inverted = loads[0]
        if isinstance(load, odb.dbBTerm):
            if load.getName() != f"scan_out[{index}]":
                errors.append(f"{where} the chain ends on {load.getName()}, not on scan_out[{index}]")
            elif not flops:
                errors.append(f"{where} the chain reaches scan_out[{index}] through no flop")
            else:
                chains.append((index, flops, int(inverted)))
            break
        if load.getId() in chain_of:
            other, position = chain_of[load.getId()]
            kind = "loops back to" if other == index else f"joins chain {other} at"
            errors.append(f"{where} the chain {kind} flop {position} ({load.getName()})")
            break
        chain_of[load.getId()] = (index, len(flops))
        flops.append((load, int(inverted)))
        inverted = not inverted
        net = load.findITerm("QN").getNet()

# FLOPS OUTSIDE THE CHAINS
outside = [inst.getName() for inst in block.getInsts()
           if inst.getMaster().getName().startswith("SDFH") and inst.getId() not in chain_of]
if outside:
    errors.append(f"{len(outside)} scan flops lie on no chain, for example {outside[0]}")
if errors:
    fail(errors)


# LIST
total = sum(len(flops) for _, flops, _ in chains)
lines = [
    f"# Scan chains of {block.getName()}, traced from {source}",
    "# Flops are listed in shift order, position 0 next to scan_in, with instance names spelled as in",
    "# the DEF. A flop marked inverted holds the complement of the bit applied at scan_in, and",
    "# scan_out_inverted says the same of the bit that leaves scan_out. Every SDFH flop drives the",
    "# next stage from QN, so each one inverts.",
    f"chains {len(chains)}",
    f"flops {total}",
]
for index, flops, inverted in chains:
    lines += [
        "",
        f"chain {index}",
        f"scan_in scan_in[{index}]",
        f"scan_out scan_out[{index}]",
        f"length {len(flops)}",
        f"scan_out_inverted {inverted}",
        "position inverted flop",
    ]
    lines += [f"{position} {parity} {flop.getName()}" for position, (flop, parity) in enumerate(flops)]

with open(target + ".part", "w") as listing:
    listing.write("\n".join(lines) + "\n")
os.replace(target + ".part", target)
for index, flops, inverted in chains:
    print(f"scan_chain_list: chain {index} has {len(flops)} flops, scan_out inverted {inverted}, "
          f"from {flops[0][0].getName()} to {flops[-1][0].getName()}")
print(f"scan_chain_list: {len(chains)} chains, {total} flops, written to {target}")
