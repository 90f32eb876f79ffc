# SPEED GRADE S: ELECTRICAL REPAIR ON THE ROUTED ECO
# The timing ECO (eco_timing.tcl) times every net that its own edits touch without wires
# (EST-0027, no estimated parasitics), so a net that it changes is judged before it is routed. In
# run r19 the test-mode delay cells split net13454, which carries core_rst_n from its buffer at
# the south edge to the ring side's reset synchronizer 150 um away, and the routed net reached
# 397.7 ps of slew at SS against the 320 ps limit (sign-off's electrical item). This stage reads
# the routed ECO with its own extracted parasitics, where every net has its wires, and repairs
# slew and capacitance.
# Only the cells that it adds or resizes move, and only the nets whose pins change are routed
# again, by the ECO's route (route_held.py) as in the stage before.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count [expr {min($::env(THREADS), 8)}]

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set source 5_3_eco
read_db $::env(OUT)/$source.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
read_spef -corner slow $::env(OUT)/$source.spef
read_spef -corner fast $::env(OUT)/$source.spef
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc

set reports $::env(OUT)/reports
file mkdir $reports
proc slack_line {label} {
  set line [format "%-16s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.1f ps  hold %7.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $line
}
set summary [open $reports/eco_slew.txt w]
puts $summary [slack_line "func before"]

# PIN SNAPSHOT, as in the timing ECO: a pin on a cell of another footprint counts as changed
proc footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return $name
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [footprint $inst] [[$term getMTerm] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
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
set footprint_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set footprint_before [$inst getName] [footprint $inst]
  }
}

# ELECTRICAL REPAIR
# ECO_SLEW_MARGIN is the margin on the limits, in percent (flow/speed_s.mk gives the reason for its value)
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts $summary "electrical before: $slew_misses slew and $cap_misses capacitance misses"
if {!$slew_misses && !$cap_misses} {
  puts $summary "nets to route again: 0"
  close $summary
  puts [exec cat $reports/eco_slew.txt]
  write_db $::env(OUT)/5_4_eco.odb
  exit
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
puts $summary "electrical after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses, in this session's view"

# PLACEMENT, as in the timing ECO: cells that keep their footprint are locked, added and resized
# cells are legalized with a free site on each side
set held {}
set moved {}
set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $footprint_before $name]} {
    lappend added $name
  } elseif {[footprint $inst] eq [dict get $footprint_before $name]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $name
  }
}
puts $summary "added cells: [lsort $added]"
puts $summary "resized cells: [lsort $moved]"
if {[llength $added] + [llength $moved]} {
  set_placement_padding -instances [get_cells [concat $added $moved]] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend changed $net
}
puts $summary "nets to route again: [llength $changed]"
puts $summary [slack_line "func after"]
close $summary
puts [exec cat $reports/eco_slew.txt]

set file [open $reports/eco_slew_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
if {![llength $changed]} {
  puts "eco_slew: the repair changed no net"
  exit 1
}

# GUIDES AND ACCESS POINTS for the ECO's route, as in the timing ECO
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -allow_congestion
pin_access
write_db $::env(OUT)/5_4_eco_placed.odb
