source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# One corner in a fresh session, parasitics before constraints, as sign-off reads a database
set corner $::env(TIMING_CORNER)
set libraries [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set stage $::env(TIMING_STAGE)
read_db $::env(OUT)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(OUT)/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc

set channel [open $::env(OUT)/reports/view_${stage}_$corner.txt w]
puts $channel [format "%s setup %.2f hold %.2f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
puts [exec cat $::env(OUT)/reports/view_${stage}_$corner.txt]
