# Clock tree of one level after CTS: stages from the clock pin to each flop,
# insertion at SS and FF, skew, and the buffers that the tree and repair
# added. Run in openroad. Environment: SGM_ODB, SGM_SDC, SGM_SLOW_LIBS,
# SGM_FAST_LIBS, PLATFORM_DIR, and optionally SGM_SPEF_SLOW and
# SGM_SPEF_FAST (routed) and SGM_CLOCK (default clk).
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(SGM_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SGM_ODB)
set ::clock_tree_built 1
read_sdc $::env(SGM_SDC)
if {[info exists ::env(SGM_SPEF_SLOW)]} {
  read_spef -corner slow $::env(SGM_SPEF_SLOW)
  read_spef -corner fast $::env(SGM_SPEF_FAST)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set clock_name [expr {[info exists ::env(SGM_CLOCK)] ? $::env(SGM_CLOCK) : "clk"}]
set block [ord::get_db_block]

# Stages from the clock pin
# Each buffer, inverter and clock gate between the pin and a flop's clock
# pin is a stage; gates are also counted apart.
set clock_net [[$block findBTerm $clock_name] getNet]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc depth {net} {
  global clock_net depth_of
  if {$net eq $clock_net} {
    return {0 0}
  }
  set key [$net getName]
  if {[info exists depth_of($key)]} {
    return $depth_of($key)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set depth_of($key) {-1 0}
    return $depth_of($key)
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
    set depth_of($key) {-1 0}
    return $depth_of($key)
  }
  lassign [depth $input] stages gates
  if {$stages >= 0} {
    incr stages
    set ::tree_cells([$inst getName]) [[$inst getMaster] getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  set depth_of($key) [list $stages $gates]
  return $depth_of($key)
}

set flops 0
set unreached 0
set deepest 0
array set by_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC)} $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr flops
  lassign [depth $net] stages gates
  if {$stages < 0} {
    incr unreached
    continue
  }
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

# Insertion and skew at each corner
# Latencies are derated as the SDC says, and count from the clock pin.
foreach corner {slow fast} {
  puts "\n$corner corner"
  report_clock_latency -clocks $clock_name -scenes $corner -include_internal_latency
  report_clock_skew -scenes $corner -setup
  report_clock_skew -scenes $corner -hold
}

# Cells of the tree and hold buffers
# Tree cells are grouped by the name that the tree builder or synthesis
# gave them (clkbuf, delaybuf, clkload and so on).
array set by_kind {}
foreach {name master} [array get tree_cells] {
  regexp {^[A-Za-z]*} $name kind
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
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
  }
}
puts "FIGURE clock_tree_cells [array size tree_cells]"
puts "FIGURE hold_buffers $hold_buffers"
