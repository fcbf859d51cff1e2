# Clock gates split by location, and memory clocks off the macro tree
#
# Synthesis gives each enable one clock gate, however many registers it has
# and however far apart they are placed. The engine's census gates of 744
# and 792 flops spread over about 70 by 40 um, and the tree builder needed
# three buffer levels below them (run c1); the top's AXI gate spans the
# strip and the hub. Each gate whose flops are more than
# SGM_GATE_GROUP_FLOPS or span more than SGM_GATE_GROUP_UM in x or y is
# split here: its flops are halved by location, along the longer side, until
# each group is within both, and each group after the first gets a copy of
# the gate on the same clock, enable and test enable, placed at the group's
# middle. A copy computes the same gated clock as the gate, so the function
# is unchanged. A root gate (the engine's, whose sinks are the other gates
# and the flops whose enables stay muxes) is left whole. SGM_SPLIT_GATES = 0
# turns the split off; the engine keeps it off (flow/engine_backend.mk).
#
# Sourced by flow/pre_cts.tcl, after placement and before the tree.

proc sgm_env_number {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Halve a list of {iterm x y} by location until every group fits.
proc sgm_split_sinks {sinks max_flops max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count < 2 || ($count <= $max_flops && $span_x <= $max_span && $span_y <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$count / 2}]
  return [concat \
    [sgm_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_flops $max_span] \
    [sgm_split_sinks [lrange $sorted $half end] $max_flops $max_span]]
}

proc sgm_split_gates {} {
  if {![sgm_env_number SGM_SPLIT_GATES 1]} {
    puts "Clock gates are not split (SGM_SPLIT_GATES = 0)."
    return 0
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set max_flops [sgm_env_number SGM_GATE_GROUP_FLOPS 64]
  set max_span [expr {round([sgm_env_number SGM_GATE_GROUP_UM 30] * $micron)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *root_gate* [$inst getName]]} {
      lappend gates $inst
    }
  }
  set split 0
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set groups [sgm_split_sinks $sinks $max_flops $max_span]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
        dict for {pin net} $inputs {
          if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$output getName]_split$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "Clock gates split by location: $split gates, $copies copies (groups of at most $max_flops flops within [sgm_env_number SGM_GATE_GROUP_UM 30] um)."
  return $copies
}

# Memories off the macro tree
# The tree builder puts memories on a macro tree of their own, which clocked
# the path memories after the registers that write them (2,751 hold cells,
# most at their write data, in run r8). Their clock pins are taken off the
# net here and hung on the nearest leaf of their net's gate tree after the
# tree is built (sgm_attach_memory_clocks in flow/post_cts.tcl).
proc sgm_detach_memory_clocks {} {
  set block [ord::get_db_block]
  set ::sgm_memory_clocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::sgm_memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Memory clock pins taken off their nets for the tree: [llength $::sgm_memory_clocks]."
}

proc sgm_attach_memory_clocks {} {
  if {![info exists ::sgm_memory_clocks]} {
    return
  }
  set block [ord::get_db_block]
  foreach entry $::sgm_memory_clocks {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # The builder grows a net's clock gates and its registers as two trees,
    # with leaves named clkbuf_leaf_N_NET and clkbuf_leaf_N_NET_regs. The
    # gates' leaves come about 150 ps before the flops, so a memory hung
    # there is clocked early: the registers that write it launch after it
    # captures, which covers the memory's hold requirement, and its read
    # paths gain the same time. On r8's placement that gave 884 hold cells
    # and +5.0 ps setup (run c4), against 2,751 with the memories on a macro
    # tree (r8), 2,919 and a hold miss of -18.4 ps on the registers' leaves
    # (c5), and 2,467 on copies of those leaves beside the pins (c6).
    set best NULL
    set best_distance 0
    foreach leaf [$block getInsts] {
      if {![string match "clkbuf_leaf_*_$net_name" [$leaf getName]]} {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      # No leaf of its own net: back on the net itself, as before.
      $iterm connect [$block findNet $net_name]
      puts "Memory $inst_name: no leaf buffer of $net_name, clock pin back on the net."
      continue
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm connect $leaf_net
    puts [format "Memory %s: clock pin on leaf %s (%s), %.1f um away." $inst_name [$best getName] [$leaf_net getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
