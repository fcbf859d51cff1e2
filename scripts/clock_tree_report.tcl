# Clock tree of one level after CTS, at one corner: stages from the clock
# pin to each flop, insertion, skew, slew at the register clock pins, the
# slowest branches cell by cell, and the buffers that the tree and repair
# added. Run in openroad, once a corner. Environment: SGM_ODB, SGM_SDC,
# SGM_CORNER (slow, typical or fast), SGM_LIBS, PLATFORM_DIR, and optionally
# SGM_SPEF (routed), SGM_CLOCK (default clk) and SGM_SLOWEST (branches to
# list, default 5).
set corner $::env(SGM_CORNER)
define_corners $corner
foreach lib $::env(SGM_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(SGM_ODB)
set ::clock_tree_built 1
read_sdc $::env(SGM_SDC)
if {[info exists ::env(SGM_SPEF)]} {
  read_spef $::env(SGM_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set clock_name [expr {[info exists ::env(SGM_CLOCK)] ? $::env(SGM_CLOCK) : "clk"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "corner $corner"

# Path from the clock pin
# Each buffer, inverter and clock gate between the pin and a flop's clock
# pin is a stage. The path of a net is the list of tree cells that drive it,
# from the pin down.
set clock_net [[$block findBTerm $clock_name] getNet]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc tree_path {net} {
  global clock_net path_of
  if {$net eq $clock_net} {
    return {}
  }
  set key [$net getName]
  if {[info exists path_of($key)]} {
    return $path_of($key)
  }
  set path_of($key) unreached
  set driver [driver_of $net]
  if {$driver eq ""} {
    return unreached
  }
  set inst [$driver getInst]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getName] in {A CLK}} {
      set input [$iterm getNet]
    }
  }
  if {$input eq ""} {
    return unreached
  }
  set above [tree_path $input]
  if {$above ne "unreached"} {
    set path_of($key) [concat $above [list $inst]]
  }
  return $path_of($key)
}
proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc is_delay {inst} {
  string match *delaybuf* [$inst getName]
}

set flops {}
set unreached 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC)} $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set path [tree_path $net]
  if {$path eq "unreached"} {
    incr unreached
    continue
  }
  lappend flops [list $inst $path]
}

# Stages, by the number of gates on the way
array set by_stages {}
set deepest 0
foreach entry $flops {
  lassign $entry inst path
  set gates 0
  foreach cell $path {
    if {[is_gate $cell]} {
      incr gates
    }
  }
  set stages [llength $path]
  incr by_stages($stages,$gates)
  if {$stages > $deepest} {
    set deepest $stages
    set deepest_flop [$inst getName]
  }
}
puts "flops by stages from the $clock_name pin (stages, of them clock gates: flops)"
foreach key [lsort -dictionary [array names by_stages]] {
  lassign [split $key ,] stages gates
  puts [format "  %2d stages, %d gates: %d" $stages $gates $by_stages($key)]
}
if {$unreached} {
  puts "  $unreached flops not reached from the $clock_name pin"
}
puts "FIGURE clock_stages_max $deepest"
if {$deepest} {
  puts "deepest flop: $deepest_flop"
}

# Insertion and skew
# Latencies are derated as the SDC says, and count from the clock pin.
report_clock_latency -clocks $clock_name -include_internal_latency
report_clock_skew -setup
report_clock_skew -hold

