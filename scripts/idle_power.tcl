# Power at SS of the flat design in two windows of the workload, run in sta
# by scripts/idle_power. Environment: that of flat_timing_load.tcl, and
# SGM_LOAD_ACTIVITY, SGM_IDLE_ACTIVITY (pin, transitions a second, share of
# time high), SGM_IDLE_LIMIT_PCT.
set check "IDLE POWER"
source [file join [file dirname [info script]] flat_timing_load.tcl]
set limit $::env(SGM_IDLE_LIMIT_PCT)

# Activity on every pin that the RTL names, directly or through its net;
# the timer carries it through the logic to the other pins.
proc annotate {table} {
  if {![file isfile $table]} {
    fail "no activity table $table"
  }
  foreach kind {pin net port} {
    array unset ::activity_$kind
  }
  set stream [open $table]
  while {[gets $stream line] >= 0} {
    lassign $line kind name rate high
    set ::activity_${kind}($name) [list $rate $high]
  }
  close $stream

  set annotated 0
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical]} {
      continue
    }
    incr pins
    set name [get_full_name $pin]
    set net [$pin net]
    if {[info exists ::activity_pin($name)]} {
      sta::set_power_pin_activity $pin {*}$::activity_pin($name)
      incr annotated
    } elseif {$net ne "NULL" && [info exists ::activity_net([get_full_name $net])]} {
      sta::set_power_pin_activity $pin {*}$::activity_net([get_full_name $net])
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [info exists ::activity_port($name)]} {
      sta::set_power_input_port_activity $port {*}$::activity_port($name)
    }
  }
  foreach kind {pin net port} {
    array unset ::activity_$kind
  }
  if {$pins == 0} {
    fail "the design has no pins"
  }
  return [expr {100.0 * $annotated / $pins}]
}

# {group total_watts} from the power report
proc power_groups {} {
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      if {![string is double -strict $total]} {
        fail "the power report gives no number for $group: $line"
      }
      dict set found $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $found $group]} {
      fail "the power report has no $group row:\n$report"
    }
  }
  puts $report
  return $found
}

foreach window {load idle} {
  set coverage [annotate $::env(SGM_[string toupper $window]_ACTIVITY)]
  puts [format "%s window: RTL activity on %.2f%% of the leaf pins, the timer's propagation on the rest" $window $coverage]
  set groups [power_groups]
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  set power($window) $cells
  puts [format "FIGURE %s_cell_power_mw %.4f" $window [expr {$cells * 1e3}]]
  puts [format "FIGURE %s_clock_power_mw %.4f" $window [expr {[dict get $groups Clock] * 1e3}]]
}

if {$power(load) <= 0} {
  fail "the workload's standard-cell power is not above zero"
}
set share [expr {100.0 * $power(idle) / $power(load)}]
puts [format "FIGURE idle_power_pct %.2f" $share]
if {$ideal_clocks} {
  fail "development run with ideal clocks"
}
if {$share > $limit} {
  fail [format "idle standard-cell power is %.2f%% of the workload's, limit %.0f%%" $share $limit]
}
puts [format "%s PASS: %.2f%% of the workload's, limit %.0f%%" $check $share $limit]
