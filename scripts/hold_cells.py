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
# Hold repair runs at SS and FF in one session, so both corners are loaded as in the tree stage.
# The routed run's own SPEF is read when it lies beside the database, otherwise wires are estimated
# from placement.
platform = flow_value("PLATFORM_DIR")
macro_libraries = flow_value("MACRO_LIBS").split()
design.evalTclString(f"source {platform}/liberty_suppressions.tcl")
design.evalTclString(f"set_thread_count {flow_value('THREADS')}")
design.evalTclString("define_corners slow fast")
for corner, libraries in (("slow", "SLOW_LIBS"), ("fast", "FAST_LIBS")):
    for library in flow_value(libraries).split() + macro_libraries:
        design.evalTclString(f"read_liberty -corner {corner} {library}")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_sdc constraints/func.sdc")
design.evalTclString("read_sdc constraints/func_scan.sdc")
design.evalTclString(f"source {platform}/setRC.tcl")
spef = os.path.splitext(source)[0] + ".spef"
if os.path.isfile(spef):
    design.evalTclString(f"read_spef -corner slow {spef}")
    design.evalTclString(f"read_spef -corner fast {spef}")
    parasitics = f"SPEF {spef}"
else:
    design.evalTclString("estimate_parasitics -placement")
    parasitics = "placement estimate"

design.evalTclString(r"""
proc db_ref {pin} {
  if {[$pin is_top_level_port]} { return [list "" [get_full_name $pin]] }
  set term [sta::sta_to_db_pin $pin]
  return [list [[$term getInst] getName] [[$term getMTerm] getName]]
}

# The capture clock as the hold check takes it (late, less CRPR, with uncertainty) minus the
# early launch clock at the same corner. The path lists its pins from the endpoint back, so the
# launch clock pin follows the start pin.
proc clock_gap {end} {
  set path [$end path]
  set corner [lindex [$path tag] 1]
  set pins [$path pins]
  set start [[$path start_path] pin]
  set clock [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  if {$clock eq "" || [$start is_top_level_port] || [$clock instance] ne [$start instance]} { return "" }
  set launch ""
  set paths [[lindex [$clock vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set clock_path [$paths next]
    if {[lindex [$clock_path tag] 1] eq $corner && ($launch eq "" || [$clock_path arrival] < $launch)} {
      set launch [$clock_path arrival]
    }
  }
  $paths finish
  if {$launch eq ""} { return "" }
  return [sta::time_sta_ui [expr {[$end data_required_time] - [$end margin] - $launch}]]
}

proc hold_end {option names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    lappend pins {*}$pin
  }
  if {![llength $pins]} { return "" }
  set ends [find_timing_paths $option $pins -path_delay min -group_path_count 1]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  return [join [concat [db_ref [[[$end path] start_path] pin]] [db_ref [$end pin]] \
    [sta::time_sta_ui [$end slack]] [list [clock_gap $end]]] \t]
}

proc clock_port {master} {
  foreach port [get_lib_pins -quiet */$master/*] {
    if {[get_property $port is_clock]} { return [get_property $port name] }
  }
  return ""
}
""")
design.evalTclString("sta::worst_slack_cmd min")


def resolve(inst_name, term_name):
    if not inst_name:
        return term_name
    inst = block.findInst(inst_name)
    return inst.findITerm(term_name) if inst is not None else None


def pin_name(term):
    if isinstance(term, str):
        return term
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


# Worst func hold path to the pins or through them, over both corners
def hold_end(option, pins):
    found = design.evalTclString(f"hold_end {option} [list {' '.join(f'{{{pin_name(pin)}}}' for pin in pins)}]")
    if not found:
        return None, None, None, None
    fields = found.split("\t")
    if len(fields) != 6:
        fail(f"timing query {option} {' '.join(pin_name(pin) for pin in pins)} failed: {found}")
    start_inst, start_term, end_inst, end_term, slack, gap = fields
    return (resolve(start_inst, start_term), resolve(end_inst, end_term), float(slack),
            float(gap) if gap else None)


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


def is_repeater(inst):
    return is_hold(inst) or (not inst.getMaster().isBlock() and bool(REPEATER_MASTER.match(inst.getMaster().getName())))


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


# The first driver ahead of the chain that is not a repeater, for a pin that func does not time
def chain_driver(inst):
    net = input_term(inst).getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        driver = net.getFirstOutput()
        if driver is None or not is_repeater(driver.getInst()):
            return driver
        net = input_term(driver.getInst()).getNet()
    return None


# CHAINS
# Hold cells joined through buffers or inverters form one chain. The walk stops at the first cell
# that is not a repeater, at a macro or at a port.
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
            elif is_repeater(inst):
                pending.append(output_net(inst))
            else:
                found.append(term)
        for term in net.getBTerms():
            found.append(term.getName())
    loads[hold.getName()] = found

chains = collections.defaultdict(list)
for hold in holds:
    chains[root(hold.getName())].append(hold)


# CLASSES
def is_logic(term):
    if isinstance(term, str):
        return False
    master = term.getInst().getMaster()
    return not master.isBlock() and not master.isSequential()


