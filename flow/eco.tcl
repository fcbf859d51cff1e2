# ECO on a routed database of either level: slew, setup and hold, each when
# its margin is given, and the router's markers
set platform $::env(PLATFORM_DIR)
set results $::env(SGM_ECO_RESULTS)
set reports $::env(SGM_ECO_REPORTS)
file mkdir $results $reports

# Corners and database
define_corners slow fast
foreach lib $::env(SGM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SGM_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SGM_ROUTED_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SGM_SDC_PATH)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(SGM_DONT_USE)
set_dont_use $::env(SGM_LVT_LOGIC)

# Extracted parasitics
# They come from a session of their own (flow/extract.tcl), because
# extraction drops the router's patches from the database it reads. The kit
# has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner slow $::env(SGM_ECO_SPEF)
read_spef -corner fast $::env(SGM_ECO_SPEF)

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
puts "slew violations before: [sta::max_slew_violation_count]"

# State before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
    lappend filler_masters [$master getName]
  }
}

remove_fillers
set_routing_layers -signal $::env(SGM_ECO_SIGNAL_LAYERS)
# At the top the global router must see the engines open on M7, as in the
# flow's global route (flow/grt_open_blocks.tcl)
if {[info exists ::env(SGM_GRT_OPEN_MASTERS)]} {
  source [file join [file dirname [info script]] grt_open_blocks.tcl]
}
global_route -start_incremental -allow_congestion

# Slew
# The resizer judges slew on its own wire estimate, not on the extracted
# parasitics read above: with none it found 6 of the 137 pins that the
# extraction puts over the Liberty limit of 320 ps at SS (run r9e), and on
# the global route's parasitics the timer counts 51. So the repair runs on
# those, with a margin that covers the rest: at 35% it buffered 119 nets
# and left no pin over the limit on either view. The timer then goes back
# to the extracted parasitics for the nets left as routed. Each of the
# three repairs runs only when its margin is given, so that a second round
# on a database that the stage has already repaired can take hold alone.
if {[info exists ::env(SGM_ECO_SLEW_MARGIN)]} {
  estimate_parasitics -global_routing
  puts "slew violations on global route parasitics: [sta::max_slew_violation_count]"
  repair_design -slew_margin $::env(SGM_ECO_SLEW_MARGIN) -verbose
  read_spef -corner slow $::env(SGM_ECO_SPEF)
  read_spef -corner fast $::env(SGM_ECO_SPEF)
}

# Setup
# LVT logic is allowed on failing paths only, as after the clock tree.
# Buffer removal is left out: after the slew repair's buffers, its first
# move in run r12's engine merged a net that the incremental global route
# did not hold and stopped the session with GRT-0013.
if {[info exists ::env(SGM_ECO_SETUP_MARGIN)]} {
  unset_dont_use $::env(SGM_LVT_LOGIC)
  repair_timing -setup -setup_margin $::env(SGM_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  set_dont_use $::env(SGM_LVT_LOGIC)
}

# Hold
# Hold repair takes the delay cells alone, as after the tree. Where the
# resizer leaves an endpoint (RSZ-0064), a delay cell goes straight before
# its pin, one at a time while the endpoint misses and keeps at least
# SGM_ECO_HOLD_SETUP_KEEP of setup slack (a delay cell's delay at SS), up to
# SGM_ECO_HOLD_CELLS_AN_ENDPOINT cells.
if {[info exists ::env(SGM_ECO_HOLD_MARGIN)]} {
  unset_dont_use $::env(SGM_HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(SGM_ECO_HOLD_MARGIN) -verbose
  set delay_cell [lindex $::env(SGM_HOLD_CELLS) end]
  set inserted 0
  for {set round 0} {$round < $::env(SGM_ECO_HOLD_CELLS_AN_ENDPOINT)} {incr round} {
    # The paths are read out before any setup slack is asked for, since a
    # setup search frees them (a crash in run r10's probe).
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(SGM_ECO_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [get_property $path slack] < $::env(SGM_ECO_HOLD_MARGIN)} {
        lappend ends [get_full_name $pin]
      }
    }
    set left {}
    foreach name $ends {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup ne "INFINITY" && $setup < $::env(SGM_ECO_HOLD_SETUP_KEEP)} {
        puts "ECO: hold left at [get_full_name $pin]: setup slack $setup"
        continue
      }
      lappend left $pin
    }
    if {![llength $left]} {
      break
    }
    foreach pin $left {
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_full_name $pin] \
        -buffer_name eco_hold_${round}_$inserted -net_name eco_hold_net_${round}_$inserted
      incr inserted
    }
    puts "ECO: round $round, [llength $left] delay cells before hold endpoints"
  }
  puts "ECO: $inserted delay cells before hold endpoints"
  set_dont_use $::env(SGM_HOLD_CELLS)
}

