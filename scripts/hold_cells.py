import collections
import os
import re
import subprocess
import sys

from openroad import Design, Tech

HOLD_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB[1-4]xp67)")
SCAN_PINS = {"SI"}
RESET_PINS = {"RESETN", "SETN"}
DATA_PINS = {"D"}
SCAN_PORTS = re.compile(r"^scan_(in|out)")
RESET_PORTS = re.compile(r"_rst_n$")

CLASSES = ["SRAM input", "flop to flop, same leaf", "flop to flop, across leaves", "scan", "reset"]


def fail(message):
    print(f"hold_cells: {message}")
    sys.exit(1)


# The flow's variables are exported by make. Run by hand, the script asks make for them.
def flow_value(name):
    if name in os.environ:
        return os.environ[name]
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo $($*)",
                             f"print-{name}"], capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        fail(f"cannot read {name} from the Makefile: {result.stderr.strip()}")
    return result.stdout.strip()


# INPUTS
if len(sys.argv) != 3:
    fail("usage: hold_cells.py DB.odb OUT.txt")
source, target = sys.argv[1:3]
if not os.path.isfile(source):
    fail(f"no database {source}")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
if block is None:
    fail(f"{source} holds no block")
dbu = block.getDbUnitsPerMicron()

# TIMING
# The chain's launch and the tightest of its endpoints come from the func mode at SS. The routed
# run's own SPEF is read when it lies beside the database, otherwise wires are estimated from placement.
platform = flow_value("PLATFORM_DIR")
design.evalTclString(f"source {platform}/liberty_suppressions.tcl")
design.evalTclString(f"set_thread_count {flow_value('THREADS')}")
for library in flow_value("SLOW_LIBS").split() + flow_value("MACRO_LIBS").split():
    design.evalTclString(f"read_liberty {library}")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_sdc constraints/func.sdc")
design.evalTclString("read_sdc constraints/func_scan.sdc")
design.evalTclString(f"source {platform}/setRC.tcl")
spef = os.path.splitext(source)[0] + ".spef"
if os.path.isfile(spef):
    design.evalTclString(f"read_spef {spef}")
    parasitics = f"SPEF {spef}"
else:
    design.evalTclString("estimate_parasitics -placement")
    parasitics = "placement estimate"

design.evalTclString("""
proc hold_path {pin} {
  set pin [get_pins -quiet $pin]
  if {$pin eq ""} { return "" }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  # An unconstrained pin reports a slack of about 1e30 s
  if {$path eq "NULL" || [$path slack] > 1e-6} { return "" }
  return [list [get_full_name [[$path start_path] pin]] [sta::time_sta_ui [$path slack]]]
}

proc hold_path_through {pins} {
  set ends [find_timing_paths -through [get_pins $pins] -path_delay min -group_path_count 1]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  set path [$end path]
  return [list [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]] \\
    [sta::time_sta_ui [$end slack]]]
}

proc clock_port {master} {
  foreach port [get_lib_pins -quiet */$master/*] {
    if {[get_property $port is_clock]} { return [get_property $port name] }
  }
  return ""
}

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [[get_pins $pin] vertices] 0] min]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}
""")
design.evalTclString("sta::worst_slack_cmd min")


def tcl_list(text):
    return design.evalTclString(f"join [list {text}] \\n").split("\n") if text else []


def hold_path(pin):
    found = design.evalTclString(f"hold_path {{{pin}}}")
    if not found:
        return None
    start, slack = tcl_list(found)
    return start, float(slack)


clock_pins = {}


def clock_pin(inst):
    master = inst.getMaster().getName()
    if master not in clock_pins:
        clock_pins[master] = design.evalTclString(f"clock_port {master}") or None
    if clock_pins[master] is None:
        return None
    return inst.findITerm(clock_pins[master])


def is_hold(inst):
    master = inst.getMaster().getName()
    return bool(HOLD_MASTER.match(master)) or (inst.getName().startswith("hold") and master.startswith("BUF"))


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def input_term(inst):
    for term in inst.getITerms():
        if term.isInputSignal():
            return term
    return None


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# CHAINS
# Hold cells joined through buffers or inverters form one chain. The walk stops at the first cell
# that is not a repeater, at a macro or a port.
holds = [inst for inst in block.getInsts() if is_hold(inst)]
parent = {inst.getName(): inst.getName() for inst in holds}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


