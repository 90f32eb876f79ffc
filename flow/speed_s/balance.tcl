# Speed grade S: balancing after A's tree, in the same session (sourced by S's flow/cts.tcl).
#
# On S's placement A's tree script leaves core_clk at 60.1 ps of skew at SS (run r9's tree stage,
# placement estimate), against A's 48.6 on the same stage. Two causes were read off r9's tree:
# - The clock gate of the first thinning stage (step_clk, 1,296 registers) hangs high on the tree,
#   and its registers arrive at 311 to 318 ps, against a register mean of 339 ps.
# - One spare flop hangs on a buffer above the leaves (clkbuf_6_57__f) and arrives at 301 ps.
# Each register on a net that also feeds tree buffers moves to the nearest leaf net below it, and
# each clock gate whose registers arrive early gets one or two LVT buffers ahead of its clock pin,
# of the size and number that bring its registers' mean nearest the mean of all registers without
# passing the latest register. The tree stays A's LVT tree: only LVT buffers of its own kind are
# added, and no register moves to another gate.

set balance_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set balance_threshold 8.0

proc balance_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
    }
  }
  return $arrivals
}

proc balance_summary {label arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  puts [format "balance: %s: %d registers, %.1f to %.1f ps, skew %.1f, mean %.1f ps at SS" \
    $label [llength $values] $first $last [expr {$last - $first}] $mean]
  return [list $mean $first $last]
}

# Registers below a net, through the tree's buffers and inverters and through clock gates
proc balance_registers {net} {
  global registers
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[dict exists $registers [$inst getName]]} {
        lappend found [$inst getName]
      } elseif {[string match ICG* [$master getName]] && [[$term getMTerm] getName] ne "CLK"} {
        continue
      } else {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc balance_is_tree_load {term} {
  global registers
  set inst [$term getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![dict exists $registers [$inst getName]] && ![$master isSequential]}]
}

set arrivals [balance_arrivals]
lassign [balance_summary "after A's tree" $arrivals] mean first last

# REGISTERS ABOVE THE LEAVES
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set tree_loads {}
  set register_terms {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[dict exists $registers [[$term getInst] getName]]} {
      lappend register_terms $term
    } elseif {[balance_is_tree_load $term]} {
      lappend tree_loads $term
    }
  }
  if {![llength $tree_loads] || ![llength $register_terms]} continue
  set leaves {}
  foreach leaf [leaf_nets $net] {
    if {$leaf eq $net} continue
    set only_registers 1
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal] && [balance_is_tree_load $term]} {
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
    puts [format "balance: %s moved from %s to %s, %.1f um from its driver" [[$term getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr moved
  }
}
puts "balance: $moved registers moved to a leaf"
if {$moved} {
  set arrivals [balance_arrivals]
  lassign [balance_summary "registers on leaves" $arrivals] mean first last
}

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set output [[$inst getFirstOutput] getNet]
  if {$clock_net eq "NULL" || $output eq "NULL"} continue
  set names [balance_registers $output]
  set values {}
  foreach register $names {
    if {[dict exists $arrivals $register]} {
      lappend values [dict get $arrivals $register]
    }
  }
  if {![llength $values]} continue
  set gate_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set gate_last [tcl::mathfunc::max {*}$values]
  puts [format "balance: gate %s, %d registers, mean %.1f, %.1f to %.1f ps" [$inst getName] [llength $values] \
    $gate_mean [tcl::mathfunc::min {*}$values] $gate_last]
  if {$mean - $gate_mean > $balance_threshold} {
    dict set gates [$inst getName] [dict create inst $inst net $clock_net names $names]
  }
}

# Each early gate tries every choice at once, since each trial needs new parasitics and the gates
# hang on separate branches
set choices [list {}]
foreach master $balance_buffers {
  lappend choices [list $master] [list $master $master]
}
set index 0
dict for {name gate} $gates {
  dict set gates $name index $index
  incr index
}

proc balance_hook {gate masters} {
  global block
  set inst [dict get $gate inst]
  set index [dict get $gate index]
  set term [$inst findITerm CLK]
  # take off the buffers of the last trial
  for {set level 0} {$level < 2} {incr level} {
    set buffer [$block findInst clkbuf_gate_${index}_$level]
    if {$buffer ne "NULL"} {
      odb::dbInst_destroy $buffer
    }
    set net [$block findNet clknet_gate_${index}_$level]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  $term disconnect
  set driver [dict get $gate net]
  lassign [centre [$term getBBox]] x y
  set level 0
  foreach master $masters {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_gate_${index}_$level]
    set net [odb::dbNet_create $block clknet_gate_${index}_$level]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver $net
    incr level
  }
  $term connect $driver
}

set best {}
foreach masters $choices {
  dict for {name gate} $gates {
    balance_hook $gate $masters
  }
  set trial [balance_arrivals]
  set trial_last [tcl::mathfunc::max {*}[dict values $trial]]
  dict for {name gate} $gates {
    set values [lmap register [dict get $gate names] {dict get $trial $register}]
    set gate_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set gate_last [tcl::mathfunc::max {*}$values]
    set miss [expr {abs($gate_mean - $mean)}]
    puts [format "balance: gate %s with {%s}: mean %.1f, latest %.1f ps" $name $masters $gate_mean $gate_last]
    if {$gate_last > $last} continue
    if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $miss $masters $gate_mean]
    }
  }
}
dict for {name gate} $gates {
  lassign [dict get $best $name] miss masters gate_mean
  balance_hook $gate $masters
  puts [format "balance: gate %s gets {%s}, its registers' mean %.1f ps against %.1f" $name $masters $gate_mean $mean]
}
global_connect
detailed_placement
set arrivals [balance_arrivals]
balance_summary "balanced" $arrivals

# report_clock_skew is left out here: in run r19 it stopped this session with a segmentation fault
# in OpenSTA's ClkSkews::reportClkSkew, and the summary above gives the same skew.
write_db $::env(OUT)/4_1_tree.odb