# Legalize new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO: [llength $changed] cells added or resized"

# Nets to route again
# Every net on a new, resized or moved cell loses its wire, and so do the
# nets of the router's markers, bit 0 of each memory's read data. (A rule
# that also took the nets of cells beside each edit, tried in r9e's fourth
# run, did not reach the DRT-1231 stop below and tripled the nets to route;
# it is gone.)
proc sgm_eco_add_nets {nets_var inst} {
  upvar 1 $nets_var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
proc sgm_eco_destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  sgm_eco_add_nets nets $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm {rd_out[0]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
}
sgm_eco_destroy_wires $nets
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# The edited database before its detailed route, to start the route again,
# and its netlist, for the count of SLVT cells
write_db $results/5_4_eco_edits.odb
write_verilog $results/5_4_eco_edits.v

# With SGM_ECO_REROUTE_ALL set to 1, every signal and clock net loses its
# wire and keeps its global route's guide, so that the detailed route starts
# as on a placed block. The router takes the guides of every net in either
# case (696,790 guides and track assignment of the whole engine in r9e), so
# this costs about a base route. In r9e the untouched wires stopped the
# route three times with DRT-1231 in its second pass, at pins whose cells
# the pin access had given access points.
if {[info exists ::env(SGM_ECO_REROUTE_ALL)] && $::env(SGM_ECO_REROUTE_ALL)} {
  set all_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set all_nets [$net getName] $net
    }
  }
  sgm_eco_destroy_wires $all_nets
  puts "ECO: every net loses its wire, [dict size $all_nets] nets"
}

# Detailed route
# r9e's route stopped three times with DRT-1231 at the same scan input,
# u_aggregation/u_path_left/g_horizontal.history[0][111] in the engine, whose
# cell and nets the edits had not touched and which had no edited cell
# within 3 um. Each such stop names the pin in the session's log
# (SGM_ECO_LOG). The stage then takes the wires off every net of that pin's
# cell and starts the route again, up to SGM_ECO_ROUTE_RETRIES times. This
# retry has not yet been through a route.
proc sgm_eco_route {} {
  detailed_route -output_drc $::env(SGM_ECO_REPORTS)/eco_route_drc.rpt \
    -droute_end_iter $::env(SGM_ECO_ROUTE_ITERATIONS) -verbose 1
}
proc sgm_eco_pins_without_access {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
set retried {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {sgm_eco_route} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= $::env(SGM_ECO_ROUTE_RETRIES)} {
    error $message
  }
  set pins {}
  foreach pin [sgm_eco_pins_without_access $::env(SGM_ECO_LOG)] {
    if {$pin ni $retried} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "ECO: DRT-1231 without a new pin in $::env(SGM_ECO_LOG)"
  }
  foreach pin $pins {
    lappend retried $pin
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no cell for the pin $pin"
    }
    set cell_nets {}
    sgm_eco_add_nets cell_nets $inst
    sgm_eco_destroy_wires $cell_nets
    puts "ECO: route try [expr {$attempt + 2}], the nets of [$inst getName] lose their wires (DRT-1231 at $pin)"
  }
}

# Fill and supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

# Results for the final report
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# Timing on the patched wires
# Extraction comes after the database is written, for the reason above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_patched.spef
read_spef -corner slow $results/eco_patched.spef
read_spef -corner fast $results/eco_patched.spef
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt
puts "slew violations after: [sta::max_slew_violation_count]"
