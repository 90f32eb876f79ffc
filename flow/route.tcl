source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The router's run time and memory follow the thread count, which stays at 8 or below on the shared machine
set_thread_count [expr {min($::env(THREADS), 8)}]

# CORNERS
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set step $::env(ROUTE_STEP)
set reports $::env(OUT)/reports
file mkdir $reports

if {$step eq "global"} {
  read_db $::env(OUT)/4_2_test_hold.odb
} else {
  read_db $::env(OUT)/5_1_grt.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Parasitics come before the constraints, as in sign-off's session
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_sdc constraints/func_scan.sdc
}

# LAYERS
# Signals stay on M2 to M7, the clock on M4 to M7. M8 and M9 belong to the chip grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

proc count_markers {file} {
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  return $overflow
}

# GLOBAL ROUTE
if {$step eq "global"} {
  set congestion $reports/grt_congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose
  set overflow [count_markers $congestion]
  puts "grt: $overflow congested regions"

  # Repair on the routed wires. The incremental router follows each change, so the guides stay true.
  estimate_parasitics -global_routing
  read_constraints
  puts "grt: before repair"
  report_worst_slack -max
  report_worst_slack -min

  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion

  # ASAP7 has no antenna rules, so the repair and the check are expected to find nothing
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas

  estimate_parasitics -global_routing
  set overflow [count_markers $congestion]
  set file [open $reports/grt_summary.txt w]
  puts $file "congested regions: $overflow"
  puts $file [format "setup WNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "setup TNS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "hold WNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file [format "hold TNS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $file
  puts [exec cat $reports/grt_summary.txt]
  report_design_area
  write_db $::env(OUT)/5_1_grt.odb
  exit
}

# DETAILED ROUTE
# Detailed routing is long, so it starts only from a global route without overflow and near timing
set congestion $reports/grt_congestion.rpt
if {[count_markers $congestion]} {
  error "route: global route has [count_markers $congestion] congested regions; see $congestion"
}
estimate_parasitics -global_routing
read_constraints
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "route: setup WNS %.1f ps at global route" $setup_slack]
if {$setup_slack < -$::env(ROUTE_SLACK_LIMIT)} {
  error [format "route: setup WNS at global route is %.1f ps, beyond the %s ps allowed" $setup_slack $::env(ROUTE_SLACK_LIMIT)]
}

# The iteration cap stops a run that does not converge
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -save_guide_updates \
  -verbose 1

check_antennas -report_file $reports/antenna.rpt

# A database with violations is kept for inspection under its own name, and the stage fails
set violations [count_markers $reports/route_drc.rpt]
puts "route: $violations violations left"
if {$violations} {
  write_db $::env(OUT)/5_2_route_violations.odb
  error "route: $violations violations left; see $reports/route_drc.rpt"
}
write_db $::env(OUT)/5_2_route.odb
