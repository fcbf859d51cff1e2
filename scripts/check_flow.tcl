# Fails the flow at global placement on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
# Environment: SGM_LIBS (slow corner), SGM_ODB, SGM_SDC
set failures {}

foreach lib $::env(SGM_LIBS) {
  read_liberty $lib
}
read_db $::env(SGM_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Constraints that match nothing
# Every warning of the timer while the SDC is read names an object it could
# not find or a command it could not apply.
utl::teeStringBegin
read_sdc $::env(SGM_SDC)
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp {\[WARNING STA-\d+\]} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints
# Until the chains are stitched after placement, the scan inputs (SI) of
# the scan flops are open and have no path; every other endpoint counts.
set report [file join [file dirname $::env(SGM_ODB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set stream [open $report]
set text [read $stream]
close $stream
set heading ""
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^(.*)/SI$} $pin -> inst_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
  }
  lappend failures "timing: $pin ($heading)"
}

# Macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance sits on a supply net of its kind, and
# each supply net passes the grid check. Before legalization the cells do
# not yet stand on the rails, so the grid is judged with the fixed
# instances (macros, taps) alone.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "FLOW CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "flow check: [llength $failures] failures"
  exit 1
}
puts "flow check: passed ([llength $macros] macros)"
