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

set step $::env(CTS_STEP)
set reports $::env(OUT)/reports
file mkdir $reports

# The arrival search runs on a slack query, ahead of the per-pin reads
proc rise_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# TIMING REPAIR
# The repair session reads its parasitics first and its constraints after them, with clocks
# propagated, as sign-off does. Read the other way round, the port budgets took their reference
# register from timing without wires, and the stage read +1.3 ps of setup where sign-off's
# session on the same database read -11.6 ps (run r3).
if {$step eq "repair"} {
  read_db $::env(OUT)/4_1_tree.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_sdc constraints/func_scan.sdc

  puts "cts: before repair"
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min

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

  set channel [open $reports/view_4_1_cts.txt w]
  foreach corner {slow fast} {
    puts $channel [format "%s setup %.2f hold %.2f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  close $channel
  write_db $::env(OUT)/4_1_cts.odb
  exit
}

# TREE
read_db $::env(OUT)/3_6_detail.odb
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the tree is sized for M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Each clock gets its own tree, and core_clk starts from its pin at the middle of the south edge.
# The builder chooses the cluster size itself. A fixed 20 sinks within 40 um gave 97 ps of skew at SS against 75.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets {*}$::env(CTS_OPTIONS)

# LEAF NETS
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

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# REGISTERS ABOVE THE LEAVES
# The builder can hang a register on a net that also feeds tree buffers. In run r18 one such
# register sat 53 um down a level-6 net of core_clk and took 57.4 ps of clock slew at TT, against
# 25.6 ps at every other clock pin. Each such register moves to the nearest leaf net below that
# net that feeds registers only.
proc is_tree_load {term} {
  global registers
  set inst [$term getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![dict exists $registers [$inst getName]] && ![$master isSequential]}]
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set tree_loads {}
  set register_terms {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[dict exists $registers [[$term getInst] getName]]} {
      lappend register_terms $term
    } elseif {[is_tree_load $term]} {
      lappend tree_loads $term
    }
  }
  if {![llength $tree_loads] || ![llength $register_terms]} continue

  set leaves {}
  foreach leaf [leaf_nets $net] {
    if {$leaf eq $net} continue
    set only_registers 1
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal] && [is_tree_load $term]} {
        set only_registers 0
      }
    }
    if {$only_registers} {
      lappend leaves $leaf
    }
  }
  if {![llength $leaves]} continue

  foreach term $register_terms {
    lassign [centre [$term getBBox]] x y
    set best ""
    foreach leaf $leaves {
      lassign [driver_centre $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $term disconnect
    $term connect $best
    puts [format "cts: %s moved from %s to %s, %.1f um from its driver" [[$term getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr moved
  }
}
puts "cts: $moved registers above the leaves moved to a leaf"

# REGISTER ARRIVAL
# The SRAM clock pins aim at the mean arrival of the registers on their own clock, at SS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_name [lindex $clocks 0]]
  dict set register_clock [[sta::sta_to_db_inst [$pin instance]] getName] $clock
  dict lappend register_arrivals $clock $arrival
}
set register_mean {}
dict for {clock values} $register_arrivals {
  dict set register_mean $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "cts: %s registers %d, arrival %.1f to %.1f ps, mean %.1f ps at SS" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $register_mean $clock]]
}

# SRAM CLOCK PINS BACK
# Each SRAM gets a buffer of its own beside its pin. Its driver net is the nearest register leaf's
# parent or a net further up that branch, and its size is one of the tree's buffers: the pair whose
# arrival at the pin lies nearest the registers' mean is kept. A copy of the leaf's own buffer on the
# leaf's parent drove the 25 fF pin late, 8 to 37 ps after the mean (run r3). Every SRAM tries the
# same pair at once, since each trial needs new parasitics and the SRAMs hang on separate branches.
set hookups {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry term root
  lassign [centre [$term getBBox]] x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    if {[llength [$net getBTerms]]} continue
    lassign [driver_centre $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no buffered register leaf below [$root getName] for [[$term getInst] getName]"
  }

  set clock ""
  foreach leaf_term [$best getITerms] {
    set name [[$leaf_term getInst] getName]
    if {[dict exists $register_clock $name]} {
      set clock [dict get $register_clock $name]
      break
    }
  }

  set parents {}
  set net [input_net [[$best getFirstOutput] getInst]]
  while {$net ne "NULL" && [llength $parents] < $::env(SRAM_CLOCK_LEVELS)} {
    lappend parents $net
    if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} break
    set net [input_net [[$net getFirstOutput] getInst]]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  dict set hookups $index [dict create term $term buffer $buffer pin $pin parents $parents \
    target [expr {[dict get $register_mean $clock] + $::env(SRAM_CLOCK_OFFSET)}] mean [dict get $register_mean $clock]]
  incr index
}

proc hook {hookup level master} {
  set buffer [dict get $hookup buffer]
  set parents [dict get $hookup parents]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $parents [expr {min($level, [llength $parents] - 1)}]]
  $buffer swapMaster [[ord::get_db] findMaster $master]
}

set choices {}
for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
  foreach master $::env(CTS_BUFFERS) {
    dict for {index hookup} $hookups {
      hook $hookup $level $master
    }
    estimate_parasitics -placement
    dict for {index hookup} $hookups {
      set arrival [rise_arrival [dict get $hookup pin]]
      set miss [expr {abs($arrival - [dict get $hookup target])}]
      if {![dict exists $choices $index] || $miss < [lindex [dict get $choices $index] 0]} {
        dict set choices $index [list $miss $level $master $arrival]
      }
    }
  }
}
dict for {index hookup} $hookups {
  lassign [dict get $choices $index] miss level master arrival
  hook $hookup $level $master
  set term [dict get $hookup term]
  puts [format "cts: %s/%s on clkbuf_sram_%d (%s) from %s, %.1f ps at SS, %+.1f from the mean" \
    [[$term getInst] getName] [[$term getMTerm] getName] $index $master \
    [[[[dict get $hookup buffer] findITerm A] getNet] getName] $arrival [expr {$arrival - [dict get $hookup mean]}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS BY LEAF
# The chains were stitched by placement before the tree existed, so most shift connections ran
# from one leaf to another and each needed a hold cell. Each chain is traced from its scan_in
# port, ordered again by flow/restitch.py with the leaf and arrival of every flop, and stitched in
# that order. Ports, membership and end flops stay, so the port buffers and spare flops stay too.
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

set flop_table $reports/restitch_flops.txt
set order_table $reports/restitch_order.txt
set table [open $flop_table w]
set chains {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set flops [trace_chain $index]
  dict set chains $index $flops
  set position 0
  foreach flop $flops {
    set clock_pin [sta::find_pin [$flop getName]/CLK]
    puts $table [format "%d %d %s %s %s %s %.2f" $index $position [$flop getName] \
      [[[$flop findITerm CLK] getNet] getName] [pin_centre [$flop findITerm QN]] \
      [pin_centre [$flop findITerm SI]] [rise_arrival $clock_pin]]
    incr position
  }
  puts "restitch: chain $index traced, [llength $flops] flops"
}
close $table
puts [exec python3 flow/restitch.py $::env(RESTITCH_ORDER) $flop_table $order_table]

# Every SI but the first is lifted before any is joined, so that a net emptied by the move can be
# told apart. Such a net is only ever a setup repair buffer that drove an SI alone, and it is removed.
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

estimate_parasitics -placement
report_clock_skew
write_db $::env(OUT)/4_1_tree.odb
