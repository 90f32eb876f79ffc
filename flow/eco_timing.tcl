source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count [expr {min($::env(THREADS), 8)}]

# CORNERS
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

read_db $::env(OUT)/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set reports $::env(OUT)/reports
file mkdir $reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The SPEF comes from a session of its own, since extraction here would drop the router's patches
read_spef -corner slow $::env(OUT)/5_2_route.spef
read_spef -corner fast $::env(OUT)/5_2_route.spef

proc slack_line {label} {
  set line [format "%-8s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.1f ps  hold %7.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $line
}

set summary [open $reports/eco_timing.txt w]
puts $summary [slack_line before]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts $summary "nothing to repair"
  close $summary
  puts [exec cat $reports/eco_timing.txt]
  write_db $::env(OUT)/5_3_eco.odb
  exit
}

# PIN SNAPSHOT
# A net whose pins change or move loses its wires and is routed again. The rest keep theirs.
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}

# REPAIR
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $summary "nets routed again: $rerouted"
global_connect
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -save_guide_updates \
  -verbose 1

set channel [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts $summary "router violations: $violations"
close $summary
puts [exec cat $reports/eco_timing.txt]
if {$violations} {
  write_db $::env(OUT)/5_3_eco_violations.odb
  error "eco: $violations violations left; see $reports/eco_drc.rpt"
}
write_db $::env(OUT)/5_3_eco.odb
