import gzip
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
KERNEL = "u_filter_pass.u_kernel_select"
REGS = "u_core_regs"
SPARE_PINS = {
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "inv": ["A"],
    "xor2": ["A", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"],
}

tech = Tech()
design = Design(tech)
design.readDb(env["A_FINAL"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"set_thread_count {env['THREADS']}")

# CELL FUNCTIONS
functions = {}
for path in env["SLOW_LIBS"].split():
    with gzip.open(path, "rt") if path.endswith(".gz") else open(path) as text:
        for line in text:
            if match := re.match(r'\s*cell\s*\(\s*"?(\w+)', line):
                cell = match[1]
            elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)', line):
                pin = match[1]
            elif match := re.match(r'\s*function\s*:\s*"(.+)"', line):
                functions[cell, pin] = match[1]


def output(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term
    return None


def driven(inst):
    term = output(inst)
    return term.getNet().getId() if term is not None and term.getNet() is not None else None


def function(inst):
    term = output(inst)
    if inst.getMaster().isBlock() or term is None:
        return None
    text = functions.get((inst.getMaster().getName(), term.getMTerm().getName()))
    # Flops and clock gates name their internal state (IQ, IQN)
    if text is None or re.search(r"\bI\w*Q", text):
        return None
    return text.replace(" ", "").replace("(", "").replace(")", "")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term.getInst()
    return None


def inputs(inst):
    return [term for term in inst.getITerms() if term.isInputSignal() and term.getNet()]


# Instance names in the database keep the netlist's escaped brackets
def register(name):
    inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]") + "_reg")
    if inst is None:
        sys.exit(f"eco: no register {name}")
    return inst


def data_net(flop):
    return flop.findITerm("D").getNet()


def flop_output(flop):
    return flop.findITerm("QN").getNet()


# CONES
def cone(net):
    nets = {}
    stack = [net]
    while stack:
        net = stack.pop()
        if net.getId() in nets:
            continue
        nets[net.getId()] = net
        inst = driver(net)
        if inst is not None and function(inst) is not None:
            stack += [term.getNet() for term in inputs(inst)]
    return nets


def endpoints(net):
    found, stack, seen = set(), [net], set()
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if function(inst) is None:
                found.add((inst.getName(), term.getMTerm().getName()))
            elif driven(inst) is not None:
                stack.append(output(inst).getNet())
    return found


def leaves(net, memo):
    if net.getId() not in memo:
        inst = driver(net)
        if inst is None or function(inst) is None:
            memo[net.getId()] = frozenset([net.getId()])
        else:
            memo[net.getId()] = frozenset().union(*(leaves(term.getNet(), memo) for term in inputs(inst)))
    return memo[net.getId()]


# Liberty functions use only !, * and + here, which become bitwise operators on integers that
# hold one truth-table row in each bit
def evaluate(net, values, mask):
    if net.getId() not in values:
        inst = driver(net)
        pins = {term.getMTerm().getName(): evaluate(term.getNet(), values, mask) for term in inputs(inst)}
        text = re.sub(r"[A-Za-z_]\w*", lambda name: f"pins[{name[0]!r}]", function(inst))
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        values[net.getId()] = eval(re.sub(r"\b1\b", "mask", text)) & mask
    return values[net.getId()]


def find_node(root, registers, expected, label):
    """The net in root's cone that is computed from exactly these registers, with its sense"""
    sources = [flop_output(register(name)) for name in registers]
    rows = 1 << len(sources)
    mask = (1 << rows) - 1
    states = [sum(1 << row for row in range(rows) if row >> bit & 1) for bit in range(len(sources))]
    values = {net.getId(): ~state & mask for net, state in zip(sources, states)}
    wanted = expected(*states) & mask
    memo = {}
    matches = []
    for net in cone(root).values():
        if leaves(net, memo) != {net.getId() for net in sources}:
            continue
        value = evaluate(net, dict(values), mask)
        if value in (wanted, wanted ^ mask):
            matches.append((net, value != wanted))
    if not matches:
        sys.exit(f"eco: no net computes {label} in the cone of {root.getName()}")
    return sorted(matches, key=lambda match: match[1])[0]


def sensed_loads(net, inverted=False):
    """Load pins behind buffers and inverters, each with the sense it sees"""
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        passes = function(inst) == "A" or (function(inst) == "!A" and not inst.isDoNotTouch())
        if passes and driven(inst) is not None:
            yield from sensed_loads(output(inst).getNet(), inverted != (function(inst) == "!A"))
        else:
            yield term, inverted


# ECO NETLIST
# A signal is a net with its sense (True where the net carries the complement). New cells are
# recorded first and given spares once their places are estimated.
cells = []
moves = []


def gate(kind, name, *pins):
    cells.append({"kind": kind, "net": name, "pins": dict(zip(SPARE_PINS[kind], pins))})
    return name


inverters = {}


def sense(signal, inverted, name=None):
    net, complement = signal
    if complement == inverted:
        return net
    key = net if isinstance(net, str) else net.getName()
    if key not in inverters:
        inverters[key] = gate("inv", name or f"{key}_inv", net)
    return inverters[key]


def true_output(flop):
    for term in flop_output(flop).getITerms():
        inst = term.getInst()
        if term.isInputSignal() and function(inst) == "!A" and not inst.isDoNotTouch():
            return (output(inst).getNet(), False)
    return (flop_output(flop), True)


# ROUNDING
# bank_index[3:0] takes theta_bin + theta_half. The flops give the complement of theta_bin, so
# each sum bit is formed as its complement and replaces theta_bin's complement at the loads that
# lie in the cone of its bank_index bit.
half = true_output(register(f"{KERNEL}.theta_half"))
half_n = (flop_output(register(f"{KERNEL}.theta_half")), True)

bin_n, bin_loads = [], []
for bit in range(4):
    target = register(f"{KERNEL}.bank_index[{bit}]")
    inside = cone(data_net(target))
    source = flop_output(register(f"{KERNEL}.theta_bin[{bit + 4}]"))
    loads = [(term, inverted) for term, inverted in sensed_loads(source) if driven(term.getInst()) in inside]
    if not loads:
        sys.exit(f"eco: theta_bin[{bit + 4}] reaches no load in the cone of bank_index[{bit}]")
    for term, inverted in loads:
        reached = endpoints(output(term.getInst()).getNet())
        if reached != {(target.getName(), "D")}:
            sys.exit(f"eco: {term.getInst().getName()} also drives {sorted(reached)}")
    bin_n.append(sense((loads[0][0].getNet(), not loads[0][1]), True))
    bin_loads.append(loads)

prefix = f"{KERNEL}.rounded"
carry = sense(half, False)
sum_n = [gate("xor2", f"{prefix}_bin_n_0", bin_n[0], carry)]
carry = gate("nor2", f"{prefix}_carry_1", bin_n[0], sense(half_n, True))
for bit in range(1, 4):
    sum_n.append(gate("xor2", f"{prefix}_bin_n_{bit}", bin_n[bit], carry))
    if bit < 3:
        carry_n = gate("inv", f"{prefix}_carry_{bit}_n", carry)
        carry = gate("nor2", f"{prefix}_carry_{bit + 1}", bin_n[bit], carry_n)

for bit, loads in enumerate(bin_loads):
    for term, inverted in loads:
        moves.append((term, sense((sum_n[bit], True), not inverted)))


# OVERFLOW FLAG
# The flag is a spare scan flop with the sticky bits' form: set by record_dropped, held until a
# STATUS read, and cleared by the synchronous core reset. A set wins over the read.
sticky = register(f"{REGS}.pxa_err")
# access_write is named kern_write in the netlist, after the port that it drives
status_read = find_node(data_net(sticky),
                        [f"{REGS}.access_valid", f"{REGS}.kern_write", f"{REGS}.select_status"],
                        lambda valid, write, status: valid & ~write & status, "status_read")

inside = cone(data_net(sticky))
reset = None
for net in inside.values():
    gates = [term.getInst() for term in net.getITerms() if term.isInputSignal()]
    if not any(function(inst) not in (None, "A") and driven(inst) in inside for inst in gates):
        continue
    source = net
    while driver(source) is not None and function(driver(source)) == "A":
        source = inputs(driver(source))[0].getNet()
    if source.getName() == "core_reset_n":
        reset = (net, False)
if reset is None:
    sys.exit(f"eco: core_reset_n does not reach {sticky.getName()}")

dropped = true_output(register("u_minutiae.record_dropped"))
flag_n = (f"{REGS}.overflow_n", True)

held = gate("nor2", f"{REGS}.overflow_held", sense(flag_n, True), sense(status_read, False))
next_n = gate("aoi22", f"{REGS}.overflow_next_n", sense(reset, False), sense(dropped, False),
              sense(reset, False), held)
flag_next = gate("inv", f"{REGS}.overflow_next", next_n)
cells.append({"kind": "flop", "net": flag_n[0], "pins": {"D": flag_next}})

# STATUS bit 8 joins the existing OR term of the read path: select_id, FRAME and FREQ_T01.
read_bit = find_node(data_net(register(f"{REGS}.resp_rdata[8]")),
                     [f"{REGS}.select_id", f"{REGS}.select_frame", f"{REGS}.select_t01",
                      f"{REGS}.frame_height[0]", f"{REGS}.thresh1[0]"],
                     lambda ident, frame, t01, height, thresh: ident | (frame & height) | (t01 & thresh),
                     "read_data[8]")
status_n = (flop_output(register(f"{REGS}.select_status")), True)
read_n = sense(read_bit, True, f"{REGS}.read_bit8_a_n")
read_new = gate("aoi22", f"{REGS}.read_bit8", read_n, sense(status_n, True), read_n, sense(flag_n, True))
response = register(f"{REGS}.resp_rdata[8]")
read_loads = [term for term in read_bit[0].getITerms() if term.isInputSignal()
              and endpoints(output(term.getInst()).getNet()) == {(response.getName(), "D")}]
if not read_loads:
    sys.exit("eco: the bit 8 read term feeds no gate of resp_rdata[8] alone")
for term in read_loads:
    moves.append((term, sense((read_new, False), read_bit[1])))


# PLACES
# Each new cell goes to the free spare nearest to the mean of the pins it joins. Pins on new
# nets follow the estimates of their cells, which settle in a few rounds.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


fixed = {index: [] for index in range(len(cells))}
links = {index: [] for index in range(len(cells))}
makers = {cell["net"]: index for index, cell in enumerate(cells)}
for index, cell in enumerate(cells):
    for net in cell["pins"].values():
        if isinstance(net, str):
            links[index].append(makers[net])
        elif driver(net) is not None:
            fixed[index].append(centre(driver(net)))
for term, net in moves:
    fixed[makers[net]].append(centre(term.getInst()))
for index, cell in enumerate(cells):
    for other, peer in enumerate(cells):
        if cell["net"] in peer["pins"].values():
            links[index].append(other)

core = block.getCoreArea()
places = {index: ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2) for index in fixed}
for _ in range(50):
    for index in places:
        points = fixed[index] + [places[other] for other in links[index]]
        if points:
            places[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

free = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_\w+_\d+_([a-z0-9]+)", inst.getName())
    if match and match[1] in list(SPARE_PINS) + ["flop"]:
        tie = block.findNet(re.sub(r"_[a-z0-9]+$", "_low", inst.getName()))
        pins = ["D"] if match[1] == "flop" else SPARE_PINS[match[1]]
        if tie is not None and all(inst.findITerm(pin).getNet() is not None
                                   and inst.findITerm(pin).getNet().getId() == tie.getId() for pin in pins):
            free.setdefault(match[1], []).append(inst)

chosen = {}
for index in sorted(places, key=lambda index: cells[index]["kind"] != "flop"):
    x, y = places[index]
    kind = cells[index]["kind"]
    if not free.get(kind):
        sys.exit(f"eco: no free spare {kind} left")
    inst = min(free[kind], key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
    free[kind].remove(inst)
    chosen[index] = inst
    print(f"eco: {inst.getName():24s} {cells[index]['net']}")

# EDITS
# The incremental global router follows every connection made from here on.
design.evalTclString("global_route -start_incremental -allow_congestion")

nets = {}
for index, cell in enumerate(cells):
    if cell["kind"] == "flop":
        nets[cell["net"]] = flop_output(chosen[index])
        nets[cell["net"]].rename(cell["net"])
    else:
        nets[cell["net"]] = odb.dbNet_create(block, cell["net"])

touched = {}
held_flags = []


def connect(term, net):
    net = nets[net] if isinstance(net, str) else net
    for old in (term.getNet(), net):
        if old is not None and old.isDoNotTouch():
            old.setDoNotTouch(False)
            held_flags.append(old)
        if old is not None:
            touched[old.getId()] = old
    if term.getNet() is not None:
        term.disconnect()
    term.connect(net)


for index, cell in enumerate(cells):
    inst = chosen[index]
    if inst.isDoNotTouch():
        inst.setDoNotTouch(False)
        held_flags.append(inst)
    for pin, net in cell["pins"].items():
        connect(inst.findITerm(pin), net)
    if cell["kind"] != "flop":
        connect(output(inst), cell["net"])
for term, net in moves:
    connect(term, net)

# Every net whose pins changed loses its wires and is routed again. The rest keep theirs.
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"eco: {len(chosen)} spares used, {len(touched)} nets routed again")

design.evalTclString("global_connect")
design.evalTclString("global_route -end_incremental -allow_congestion")
for flagged in held_flags:
    flagged.setDoNotTouch(True)

# Access points are found here, while every net is ordinary, and stored for the route stage. A
# pin_access in the route stage's own session would leave the router with the nets as they were
# before the held nets are made special.
design.evalTclString("pin_access")

# The detailed router reads the guides of the new routes from the database, and the list of
# nets tells its marker check which nets are the ECO's own
reports = f"{env['B_OUT']}/reports"
os.makedirs(reports, exist_ok=True)
with open(f"{reports}/eco_nets.txt", "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(net.getName() for net in touched.values())))
design.writeDb(f"{env['B_OUT']}/6_1_eco.odb")
