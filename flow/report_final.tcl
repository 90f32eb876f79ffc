source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(OUT)/6_final.odb

set reports $::env(OUT)/reports
file mkdir $reports

# EXTRACTION
# ASAP7 has one set of extraction rules. Each corner still reads the SPEF by name, or the fast
# corner would time hold on estimated wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/6_final.spef
read_spef -corner slow $::env(OUT)/6_final.spef
read_spef -corner fast $::env(OUT)/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc

# SUMMARY
set block [ord::get_db_block]
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isFiller]} {
    incr fill
  } else {
    incr cells
  }
}

set summary [open $reports/final_summary.txt w]
puts $summary "mode func, extracted parasitics, corners slow (SS) and fast (FF)"
foreach corner {slow fast} {
  foreach {check side} {setup -max hold -min} {
    puts $summary [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
      [sta::worst_slack -scene $corner $side] [sta::total_negative_slack -scene $corner $side]]
  }
}
puts $summary "cells $cells (taps included), filler cells $fill"
close $summary
set channel [open $reports/view_6_final.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s setup %.2f hold %.2f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
close $channel
puts [exec cat $reports/final_summary.txt]

# PATHS AND LIMITS
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/final_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/final_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_design_area > $reports/final_area.txt
report_power -scene slow > $reports/final_power_slow.txt
