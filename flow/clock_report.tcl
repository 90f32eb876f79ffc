source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# One corner a session, as sign-off times them
set corner $::env(CLOCK_CORNER)
set libraries [dict create SS $::env(SLOW_LIBS) TT $::env(TYPICAL_LIBS) FF $::env(FAST_LIBS)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set stage $::env(CLOCK_STAGE)
read_db $::env(OUT)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Before extraction the clock wires are estimated on M5, as the tree was built
if {$stage eq "6_final"} {
  read_spef $::env(OUT)/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc

# AIMS
# Skew and insertion are the floorplan's aims at SS. Port registers must stay inside the sign-off
# window around the mean arrival (5% of the period, at least 30 ps). Clock slew is judged at TT.
set skew_aim 40.0
set insertion_aim 300.0
set slew_limit 60.0
set port_patterns [dict create core_clk {pxa_* pxb_* mn_*} ring_clk {ring_in_* ring_out_*}]

proc rise_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  foreach term [$inst getITerms] {
    set port [$cell find_liberty_port [[$term getMTerm] getName]]
    if {$port ne "NULL" && [get_property $port is_clock] && [$term getNet] ne "NULL"} {
      lappend macro_pins [sta::find_pin [$inst getName]/[$port name]]
    }
  }
}

# The arrival search runs once here, ahead of the per-pin queries
report_worst_slack -max

set slew_misses {}
set report [open $::env(OUT)/reports/clock_$stage.txt a]
puts $report "corner $corner, stage $stage"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set window [expr {max(0.05 * $period, 30.0)}]

  # Late arrival of the rising edge at every sink, SRAMs included
  set latency {}
  set slews {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [rise_arrival $pin max]
    if {$arrival eq ""} continue
    dict set latency [get_full_name [$pin instance]] $arrival
    lappend slews [get_property $pin slew_max]
  }
  if {![dict size $latency]} continue
  set values [dict values $latency]
  set average [mean $values]
  set order [lsort -stride 2 -index 1 -real $latency]
  lassign [lrange $order 0 1] first earliest
  lassign [lrange $order end-1 end] last latest

  puts $report [format "  %s: %d sinks, period %.0f ps" $name [llength $values] $period]
  puts $report [format "    insertion   mean %6.1f  min %6.1f  max %6.1f ps (aim %.0f at SS)" \
    $average $earliest $latest $insertion_aim]
  puts $report [format "    skew        %6.1f ps (aim %.0f at SS), earliest %s, latest %s" \
    [expr {$latest - $earliest}] $skew_aim $first $last]
  set slew [tcl::mathfunc::max {*}$slews]
  puts $report [format "    clock slew  %6.1f ps (limit %.0f at TT)" $slew $slew_limit]
  if {$corner eq "TT" && $stage ne "6_final" && $slew > $::env(CLOCK_SLEW_TARGET)} {
    lappend slew_misses [format "%s %.1f ps" $name $slew]
  }

  # SRAM clock pins against the registers' mean
  foreach pin $macro_pins {
    set arrival [rise_arrival $pin max]
    if {$arrival eq "" || [get_name [lindex [get_property $pin clocks] 0]] ne $name} continue
    puts $report [format "    SRAM %s at %.1f ps, %+.1f from the mean" [get_full_name $pin] $arrival [expr {$arrival - $average}]]
  }

  # Registers on port paths
  if {![dict exists $port_patterns $name]} continue
  set patterns [dict get $port_patterns $name]
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set offsets {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set register [get_full_name [$pin instance]]
    if {[dict exists $latency $register]} {
      dict set offsets $register [expr {abs([dict get $latency $register] - $average)}]
    }
  }
  if {[dict size $offsets]} {
    set farthest [lindex [lsort -stride 2 -index 1 -real -decreasing $offsets] 0]
    puts $report [format "    port registers %d, farthest %.1f ps from the mean (%s), window %.1f ps" \
      [dict size $offsets] [dict get $offsets $farthest] $farthest $window]
  }
}
close $report
if {[llength $slew_misses]} {
  error "clock_report: clock slew at TT over the $::env(CLOCK_SLEW_TARGET) ps target before routing: [join $slew_misses {, }]"
}

report_clock_skew -setup
report_clock_latency
