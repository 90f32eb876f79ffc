source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# CORNERS
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set step $::env(TEST_HOLD_STEP)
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

proc slacks {} {
  set values {}
  foreach corner {slow fast} {
    lappend values [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]
  }
  return $values
}

set ::clock_tree_built 1
if {$step ne "check"} {
  read_db $::env(OUT)/4_1_cts.odb
} else {
  read_db $::env(OUT)/4_2_test_hold.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5

# TEST MODES
# Hold from scan_in and removal at the reset synchronizers' first stages are false in func, where
# the tree's hold repair runs. Both test modes are repaired here on the same tree, capture first,
# then shift, which differs only in scan_en. Parasitics come before the constraints in every
# session, as in sign-off's.
estimate_parasitics -placement
if {$step eq "repair"} {
  read_sdc constraints/capture.sdc
  read_sdc constraints/scan_ports.sdc

  # Func repairs hold on every functional data pin with func's setup in view. Padded here, where
  # setup has 10 ns, those paths lost 13 ps of func setup at SS (run a3), so only the scan inputs
  # and the asynchronous pins are repaired in the test modes.
  set functional {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend functional $pin
    }
  }
  set_false_path -hold -to $functional
  set summary [open $reports/test_hold.txt w]
  puts $summary [slack_line "capture before"]

  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  puts $summary [slack_line "capture after"]

  set_case_analysis 1 [get_ports scan_en]
  puts $summary [slack_line "shift before"]
  repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::env(HOLD_CELLS)

  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  puts $summary [slack_line "shift after"]
  close $summary
  puts [exec cat $reports/test_hold.txt]
  report_design_area
  write_db $::env(OUT)/4_2_test_hold.odb
  exit
}

# FUNCTIONAL MODE
# Func slack is read in a session of its own before and after the test-mode repair
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
if {$step eq "baseline"} {
  set channel [open $reports/func_4_1_cts.txt w]
  puts $channel [slacks]
  close $channel
  exit
}

# The test-mode delay cells sit on paths that func does not time for hold, and legalization moved
# their neighbours a little, so func setup and hold must come back as the tree stage left them.
set channel [open $reports/func_4_1_cts.txt]
set before [read $channel]
close $channel
set after [slacks]
set summary [open $reports/test_hold.txt a]
puts $summary [format "func after tree    slow setup %7.1f ps  hold %7.1f ps  fast setup %7.1f ps  hold %7.1f ps" {*}$before]
puts $summary [format "func after test    slow setup %7.1f ps  hold %7.1f ps  fast setup %7.1f ps  hold %7.1f ps" {*}$after]
set moved {}
foreach label {"slow setup" "slow hold" "fast setup" "fast hold"} old $before new $after {
  if {$new < $old - $::env(TEST_HOLD_TOLERANCE)} {
    lappend moved [format "%s %.1f -> %.1f ps" $label $old $new]
  }
}
puts $summary [expr {[llength $moved] ? "func moved: [join $moved {, }]" : "func unchanged within $::env(TEST_HOLD_TOLERANCE) ps"}]
close $summary
puts [exec cat $reports/test_hold.txt]
if {[llength $moved]} {
  error "test_hold: func slack fell: [join $moved {, }]"
}
