"""Speed grade S: the route of the timing ECO's changed nets, in place of A's held-net route.

A's stage makes every other signal net special, so that the router meets it as fixed metal and
cannot move it. On S that left corner-spacing and end-of-line markers between the changed nets and
their held neighbours, which the router does not check against special wires, and the route
checker's rounds did not converge (run r10). S is a base layer of its own, so here every net stays
ordinary: the detailed router routes the open nets incrementally, on the database that already
holds every other net's wires, and may move a neighbour's wires where it needs room. Every net
whose wires differ from before is added to the list that the route checker reads next, and any
marker of the router's, anywhere in the design, fails the stage. The name and environment are
those of A's stage, so that A's make rule runs it unchanged.
"""
import os
import re
import shutil
import subprocess
import sys

env = os.environ

# RETRIES ON A PIN WITHOUT AN ACCESS POINT IN ITS WORKER
# In its incremental mode the router takes the pins of an already routed net from where that net's
# wires meet them, and a worker whose box cuts a pin shape where a wire lands, with every access
# point of the pin outside the box, stops with DRT-1231 (run r13's first round, twice, on the SE
# pin of a flop that the ECO had neither moved nor reconnected). The route then runs again from
# the same database with that pin's net among the open nets, so that the net is routed afresh from
# its guides, as every net is in the detailed route stage. The driver below runs each attempt in a
# process of its own, reads the router's message from its output and gives up after four attempts
# or on any other failure.
ATTEMPTS = 4
NO_ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
if "ROUTE_ECO_ATTEMPT" not in env:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("route_eco: openroad is not on the path")
    pins = []
    for attempt in range(1, ATTEMPTS + 1):
        child = dict(env, ROUTE_ECO_ATTEMPT=str(attempt), ROUTE_ECO_PINS=" ".join(pins))
        print(f"route_eco: attempt {attempt}, pins whose nets are routed afresh: {pins or 'none'}", flush=True)
        process = subprocess.Popen([openroad, "-no_init", "-exit", "-python", os.path.abspath(__file__)],
                                   env=child, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        found = None
        for line in process.stdout:
            sys.stdout.write(line)
            match = NO_ACCESS.search(line)
            if match:
                found = match.group(1)
        sys.stdout.flush()
        if process.wait() == 0:
            sys.exit(0)
        if found is None or found in pins:
            sys.exit(f"route_eco: attempt {attempt} failed (exit {process.returncode})")
        pins.append(found)
    sys.exit(f"route_eco: {ATTEMPTS} attempts each stopped on a pin without an access point: {pins}")

import odb  # noqa: E402  (only the attempt's own process loads the database)
from openroad import Design, Tech  # noqa: E402

source = env["HELD_SOURCE"]
target = env["HELD_TARGET"]
marker_report = env["HELD_REPORT"]
net_list = env["HELD_NETS"]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
design.evalTclString(f"set_thread_count {min(int(env['THREADS']), 8)}")

with open(net_list) as file:
    open_nets = set(file.read().split())
if not open_nets:
    sys.exit("route_eco: no nets to route")

# The nets of the pins that stopped an earlier attempt are routed afresh, and the route checker
# reads them with the rest
for pin in env.get("ROUTE_ECO_PINS", "").split():
    instance_name, _, terminal = pin.rpartition("/")
    instance = block.findInst(instance_name)
    iterm = instance.findITerm(terminal) if instance is not None else None
    net = iterm.getNet() if iterm is not None else None
    if net is None or net.isSpecial():
        sys.exit(f"route_eco: pin {pin} from the router's message has no ordinary net here")
    if net.getName() not in open_nets:
        open_nets.add(net.getName())
        with open(net_list, "a") as file:
            file.write(f"{net.getName()}\n")
    print(f"route_eco: {pin} on net {net.getName()} is routed afresh", flush=True)


def shapes(wire):
    found = []
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            found.append((box.isVia(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# WIRES BEFORE
# A later round starts from the same placed database, so the open nets of earlier rounds lose their
# wires here and are routed again with the rest
before = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() in open_nets and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    before[net.getName()] = shapes(net.getWire())
unrouted = [name for name, wire in before.items() if not wire and block.findNet(name).getITermCount() +
            block.findNet(name).getBTermCount() > 1]
print(f"route_eco: {len(before)} signal nets, {len(open_nets)} open, {len(unrouted)} without wires", flush=True)

# DETAILED ROUTE
# The access points come from the stage before, which ran pin_access on the whole design. Running
# pin access again here (commit ce678c4) gave the same DRT-1231 on the same pin in run r13's folder,
# so the stored points are used
if os.path.exists(marker_report):
    os.remove(marker_report)
# evalTclString returns a Tcl error as its result and raises nothing, so the command runs inside
# catch and its outcome is printed and judged here
outcome = design.evalTclString(
    f"if {{[catch {{detailed_route -output_drc {marker_report} -droute_end_iter {env['ROUTE_ITERATIONS']} "
    f"-no_pin_access -verbose 1}} message]}} {{set outcome \"error: $message\"}} else {{set outcome ok}}")
print(f"route_eco: detailed_route returned: {outcome}", flush=True)
if outcome != "ok":
    sys.exit(f"route_eco: the detailed router stopped on an error: {outcome}")

# A router that stops without an error and leaves no marker report fails the stage too
if not os.path.exists(marker_report):
    sys.exit("route_eco: the detailed router wrote no marker report")
with open(marker_report) as report:
    markers = re.findall(r"^\s*srcs:(.*)$", report.read(), re.M)

# WIRES AFTER
moved = sorted(name for name, wire in before.items()
               if name not in open_nets and shapes(block.findNet(name).getWire()) != wire)
missing = sorted(name for name in unrouted if block.findNet(name).getWire() is None)
print(f"route_eco: {len(markers)} router markers, {len(moved)} other nets rerouted, "
      f"{len(missing)} nets still without wires", flush=True)
for name in moved:
    print(f"route_eco: rerouted {name}")
with open(net_list, "a") as file:
    file.write("".join(f"{name}\n" for name in moved))

if markers or missing:
    design.writeDb(re.sub(r"\.odb$", "_violations.odb", target))
    sys.exit(f"route_eco: {len(markers)} router markers, {len(missing)} nets without wires; see {marker_report}")
design.writeDb(target)
