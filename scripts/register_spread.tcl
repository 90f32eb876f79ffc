source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count 4

# Clock arrival at SS on the final database, registers and SRAM clock pins apart
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OUT)/6_final.odb
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
report_worst_slack -max

set registers {}
set macros {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set arrival [sta::time_sta_ui [$path arrival]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macros $arrival
  } else {
    lappend registers $arrival
  }
}
if {![llength $registers] || ![llength $macros]} {
  error "register_spread: [llength $registers] registers and [llength $macros] SRAM clock pins with an arrival"
}
foreach {label values} [list registers $registers "SRAM pins" $macros] {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "register_spread: %-9s %5d, %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" $label [llength $values] \
    $low $high [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}
