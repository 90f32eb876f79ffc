import sys

import odb
from openroad import Design, Tech

CHAIN = 3
POSITION = 100

source, target, fault = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def next_scan_input(net):
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        master = term.getInst().getMaster().getName()
        if master.startswith("SDFH") and term.getMTerm().getName() == "SI":
            return term
        if master.startswith(("BUF", "HB", "INV")):
            found = next_scan_input(term.getInst().getFirstOutput().getNet())
            if found is not None:
                return found
    return None


def flop_at(position):
    net = block.findBTerm(f"scan_in[{CHAIN}]").getNet()
    for _ in range(position + 1):
        flop = next_scan_input(net).getInst()
        net = flop.findITerm("QN").getNet()
    return flop


def scan_ports():
    return [bterm for bterm in block.getBTerms() if bterm.getName().startswith(("scan_in[", "scan_out["))]


# FAULTS
# Each fault is made on chain 3 or its ports, around flop 100 of that chain
flop = flop_at(POSITION)
if fault == "open":
    flop.findITerm("SI").disconnect()
elif fault == "branch":
    flop.findITerm("SI").connect(flop_at(POSITION - 1).findITerm("SI").getNet())
elif fault == "loop":
    earlier = flop_at(POSITION - 50).findITerm("SI").getNet()
    flop.findITerm("QN").disconnect()
    flop.findITerm("QN").connect(earlier)
elif fault == "wrong_port":
    ours = block.findBTerm(f"scan_out[{CHAIN}]")
    theirs = block.findBTerm(f"scan_out[{CHAIN + 1}]")
    ours_net, theirs_net = ours.getNet(), theirs.getNet()
    ours.disconnect()
    theirs.disconnect()
    ours.connect(theirs_net)
    theirs.connect(ours_net)
elif fault == "missing_port":
    odb.dbBTerm.destroy(block.findBTerm(f"scan_out[{CHAIN}]"))
elif fault == "no_chains":
    for bterm in scan_ports():
        odb.dbBTerm.destroy(bterm)
else:
    sys.exit(f"break_chain: unknown fault {fault}")
print(f"break_chain: {fault} made on chain {CHAIN} at {flop.getName()}")

design.writeDb(target)