# Arrival and slew at the register clock pins
# The branches are the wake flops (no gate), the flops behind one gate and
# those behind two; a branch counts without delay buffers when none lies on
# its path, which shows the delay that balancing matched.
proc branch_of {path} {
  set gates {}
  foreach cell $path {
    if {[is_gate $cell]} {
      lappend gates [$cell getName]
    }
  }
  switch [llength $gates] {
    0 { return "no gate" }
    1 { return "gate [lindex $gates 0]" }
    default { return "two gates" }
  }
}
set slowest {}
set slew_worst 0
set slew_flop ""
set slew_over 0
array set branch_min {}
array set branch_max {}
array set branch_count {}
set natural_max 0
set natural_flop ""
set natural {}
foreach entry $flops {
  lassign $entry inst path
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set slew [get_property $pin slew_max]
  lappend slowest [list $arrival $inst $path]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_flop [$inst getName]
  }
  if {$slew > 60} {
    incr slew_over
  }
  set branch [branch_of $path]
  if {![info exists branch_count($branch)]} {
    set branch_count($branch) 0
    set branch_min($branch) $arrival
    set branch_max($branch) $arrival
  }
  incr branch_count($branch)
  set branch_min($branch) [expr {min($branch_min($branch), $arrival)}]
  set branch_max($branch) [expr {max($branch_max($branch), $arrival)}]
  set delays 0
  foreach cell $path {
    if {[is_delay $cell]} {
      incr delays
    }
  }
  if {$delays == 0} {
    lappend natural [list $arrival $inst $path]
    if {$arrival > $natural_max} {
      set natural_max $arrival
      set natural_flop [$inst getName]
    }
  }
}
puts "\nrise arrival at the register clock pins, by branch (flops: min to max, ps)"
foreach branch [lsort [array names branch_count]] {
  puts [format "  %-40s %6d: %6.1f to %6.1f" $branch $branch_count($branch) $branch_min($branch) $branch_max($branch)]
}
puts [format "slowest branch without delay buffers: %.1f ps at %s" $natural_max $natural_flop]
puts [format "FIGURE clock_slew_max_ps %.1f" $slew_worst]
puts "worst clock slew at $slew_flop, $slew_over register clock pins over 60 ps"

# Slowest branches, cell by cell
# Each line gives the cell, its master, the rise arrival at its output, its
# fanout and the half perimeter of the net that it drives.
proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
}
proc list_branches {title entries count} {
  puts "\n$title"
  set listed {}
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    lassign $entry arrival inst path
    if {[llength $listed] >= $count} {
      break
    }
    set key [lindex $path end]
    if {$key in $listed} {
      continue
    }
    lappend listed $key
    puts [format "%.1f ps at %s" $arrival [$inst getName]]
    foreach cell $path {
      set output ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set net [$output getNet]
      set pin [sta::find_pin "[$cell getName]/[[$output getMTerm] getName]"]
      set location [$cell getLocation]
      puts [format "  %-44s %-22s %6.1f  fanout %3d  span %6.1f um  at (%.1f, %.1f)" \
        [$cell getName] [[$cell getMaster] getName] [get_property $pin arrival_max_rise] \
        [expr {[llength [$net getITerms]] - 1}] [net_span $net] \
        [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]]
    }
  }
}
set count [expr {[info exists ::env(SGM_SLOWEST)] ? $::env(SGM_SLOWEST) : 3}]
list_branches "slowest branches" $slowest $count
list_branches "slowest branches without delay buffers" $natural $count

# Macro clock pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts [format "macro clock pin %s: %.1f ps" [$inst getName]/[[$iterm getMTerm] getName] [get_property $pin arrival_max_rise]]
      }
    }
  }
}

# Cells of the tree and hold buffers
# Tree cells are grouped by the name that the tree builder or synthesis
# gave them (clkbuf, delaybuf, clkload and so on).
array set tree_cells {}
foreach entry $flops {
  foreach cell [lindex $entry 1] {
    set tree_cells([$cell getName]) [[$cell getMaster] getName]
  }
}
array set by_kind {}
foreach {name master} [array get tree_cells] {
  set kind other
  regexp {clkbuf|delaybuf|clkload|clkinv|split} $name kind
  if {[string match ICG* $master]} {
    set kind "clock gate"
  }
  incr by_kind($kind)
}
puts "\ncells of the $clock_name tree"
foreach kind [lsort [array names by_kind]] {
  puts [format "  %-12s %d" $kind $by_kind($kind)]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  # The resizer names its hold cells holdN; registers such as hold_cost[3]
  # are not counted.
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
  }
}
puts "FIGURE clock_tree_cells [array size tree_cells]"
puts "FIGURE delay_buffers [expr {[info exists by_kind(delaybuf)] ? $by_kind(delaybuf) : 0}]"
puts "FIGURE hold_buffers $hold_buffers"
