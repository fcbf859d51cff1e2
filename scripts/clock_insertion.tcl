# Largest derated clock arrival from the top's clock pins to any flop, flat
# at SS in the functional mode. Run in sta with the environment of
# flat_timing_load.tcl; SGM_INSERTION_LIMIT_PS defaults to 595.
set check "CLOCK INSERTION"
foreach {name value} {SGM_MODE func SGM_CORNER slow} {
  if {![info exists ::env($name)] || $::env($name) ne $value} {
    puts "$check FAIL: the limit holds in the functional mode at SS, so $name must be $value"
    exit 1
  }
}
source [file join [file dirname [info script]] flat_timing_load.tcl]
if {$ideal_clocks} {
  fail "clocks are ideal in a development run, so there is no insertion delay to measure"
}
set limit 595.0
if {[info exists ::env(SGM_INSERTION_LIMIT_PS)]} {
  set limit $::env(SGM_INSERTION_LIMIT_PS)
}

# the edge of a register's clock pin that launches its output
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock seconds}: the late arrival of a pin's edge after its source edge
proc late_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Arrival at the clock pins themselves
# Arrivals count from there. The SDC's driving cell still adds the delay of
# driving the first load, as it does in sign-off.
sta::worst_slack_cmd max
set clocks {clk hclk}
foreach clock $clocks {
  set port [get_ports -quiet $clock]
  if {$port eq "" || [get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock on a port of the top"
  }
  set arrivals [late_arrivals [sta::get_port_pin $port] rise]
  if {![dict exists $arrivals $clock]} {
    fail "the timer gives no arrival of $clock at its own pin"
  }
  set at_pin($clock) [dict get $arrivals $clock]
  foreach part {top engines} {
    set worst($clock,$part) -1
    set worst_pin($clock,$part) ""
  }
  set flops($clock) 0
  set over($clock) 0
}

# Flops
set skipped 0
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    incr skipped
    continue
  }
  set name [get_full_name $pin]
  set part [expr {[string match u_engine* $name] ? "engines" : "top"}]
  dict for {clock time} [late_arrivals $pin $edge] {
    if {$clock ni $clocks} {
      continue
    }
    set insertion [expr {($time - $at_pin($clock)) * 1e12}]
    incr flops($clock)
    if {$insertion > $limit} {
      incr over($clock)
    }
    if {$insertion > $worst($clock,$part)} {
      set worst($clock,$part) $insertion
      set worst_pin($clock,$part) $name
    }
    if {$part eq "engines"} {
      set engine [lindex [split $name /] 0]
      if {![info exists deepest($engine)] || $insertion > $deepest($engine)} {
        set deepest($engine) $insertion
      }
    }
  }
}

# Split at each engine's clock pin, for the budgets of the tree in the top
# and in the engine. The pin's arrival is the earliest at the cells that the
# pin's net reaches inside the engine.
if {[array size deepest] != 6} {
  fail "clk reaches flops in [array size deepest] engines, not six"
}
set engine_pin 0.0
set engine_tree 0.0
foreach engine [lsort [array names deepest]] {
  set earliest ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $engine/clk]] {
    if {[$load is_hierarchical]} {
      continue
    }
    set arrivals [late_arrivals $load rise]
    if {[dict exists $arrivals clk]} {
      set time [expr {([dict get $arrivals clk] - $at_pin(clk)) * 1e12}]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
  }
  if {$earliest eq ""} {
    fail "clk reaches no cell on the clock pin of $engine"
  }
  puts [format "%s: clock pin at %.1f ps, deepest flop %.1f ps after it" $engine $earliest [expr {$deepest($engine) - $earliest}]]
  set engine_pin [expr {max($engine_pin, $earliest)}]
  set engine_tree [expr {max($engine_tree, $deepest($engine) - $earliest)}]
}
puts [format "FIGURE clock_insertion_engine_pin_ps %.1f" $engine_pin]
puts [format "FIGURE clock_insertion_engine_tree_ps %.1f" $engine_tree]
if {$skipped} {
  puts "$skipped register clock pins have no clock-to-output arc and were left out"
}

set misses {}
foreach clock $clocks {
  if {$flops($clock) == 0} {
    fail "no flop is reached by $clock"
  }
  foreach part {top engines} {
    if {$worst_pin($clock,$part) ne ""} {
      puts [format "%s, %s: largest arrival %.1f ps at %s" $clock $part $worst($clock,$part) $worst_pin($clock,$part)]
    }
  }
  set largest [expr {max($worst($clock,top), $worst($clock,engines))}]
  puts [format "FIGURE clock_insertion_%s_ps %.1f" $clock $largest]
  puts [format "%s: %d flops, %d over %.0f ps" $clock $flops($clock) $over($clock) $limit]
  if {$largest > $limit} {
    lappend misses [format "%s reaches a flop %.1f ps after its pin, limit %.0f ps" $clock $largest $limit]
  }
}
if {$worst_pin(clk,engines) eq ""} {
  fail "clk reaches no flop inside the engines"
}
if {[llength $misses]} {
  fail [join $misses {; }]
}
puts "$check PASS"