def leaves(start, end):
    if start is None or isinstance(start, str) or isinstance(end, str):
        return None
    launch = clock_pin(start.getInst())
    capture = clock_pin(end.getInst())
    if launch is None or capture is None or launch.getNet() is None or capture.getNet() is None:
        return None
    return "same" if launch.getNet().getName() == capture.getNet().getName() else "across"


def launch_class(start, end):
    if start is None:
        return None
    if isinstance(start, str):
        if SCAN_PORTS.match(start):
            return "scan"
        if RESET_PORTS.search(start):
            return "reset"
        return "input port to flop"
    if start.getInst().getMaster().isBlock():
        return "SRAM output to flop"
    relation = leaves(start, end)
    if relation is None:
        return None
    return "flop to flop, same leaf" if relation == "same" else "flop to flop, across leaves"


def endpoint_class(end, start):
    if end is None:
        return None
    if isinstance(end, str):
        return "scan" if SCAN_PORTS.match(end) else "output port"
    master = end.getInst().getMaster()
    pin = end.getMTerm().getName()
    if master.isBlock():
        return "SRAM input"
    if not master.isSequential():
        return None
    if pin in SCAN_PINS:
        return "scan"
    if pin in RESET_PINS:
        return "reset"
    if master.getName().startswith("ICG"):
        return "clock gate enable"
    if pin in DATA_PINS:
        return launch_class(start, end)
    return None


# An endpoint reached through repeaters is classed by its pin and, for a data pin, by the launch
# of its worst hold path. A chain that reaches other logic is classed by the worst hold path
# through any of its cells, a search of its own at about 0.3 s a chain. A chain with several
# endpoints goes to the class of the one with the least slack.
def new_row():
    return {"chains": 0, "cells": 0, "area": 0.0, "across": 0, "gaps": [], "slacks": []}


rows = collections.OrderedDict((name, new_row()) for name in CLASSES)
unclassified = []
listing = []
mixed = 0
through_logic = 0
for name, members in sorted(chains.items()):
    terms = [term for member in members for term in loads[member.getName()]]
    found = []
    for term in terms:
        if is_logic(term):
            continue
        start, _, slack, gap = hold_end("-to", [term])
        if start is None:
            start = chain_driver(members[0])
        found.append((endpoint_class(term, start), slack, gap, leaves(start, term), term))
    if any(is_logic(term) for term in terms):
        through_logic += 1
        start, end, slack, gap = hold_end("-through", [input_term(member) for member in members])
        found.append((endpoint_class(end, start), slack, gap, leaves(start, end), end))

    ends = " ".join(sorted({pin_name(end) if end is not None else "none" for *_, end in found}))
    if not found or any(kind is None for kind, *_ in found):
        unclassified.append(name)
        listing.append(f"{name:<12}{'unclassified':<30}{len(members):>3}  {ends}")
        continue
    mixed += len({kind for kind, *_ in found}) > 1
    kind, slack, gap, relation, _ = min(found, key=lambda item: item[1] if item[1] is not None else float("inf"))
    row = rows.setdefault(kind, new_row())
    row["chains"] += 1
    row["cells"] += len(members)
    row["area"] += sum(area(member) for member in members)
    row["across"] += relation == "across"
    if gap is not None:
        row["gaps"].append(gap)
    if slack is not None:
        row["slacks"].append(slack)
    listing.append(f"{name:<12}{kind:<30}{len(members):>3}  {ends}")


# REPORT
def mean(values):
    return f"{sum(values) / len(values):.1f}" if values else "-"


masters = collections.Counter(hold.getMaster().getName() for hold in holds)
lines = [f"database: {source}",
         f"parasitics: {parasitics}, func mode, worst of SS and FF",
         f"hold cells: {len(holds)} ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})",
         f"chains: {len(chains)}, {through_logic} reaching logic, {mixed} feeding more than one class",
         "",
         f"{'class':<30}{'chains':>8}{'cells':>8}{'area um2':>10}{'across':>8}{'skew ps':>9}{'slack ps':>10}"]
for kind, row in rows.items():
    lines.append(f"{kind:<30}{row['chains']:>8}{row['cells']:>8}{row['area']:>10.2f}{row['across']:>8}"
                 f"{mean(row['gaps']):>9}{mean(row['slacks']):>10}")
lines.append(f"{'total':<30}{sum(row['chains'] for row in rows.values()):>8}"
             f"{sum(row['cells'] for row in rows.values()):>8}{sum(row['area'] for row in rows.values()):>10.2f}")
lines += ["",
          "across: chains whose launch and capture clock pins are on different nets",
          "skew: mean capture clock at the hold check (late, less CRPR, with uncertainty) minus early launch clock",
          "slack: mean hold slack of the tightest endpoint, hold cells in place"]
if unclassified:
    cells = sum(len(chains[name]) for name in unclassified)
    lines.append(f"unclassified: {len(unclassified)} chains, {cells} cells, first {' '.join(unclassified[:5])}")

with open(target, "w") as file:
    file.write("\n".join(lines + ["", f"{'chain':<12}{'class':<30}cells  endpoints"] + listing) + "\n")
print("\n".join(lines))
if unclassified:
    sys.exit(1)
