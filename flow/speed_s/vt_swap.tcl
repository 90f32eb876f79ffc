# SPEED GRADE S: THRESHOLD-VOLTAGE SWAP ON THE ROUTED DATABASE
# The last setup misses after the timing ECO's route are repaired by threshold-voltage swaps
# alone. The kit's flavours of a cell differ only in the threshold implant layer, so a swap moves
# no pin and no wire: the extracted parasitics of the routed database stay true after it, and
# this session's view is the one that sign-off reads.
#
# In run r19 the timing ECO's own view read +6.0 ps of func setup at SS after its repair, and the
# routed database read -8.1 ps. The ECO times every net that its repair touches without wires
# (EST-0027, no estimated parasitics), so a change on a path with long wires looks better there
# than it is once the net is routed again. This stage changes no net, so it has no such error.
#
# This session only chooses the swaps and writes them to reports/vt_swap.txt. Its database is not
# kept: the incremental global router that the resizer needs destroyed the detailed wires of 43
# nets around the swapped cells at its end in run r20. vt_apply.py makes the swaps on the routed
# database that this session read, and checks that no wire changes.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count [expr {min($::env(THREADS), 8)}]

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set source $::env(VT_SOURCE)
read_db $::env(OUT)/$source.odb
set ::clock_tree_built 1
# The repair asks for layer resistance even with extracted parasitics (RSZ-0089)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

read_spef -corner slow $::env(OUT)/$source.spef
read_spef -corner fast $::env(OUT)/$source.spef
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc

proc slack_line {label} {
  set line [format "%-16s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.1f ps  hold %7.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $line
}

# A cell's footprint is its master's name without the flavour
proc footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return $name
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}

set reports $::env(OUT)/reports
set summary [open $reports/vt_swap.txt w]
puts $summary [slack_line "func before"]

# Setup is repaired to the margin below in this view, with swaps alone
set setup_target $::env(VT_SETUP_TARGET)
# A swap marks the cell's nets for the incremental global router, which must be running (a swap
# without it stopped in GlobalRouter::addDirtyNet with a segmentation fault). Its guides are
# updated; no wire changes.
if {[sta::worst_slack -max] < $setup_target} {
  global_route -start_incremental -allow_congestion
  repair_timing -setup -sequence vt_swap -setup_margin $setup_target -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  global_route -end_incremental -allow_congestion
}

# CHECK
# The stage fails if any cell was added, removed, moved or given another footprint
set swapped 0
set wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend wrong "$name added"
    continue
  }
  lassign [dict get $before $name] print location orient master
  if {$print ne [footprint $inst] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend wrong "$name changed from $master to [[$inst getMaster] getName]"
  } elseif {$master ne [[$inst getMaster] getName]} {
    puts $summary "swapped $name: $master to [[$inst getMaster] getName]"
    incr swapped
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  lappend wrong "$name removed"
}
puts $summary "cells swapped: $swapped"
puts $summary [slack_line "func after"]
close $summary
puts [exec cat $reports/vt_swap.txt]
if {[llength $wrong]} {
  puts "vt_swap: the repair did more than swap flavours: [join [lrange $wrong 0 9] {; }]"
  exit 1
}
if {[sta::worst_slack -max] < 0} {
  puts "vt_swap: func setup at SS is [format %.1f [sta::worst_slack -max]] ps after the swaps"
  exit 1
}