loads = {}
for hold in holds:
    found = []
    pending = [output_net(hold)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if is_hold(inst):
                parent[root(inst.getName())] = root(hold.getName())
            elif REPEATER_MASTER.match(inst.getMaster().getName()) and not inst.getMaster().isBlock():
                pending.append(output_net(inst))
            else:
                found.append(term)
        for term in net.getBTerms():
            found.append(term)
    loads[hold.getName()] = found

chains = collections.defaultdict(list)
for hold in holds:
    chains[root(hold.getName())].append(hold)


# CLASSES
def launch_class(start, end_inst):
    pin = block.findITerm(start)
    if pin is None:
        port = start
        if SCAN_PORTS.match(port):
            return "scan"
        if RESET_PORTS.search(port):
            return "reset"
        return "input port to flop"
    inst = pin.getInst()
    if inst.getMaster().isBlock():
        return "SRAM output to flop"
    if not inst.getMaster().isSequential():
        return None
    launch_clock = clock_pin(inst)
    capture_clock = clock_pin(end_inst)
    if launch_clock is None or capture_clock is None:
        return None
    if launch_clock.getNet() is not None and launch_clock.getNet() == capture_clock.getNet():
        return "flop to flop, same leaf"
    return "flop to flop, across leaves"


def skew(start, end_inst):
    pin = block.findITerm(start)
    if pin is None or end_inst is None:
        return None
    launch_clock = clock_pin(pin.getInst())
    capture_clock = clock_pin(end_inst)
    if launch_clock is None or capture_clock is None:
        return None
    launch = design.evalTclString(f"clock_arrival {{{launch_clock.getInst().getName()}/{launch_clock.getMTerm().getName()}}}")
    capture = design.evalTclString(f"clock_arrival {{{end_inst.getName()}/{capture_clock.getMTerm().getName()}}}")
    if not launch or not capture:
        return None
    return float(capture) - float(launch)


# An endpoint reached through repeaters is classed by its pin and, for a data pin, by its worst
# hold path. A chain that reaches other logic is classed by the worst hold path through its first cell.
def endpoint_class(term):
    if not hasattr(term, "getInst"):
        port = term.getName()
        return ("scan" if SCAN_PORTS.match(port) else "output port"), None, None
    inst = term.getInst()
    master = inst.getMaster()
    pin = term.getMTerm().getName()
    name = f"{inst.getName()}/{pin}"
    path = hold_path(name)
    slack = path[1] if path else None
    if master.isBlock():
        return "SRAM input", slack, None
    if not master.isSequential():
        return None, None, None
    if pin in SCAN_PINS:
        return "scan", slack, None
    if pin in RESET_PINS:
        return "reset", slack, None
    if master.getName().startswith("ICG"):
        return "clock gate enable", slack, None
    if pin in DATA_PINS and path:
        return launch_class(path[0], inst), slack, skew(path[0], inst)
    return None, None, None


rows = collections.OrderedDict((name, {"chains": 0, "cells": 0, "area": 0.0, "skews": []}) for name in CLASSES)
unclassified = []
mixed = 0
through_logic = 0
for name, members in sorted(chains.items()):
    terms = [term for member in members for term in loads[member.getName()]]
    found = []
    logic = False
    for term in terms:
        kind, slack, offset = endpoint_class(term)
        if kind is None and hasattr(term, "getInst") and not term.getInst().getMaster().isSequential():
            logic = True
            continue
        found.append((kind, slack, offset, term))

    # Paths through logic are found by a search of their own, about 0.3 s each
    if logic:
        through_logic += 1
        pins = " ".join(f"{{{member.getName()}/{input_term(member).getMTerm().getName()}}}" for member in members)
        result = design.evalTclString(f"hold_path_through [list {pins}]")
        if result:
            start, end, slack = tcl_list(result)
            end_term = block.findITerm(end)
            if end_term is None:
                kind = "scan" if SCAN_PORTS.match(end) else "output port"
                found.append((kind, float(slack), None, end))
            elif end_term.getInst().getMaster().isBlock():
                found.append(("SRAM input", float(slack), None, end_term))
            else:
                pin = end_term.getMTerm().getName()
                if pin in SCAN_PINS:
                    kind = "scan"
                elif pin in RESET_PINS:
                    kind = "reset"
                else:
                    kind = launch_class(start, end_term.getInst())
                found.append((kind, float(slack), skew(start, end_term.getInst()), end_term))
        else:
            found.append((None, None, None, None))

    if not found or any(kind is None for kind, _, _, _ in found):
        unclassified.append(name)
        continue
    kinds = {kind for kind, _, _, _ in found}
    if len(kinds) > 1:
        mixed += 1
    kind, _, offset, _ = min(found, key=lambda item: item[1] if item[1] is not None else float("inf"))
    row = rows.setdefault(kind, {"chains": 0, "cells": 0, "area": 0.0, "skews": []})
    row["chains"] += 1
    row["cells"] += len(members)
    row["area"] += sum(area(member) for member in members)
    if offset is not None:
        row["skews"].append(offset)

# REPORT
masters = collections.Counter(hold.getMaster().getName() for hold in holds)
lines = [f"database: {source}",
         f"parasitics: {parasitics}, func mode at SS",
         f"hold cells: {len(holds)} ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})",
         f"chains: {len(chains)}, {through_logic} reaching logic, {mixed} feeding more than one class "
         "(counted under the tightest endpoint)",
         "",
         f"{'class':<30}{'chains':>8}{'cells':>8}{'area um2':>11}{'skew ps':>10}"]
for kind, row in rows.items():
    offset = f"{sum(row['skews']) / len(row['skews']):.1f}" if row["skews"] else "-"
    lines.append(f"{kind:<30}{row['chains']:>8}{row['cells']:>8}{row['area']:>11.2f}{offset:>10}")
cells = sum(row["cells"] for row in rows.values())
lines.append(f"{'total':<30}{sum(row['chains'] for row in rows.values()):>8}{cells:>8}"
             f"{sum(row['area'] for row in rows.values()):>11.2f}{'':>10}")
lines.append("")
lines.append("skew: mean capture minus launch clock arrival (early, SS) where the launch is a register")
if unclassified:
    cells_left = sum(len(chains[name]) for name in unclassified)
    lines.append(f"unclassified: {len(unclassified)} chains, {cells_left} cells, first {' '.join(unclassified[:5])}")

with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
if unclassified:
    sys.exit(1)
