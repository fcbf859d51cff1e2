# Ungated registers of the top behind its gated ones
#
# Sourced by flow/top_post_cts.tcl once the tree is built, before the
# constraints are read again: the port budgets count from the register
# nearest the mean arrival, which this step moves.
#
# The tree builder grows the top's clock gates and its ungated registers as
# two trees from clock_register_root ("for macros" and "_regs" in its log)
# and its latency balance inserts no buffer between them. In run r14b the
# ungated registers came about 135 ps (SS) before the gated ones. The
# sign-off holds every register on a port path to 5% of the period around
# the mean arrival of all the clock's registers, and the ports' registers
# sit in both trees. Three steps follow, each timed on the placement's
# parasitics at the flow's corner:
# - An ungated register that the builder hung on a leaf buffer more than
#   SGM_BALANCE_LEAF_UM away moves to the nearest leaf buffer of the
#   ungated tree. (In r14b a leaf net of a BUFx24 and 30 sinks spanned
#   150 um, and its far sinks missed the clock slew limit.)
# - Buffers go in, one at a time, at the root of the ungated tree until its
#   registers' mean arrival comes within half a buffer's delay of the gated
#   registers' mean.
# - A gate whose registers come more than SGM_BALANCE_GATE_PS before the
#   gated mean gets a buffer between it and its registers, up to three
#   times. The gate split (flow/split_gates.tcl) leaves a group of a single
#   far register, which the builder drives from the gate itself, one or two
#   buffer levels before its siblings.

proc sgm_balance_is_gate {master} {
  string match ICG* [$master getName]
}
proc sgm_balance_is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# Clock pins of the registers below a net, as {pin gate}, with the name of
# the nearest gate above ("" for an ungated register)
proc sgm_balance_registers {net gate} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[sgm_balance_is_gate $master]} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        set found [concat $found [sgm_balance_registers $next [$inst getName]]]
      }
    } elseif {[sgm_balance_is_repeater $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set found [concat $found [sgm_balance_registers $next $gate]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list [sta::find_pin "[$inst getName]/CLK"] $gate]
    }
  }
  return $found
}

# Arrival (ps) of a rise at a pin, midway between early and late, at the
# session's one corner
proc sgm_balance_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "top_tree_balance: no arrival at [get_full_name $pin]"
  }
  return [expr {([sta::time_ui_sta $early] + [sta::time_ui_sta $late]) / 2 * 1e12}]
}
proc sgm_balance_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sgm_balance_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A buffer between a net's driver and its loads, at the first load; the
# loads' new net is returned
proc sgm_balance_insert {net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set index [incr ::sgm_balance_count]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SGM_BALANCE_BUFFER)] clock_balance_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_balance_${index}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc sgm_balance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::sgm_balance_count 0
set balance_root [$block findNet clock_register_root_net]
set balance_regs [$block findNet clock_register_root_net_regs]
if {$balance_root eq "NULL" || $balance_regs eq "NULL"} {
  error "top_tree_balance: the tree has no clock_register_root_net or clock_register_root_net_regs"
}
set ungated {}
set gated {}
set gate_pins [dict create]
foreach entry [sgm_balance_registers $balance_root ""] {
  lassign $entry pin gate
  if {$gate eq ""} {
    lappend ungated $pin
  } else {
    lappend gated $pin
    dict lappend gate_pins $gate $pin
  }
}
puts "top_tree_balance: [llength $ungated] ungated registers, [llength $gated] gated registers below [dict size $gate_pins] gates"
if {![llength $ungated] || ![llength $gated]} {
  error "top_tree_balance: found no ungated or no gated registers"
}

# Far ungated registers to the nearest leaf buffer
set leaf_limit [expr {$::env(SGM_BALANCE_LEAF_UM) * $micron}]
set leaves {}
foreach pin $ungated {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
set moved 0
foreach pin $ungated {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  lassign [sgm_balance_center $inst] x y
  lassign [sgm_balance_center $driver] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$distance <= $leaf_limit} {
    continue
  }
  set best $driver
  set best_distance $distance
  foreach leaf [dict values $leaves] {
    lassign [sgm_balance_center $leaf] lx ly
    set d [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best ne $driver} {
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "top_tree_balance: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$driver getName] \
      [expr {$distance / double($micron)}] [$best getName] [expr {$best_distance / double($micron)}]]
  }
}
if {$moved} {
  estimate_parasitics -placement
}

# Buffers at the root of the ungated tree
set step 0.0
set added 0
for {set round 0} {$round < 20} {incr round} {
  set early [sgm_balance_mean $ungated]
  set late [sgm_balance_mean $gated]
  puts [format "top_tree_balance: %d buffers at the root, ungated %.1f ps, gated %.1f ps" $added $early $late]
  if {$late - $early <= max(0.0, $step / 2.0)} {
    break
  }
  set balance_regs [sgm_balance_insert $balance_regs]
  incr added
  estimate_parasitics -placement
  set step [expr {[sgm_balance_mean $ungated] - $early}]
}

# Buffers below early gates
set limit $::env(SGM_BALANCE_GATE_PS)
for {set round 0} {$round < 3} {incr round} {
  set mean [sgm_balance_mean $gated]
  set padded 0
  dict for {gate pins} $gate_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [sgm_balance_arrival $pin]}]
    }
    set arrival [expr {$sum / [llength $pins]}]
    if {$arrival < $mean - $limit} {
      sgm_balance_insert [[[$block findInst $gate] findITerm GCLK] getNet]
      incr padded
      puts [format "top_tree_balance: a buffer below %s, whose %d registers came at %.1f ps against %.1f ps" $gate [llength $pins] $arrival $mean]
    }
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}
puts [format "top_tree_balance: %d registers moved, %d buffers in all; ungated %.1f ps, gated %.1f ps" $moved $::sgm_balance_count \
  [sgm_balance_mean $ungated] [sgm_balance_mean $gated]]
