# Scan chains, stitched by location on the placed design
#
# SGM_SCAN_CHAINS lists, for each clock port, the number of chains and the
# index of its first scan_in/scan_out port (engine: "clk 4 0"). Flops are
# taken in groups that share a clock net ahead of the tree, because two
# flops of one gated net get nearly the same clock arrival, while a hop
# between gated branches can see 100 ps of skew that hold repair would pay
# for with a buffer. Groups follow each other along a serpentine over their
# centres, and a group is walked in columns, up and down. The walk is then
# cut into chains of equal length.
set block [ord::get_db_block]

# Clock root of a flop, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Serpentine over points {x y item}: columns of equal count, alternately
# up and down
proc serpentine {points columns} {
  set points [lsort -real -index 0 $points]
  set total [llength $points]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $points [expr {$column * $total / $columns}] \
      [expr {($column + 1) * $total / $columns - 1}]]
    set members [lsort -real -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    foreach point $members {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Scan flops by clock root and by clock net
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [clock_root $clock_pin]
  if {$root eq ""} {
    error "Scan: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root [list [[$clock_pin getNet] getName] $inst]
}

# Port nets
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Chains
set stitched 0
set chain_count 0
foreach {clock count first_port} $::env(SGM_SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "Scan: no scan flop is clocked from $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock
  set total [llength $flops]

  # Groups by clock net, each walked on its own
  set groups [dict create]
  foreach entry [lsort -index 0 $flops] {
    lassign $entry net inst
    dict lappend groups $net [list [inst_x $inst] [inst_y $inst] $inst]
  }
  set centres {}
  dict for {net points} $groups {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set size [llength $points]
    set columns [expr {max(1, int(sqrt($size / 64.0)))}]
    lappend centres [list [expr {$x / $size}] [expr {$y / $size}] [serpentine $points $columns]]
  }
  set walk {}
  foreach members [serpentine $centres [expr {2 * $count}]] {
    lappend walk {*}$members
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lrange $walk [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # A synchronizer's first stage must not end a chain: the crossing
    # check would see a second load on it.
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![string match "*sync*/stage1*" [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Connections
    set port [expr {$first_port + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out was tied low by synthesis
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $out_bterm connect $previous

    puts "Scan: chain $port on $clock, [llength $order] flops, last [[lindex $order end] getName]"
    incr stitched [llength $order]
    incr chain_count
  }
}

if {[dict size $flops_by_clock] > 0} {
  error "Scan: flops of clocks [dict keys $flops_by_clock] are in no chain"
}
puts "Scan: $stitched flops in $chain_count chains."
