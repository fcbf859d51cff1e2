# Setup and hold across the hierarchy, one mode and one corner a session.
# Run in sta with the environment of flat_timing_load.tcl.
set check "FLAT TIMING"
source [file join [file dirname [info script]] flat_timing_load.tcl]
set label "$mode $corner"

# Unconstrained endpoints and registers without a clock
# As in sign-off, a pin that the mode's constants hold, or whose every
# setup check starts at a held pin, is not counted. A pin that one mode
# leaves untimed (a scan flop's D in shift, its SI in func) can be timed in
# another, so the names go to a list for each session, and
# flat_timing_endpoints.tcl fails on those that no session times.
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
proc idle {pin} {
  set stopped {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend stopped [constant [$edge from_pin]]
    }
  }
  $edges finish
  expr {[constant $pin] || [llength $stopped] && 0 ni $stopped}
}
set folder [setting SGM_FLAT_DIR]
file mkdir $folder
set pins {}
foreach pin [concat [sta::endpoints] [all_registers -clock_pins]] {
  dict set pins [get_full_name $pin] $pin
}
foreach port [get_ports *] {
  dict set pins [get_full_name $port] [sta::get_port_pin $port]
}
foreach {kind flags} {unconstrained {0 0 0 0 1 0 0} unclocked {0 0 0 1 0 0 0}} {
  set names {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {![dict exists $pins $name] || ![idle [dict get $pins $name]]} {
        lappend names $name
      }
    }
  }
  set $kind [llength $names]
  set stream [open [file join $folder ${kind}_${mode}_$corner.txt] w]
  puts $stream [join [lsort -unique $names] \n]
  close $stream
}

# Slack
proc ps {seconds} {
  if {![string is double -strict $seconds]} {
    fail "the timer gave no number ($seconds)"
  }
  return [expr {$seconds * 1e12}]
}
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew}

set suffix "${mode}_$corner"
puts [format "FIGURE flat_setup_wns_ps_%s %.1f" $suffix $setup_wns]
puts [format "FIGURE flat_setup_tns_ps_%s %.1f" $suffix $setup_tns]
puts [format "FIGURE flat_hold_wns_ps_%s %.1f" $suffix $hold_wns]
puts [format "FIGURE flat_hold_tns_ps_%s %.1f" $suffix $hold_tns]
puts "unconstrained endpoints in this session: $unconstrained, registers without a clock: $unclocked"

set misses {}
if {$setup_wns < 0} {
  lappend misses [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend misses [format "hold WNS %.1f ps" $hold_wns]
}
if {$ideal_clocks} {
  lappend misses "development run with ideal clocks"
}
if {[llength $misses]} {
  fail "$label: [join $misses {, }]"
}
puts "$check PASS: $label"
