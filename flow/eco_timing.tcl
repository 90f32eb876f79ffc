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
global_route -start_incremental -allow_congestion

# TEST-MODE PATHS
# Hold from the scan inputs and removal at the reset synchronizers' first stages are timed only in
# capture and shift, which this session does not load. Unrepaired, they missed by up to 51 ps at SS
# and 43 ps at FF, so each such pin gets two delay cells (about 30 ps each at FF).
proc test_mode_loads {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" || $pin eq "RESETN"} {
        lappend loads [list [$inst getName]/$pin [$net getName]]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set delay_cells 0
foreach port [concat [lmap index {0 1 2 3 4 5 6 7} {string cat "scan_in\[$index\]"}] core_rst_n ring_rst_n] {
  foreach load [test_mode_loads $port] {
    lassign $load pin net
    foreach stage {a b} {
      set name eco_delay_${delay_cells}_$stage
      insert_buffer -buffer_cell $::env(TEST_DELAY_CELL) -net [get_nets $net] -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net
      set net ${name}_net
    }
    puts $summary "delay cells before $pin"
    incr delay_cells
  }
}
if {$delay_cells != 10} {
  error "eco: expected 10 scan-input and reset loads, found $delay_cells"
}

# REPAIR
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
}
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
