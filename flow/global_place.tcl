source flow/load.tcl
load_stage 3_1_scan
set_dont_use $::env(DONT_USE)

# Synthesis buffers are dropped here and rebuilt by repair on placed wires
remove_buffers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Density is held at the floorplan's 56% everywhere, the Gabor array included
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# RING RESET SYNCHRONIZERS
# Their reset pins are on the south edge beside the clock pins, which pulls them there, 150 um
# from the ring logic that they clock. The ring reset's leaf was then the latest and slowest of
# ring_clk (61 ps of slew at TT), and the ring side's view of the core reset, cleared by
# core_rst_n, reached 230 ps of latency and 150.7 ps of slew at TT (S's tree stage in run r17).
# Both are moved to the middle of the ring_clk registers, by ring_node at the north edge, before
# legalization.
set ring_synchronizers {^(u_ring_reset_sync|u_ring_cdc\.u_sync_core_reset)\.}
set block [ord::get_db_block]
set ring_clock [$block findNet ring_clk]
set sum_x 0
set sum_y 0
set count 0
foreach term [$ring_clock getITerms] {
  set inst [$term getInst]
  if {![[$inst getMaster] isSequential] || [regexp $ring_synchronizers [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
if {$count < 50} {
  error "global_place: only $count ring_clk registers found"
}
set ring_x [expr {$sum_x / $count}]
set ring_y [expr {$sum_y / $count}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp $ring_synchronizers [$inst getName]]} continue
  $inst setLocation $ring_x $ring_y
  incr moved
}
set dbu [$block getDbUnitsPerMicron]
puts [format "global_place: %d ring reset synchronizer cells moved to (%.1f, %.1f) um, the mean of %d ring_clk registers" \
  $moved [expr {double($ring_x) / $dbu}] [expr {double($ring_y) / $dbu}] $count]

report_design_area
write_db $::env(OUT)/3_2_global.odb
