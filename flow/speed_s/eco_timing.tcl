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

set step $::env(ECO_STEP)
set reports $::env(OUT)/reports
file mkdir $reports

read_db $::env(OUT)/5_2_route.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The SPEF comes from a session of its own, since extraction here would drop the router's patches.
# Every session reads it before the constraints, as sign-off does.
proc read_parasitics {} {
  read_spef -corner slow $::env(OUT)/5_2_route.spef
  read_spef -corner fast $::env(OUT)/5_2_route.spef
}

proc slack_line {label} {
  set line [format "%-16s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.1f ps  hold %7.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $line
}

# TEST-MODE MISSES
# Each test mode is timed in a session of its own. Every hold or removal check under the margin
# is written down with its worst slack over both corners, for the repair session to pad.
if {$step eq "find"} {
  set mode $::env(ECO_MODE)
  read_parasitics
  read_sdc constraints/$mode.sdc
  read_sdc constraints/scan_ports.sdc
  set found [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $::env(ECO_HOLD_MARGIN) \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [$path pin]]
      set slack [get_property $path slack]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  set file [open $reports/eco_$mode.txt w]
  dict for {pin slack} $found {
    puts $file [format "%s %.1f" $pin $slack]
  }
  close $file
  puts [format "eco: %s %s, %d endpoints under %s ps of hold" [slack_line $mode] "" [dict size $found] $::env(ECO_HOLD_MARGIN)]
  exit
}

read_parasitics
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
set summary [open $reports/eco_timing.txt w]
puts $summary [slack_line "func before"]

# PIN SNAPSHOT
# A net whose pins change or move loses its wires and is routed again. The rest keep theirs.
# A pin also changes when its cell is resized, since the new cell's pin shapes differ. A swap to
# another threshold voltage does not count: the kit's flavours of a cell differ only in the
# threshold implant layer.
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
global_route -start_incremental -allow_congestion
set footprint_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set footprint_before [$inst getName] [footprint $inst]
  }
}

# TEST-MODE PADDING
# Func does not time these checks, so each pin gets a chain of delay cells sized from the miss
set misses [dict create]
foreach mode {capture shift} {
  set file [open $reports/eco_$mode.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line pin slack
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  close $file
}
set delay_cells 0
dict for {pin slack} $misses {
  set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $::env(ECO_DELAY_PER_CELL)))}]
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  for {set index 0} {$index < $count} {incr index} {
    set name eco_delay_$delay_cells
    insert_buffer -buffer_cell $::env(TEST_DELAY_CELL) -net [get_nets $net] -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net
    set net ${name}_net
    incr delay_cells
  }
  puts $summary [format "test modes: %s at %.1f ps, %d delay cells" $pin $slack $count]
}

# ELECTRICAL REPAIR
# Slew limits hold at every corner on the extracted wires. One 109-pin net in a kernel bank read
# 322.6 ps at FF against its 320 ps limit once routed, where the global route's estimate had kept
# it inside (run r4), so repair_design runs again here whenever a limit is broken.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts $summary "electrical before: $slew_misses slew and $cap_misses capacitance misses"
if {$slew_misses || $cap_misses} {
  repair_design
  puts $summary "electrical after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# FUNC REPAIR
# Setup is repaired to 6 ps in this view. In run r15 this view read +2.5 ps after the repair and
# sign-off read -2.5 ps on the same endpoints once the changed nets were routed again.
set setup_target 6
if {[sta::worst_slack -max] < $setup_target || [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -setup -setup_margin $setup_target -repair_tns 100
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_target
  set_dont_use $::env(HOLD_CELLS)
}

# Only new and resized cells move, so that routed neighbours keep their wires. A cell resized to
# another footprint is left free as well: run r19 stopped here when a resized buffer, held at its
# old place, overlapped its neighbour (DPL-0033). The cells that the ECO adds or resizes keep a
# site free on each side: in run r9 a buffer placed hard against the pins of its routed
# neighbours left an M2 short between two of the rerouted nets, which the held-net route could
# not clear. A swap of threshold voltage keeps the footprint, so that cell stays where it is.
# Cells are looked up again by name, since the repair may have removed some.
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
puts "eco: [llength $added] added and [llength $moved] resized cells placed with a free site on each side"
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
puts $summary "delay cells for test modes: $delay_cells"
puts $summary "nets to route again: [llength $changed]"
puts $summary [slack_line "func after"]
close $summary
puts [exec cat $reports/eco_timing.txt]

set file [open $reports/eco_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file

# Nothing changed: the routed database stands as it is
if {![llength $changed]} {
  write_db $::env(OUT)/5_3_eco.odb
  exit
}

# GUIDES AND ACCESS POINTS
# The changed nets get new guides from the incremental global router and access points for every
# pin, which the held-net route reuses
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -allow_congestion
pin_access
write_db $::env(OUT)/5_3_eco_placed.odb
