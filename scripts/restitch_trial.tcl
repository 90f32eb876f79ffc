source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# CORNERS
# Hold is repaired at both corners in one session, so the fast libraries are loaded beside the slow ones
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

read_db $::env(OUT)/3_6_detail.odb
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the tree is sized for M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left on the tree, the SRAMs would get a macro tree of their own and be clocked well ahead of the
# flops beside them. Their clock pins are taken off here and hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} continue
    set port [$cell find_liberty_port [[$term getMTerm] getName]]
    if {$port eq "NULL" || ![get_property $port is_clock]} continue
    lappend macro_clock_pins [list $term $net]
    $term disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# TREES
# Each clock gets its own tree, and core_clk starts from its pin at the middle of the south edge.
# The builder chooses the cluster size itself. A fixed 20 sinks within 40 um gave 97 ps of skew at SS against 75.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets {*}$::env(CTS_OPTIONS)

# SRAM CLOCK PINS BACK
# A leaf net is one that clocks a flop. The search runs down through the tree's buffers and
# inverters and stops at clock gates, so each SRAM stays in its own gating domain.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_centre {net} {
  foreach bterm [$net getBTerms] {
    return [centre [$bterm getBBox]]
  }
  return [centre [[$net getFirstOutput] getBBox]]
}

proc leaf_nets {root} {
  global registers
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set clocks_register 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[dict exists $registers [$inst getName]]} {
        set clocks_register 1
      } elseif {![$master isSequential]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a leaf buffer of its own beside its pin, a copy of the nearest leaf's driver on
# the same parent net. Hung on that leaf directly, its 25 fF pin and the wire would slow the leaf
# and every flop on it.
set index 0
foreach entry $macro_clock_pins {
  lassign $entry term root
  lassign [centre [$term getBBox]] x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    lassign [driver_centre $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || [llength [$best getBTerms]]} {
    error "cts: no buffered register leaf below [$root getName] for [[$term getInst] getName]"
  }

  set leaf_buffer [[$best getFirstOutput] getInst]
  foreach leaf_term [$leaf_buffer getITerms] {
    if {[$leaf_term isInputSignal]} {
      set parent [$leaf_term getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach buffer_term [$buffer getITerms] {
    if {[$buffer_term isInputSignal]} {
      $buffer_term connect $parent
    } elseif {[$buffer_term isOutputSignal]} {
      $buffer_term connect $net
    }
  }
  $term connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on clkbuf_sram_%d, a copy of %s" [[$term getInst] getName] \
    [[$term getMTerm] getName] $index [$leaf_buffer getName]]
  incr index
}
global_connect
detailed_placement

# SCAN CHAINS BY LEAF
# The chains were stitched by placement before the tree existed. Each chain is traced from its
# scan_in port, handed to restitch_trial.py with the leaf net of every flop, and stitched again in
# the order it returns. RESTITCH=0 traces and measures only, as a control run.
set restitch [expr {![info exists ::env(RESTITCH)] || $::env(RESTITCH)}]
set chain_count 8
set dbu [$block getDbUnitsPerMicron]

proc shift_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen {}
  while {1} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      error "restitch: chain $index reaches [llength $loads] loads after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        error "restitch: chain $index ends on [$load getName]"
      }
      return $flops
    }
    if {[dict exists $seen [$load getName]]} {
      error "restitch: chain $index reaches [$load getName] twice"
    }
    dict set seen [$load getName] 1
    lappend flops $load
    set net [[$load findITerm QN] getNet]
  }
}

proc pin_centre {term} {
  global dbu
  set box [$term getBBox]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flop_table $::env(OUT)/restitch_flops.txt
set order_table $::env(OUT)/restitch_order.txt
set table [open $flop_table w]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [trace_chain $index]
  dict set chains $index $flops
  set position 0
  foreach flop $flops {
    puts $table [format "%d %d %s %s %s %s" $index $position [$flop getName] \
      [[[$flop findITerm CLK] getNet] getName] [pin_centre [$flop findITerm QN]] \
      [pin_centre [$flop findITerm SI]]]
    incr position
  }
  puts "restitch: chain $index traced, [llength $flops] flops"
}
close $table
puts [exec python3 scripts/restitch_trial.py $flop_table $order_table]

# RESTITCH
# Every SI but the first is lifted before any is joined, so that a net emptied by the move can be
# told apart. Such a net is only ever a setup repair buffer that drove an SI alone, and it is removed.
if {$restitch} {
  set orders {}
  set table [open $order_table r]
  while {[gets $table line] >= 0} {
    lassign [split $line " "] index name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "restitch: no instance $name"
    }
    dict lappend orders $index $inst
  }
  close $table

  set lifted {}
  dict for {index order} $orders {
    set names [lmap flop $order {$flop getName}]
    set traced [lmap flop [dict get $chains $index] {$flop getName}]
    if {[lsort $names] ne [lsort $traced]
        || [lindex $names 0] ne [lindex $traced 0] || [lindex $names end] ne [lindex $traced end]} {
      error "restitch: chain $index order does not match its trace"
    }
    foreach flop [lrange $order 1 end] {
      set term [$flop findITerm SI]
      lappend lifted [$term getNet]
      $term disconnect
    }
  }
  dict for {index order} $orders {
    set previous [lindex $order 0]
    foreach flop [lrange $order 1 end] {
      [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $flop
    }
  }

  set removed 0
  foreach net [lsort -unique $lifted] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  puts "restitch: $removed buffers left without a load were removed"

  dict for {index order} $orders {
    if {[lmap flop [trace_chain $index] {$flop getName}] ne [lmap flop $order {$flop getName}]} {
      error "restitch: chain $index does not trace in its new order"
    }
  }
  puts "restitch: every chain traces in its new order"
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now that the tree is built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
estimate_parasitics -placement

puts "cts: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# The HB delay cells are freed for hold repair only. Each SRAM input needs 50 ps of hold at every corner.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $::env(OUT)/4_1_cts.odb

# TRIAL FIGURES
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
puts "restitch: $hold_cells HB cells"
foreach corner {slow fast} {
  puts "restitch: func at $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
