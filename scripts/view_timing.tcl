# The top's timing with the engines as their hand-off Liberty, or with both
# netlists flat, at one corner in the functional mode, for comparison.
# Run in sta. Environment: SGM_VIEW (model or flat), SGM_CORNER, SGM_MODE,
# SGM_SDC, SGM_LIBS, SGM_TOP_NETLIST, SGM_TOP_SPEF, and SGM_ENGINE_LIB for
# the model or SGM_ENGINE_NETLIST and SGM_ENGINE_SPEF for the flat view.
set check "VIEW TIMING"
set view $::env(SGM_VIEW)

if {$view eq "flat"} {
  source [file join [file dirname [info script]] flat_timing_load.tcl]
} elseif {$view eq "model"} {
  proc fail {message} {
    puts "$::check FAIL: $message"
    exit 1
  }
  foreach name {SGM_CORNER SGM_MODE SGM_SDC SGM_LIBS SGM_ENGINE_LIB SGM_TOP_NETLIST SGM_TOP_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
  set corner $::env(SGM_CORNER)
  set mode $::env(SGM_MODE)
  foreach lib [concat $::env(SGM_LIBS) $::env(SGM_ENGINE_LIB)] {
    if {![file isfile $lib] || [catch {read_liberty $lib} message]} {
      fail "Liberty $lib cannot be read"
    }
  }
  if {[get_lib_cells -quiet */sgm_engine] eq ""} {
    fail "$::env(SGM_ENGINE_LIB) holds no sgm_engine cell"
  }
  if {[catch {read_verilog $::env(SGM_TOP_NETLIST)} message] || [catch {link_design sgm_top} message]} {
    fail "the top netlist does not link with the engine's model: $message"
  }
  if {[llength [get_cells -quiet u_engine*]] != 6} {
    fail "expected six engine instances"
  }
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  if {[catch {read_spef $::env(SGM_TOP_SPEF)} message]} {
    fail "$::env(SGM_TOP_SPEF): $message"
  }
  if {[catch {read_sdc $::env(SGM_SDC)} message]} {
    fail "$::env(SGM_SDC): $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  read_spef $::env(SGM_TOP_SPEF)
} else {
  puts "$check FAIL: SGM_VIEW must be model or flat, not $view"
  exit 1
}

# Worst slack over paths that match the options, in ps
proc worst {delay args} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    lappend slacks [$end slack]
  }
  if {[llength $slacks] == 0} {
    return "none"
  }
  return [format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]]
}

# Top endpoints are every endpoint outside the engines, clock gate enables
# and ports included. Engine inputs are the checks at the engines' pins in
# the model, and the paths through those pins when flat.
set top_ends {}
foreach pin [sta::endpoints] {
  if {![string match u_engine* [get_full_name $pin]]} {
    lappend top_ends $pin
  }
}
set engine_inputs {}
foreach pin [get_pins -quiet u_engine*/*] {
  if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
    lappend engine_inputs $pin
  }
}
if {[llength $engine_inputs] == 0} {
  fail "no engine input pin found"
}
set engine_option [expr {$view eq "model" ? "-to" : "-through"}]

set suffix "${view}_$corner"
foreach delay {max min} kind {setup hold} {
  set all [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
  set top [worst $delay -to $top_ends]
  set engine [worst $delay $engine_option $engine_inputs]
  puts "FIGURE view_${kind}_ps_$suffix $all"
  puts "FIGURE view_${kind}_top_endpoints_ps_$suffix $top"
  puts "FIGURE view_${kind}_engine_inputs_ps_$suffix $engine"
}
report_checks -path_delay max -to $top_ends -format end -group_path_count 5
report_checks -path_delay min -to $top_ends -format end -group_path_count 5
puts "$check DONE: $view $corner"
