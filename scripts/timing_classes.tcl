# Failing setup endpoints of a level at SS, grouped by where their worst
# path starts and ends: a unit's own flops (the first name of the path),
# an engine pin (the macro and its pin name) or a port. One line a group
# with the count and the worst slack, worst first.
# Environment: SGM_SLOW_LIBS, SGM_FAST_LIBS, SGM_ODB, SGM_SDC, SGM_TREE
# (1 once the clock tree is built), PLATFORM_DIR. Placement parasitics and
# the platform's wire figures, as scripts/report_timing.tcl, in the
# functional mode (scan_en and test_mode held at 0).
set ::env(SGM_MODE) func
source [file join [file dirname [info script]] timing_session.tcl]

# The place of a pin: a port, an engine pin (the engines are u_engine0 to
# u_engine5), or a unit's flops, named by the first level of the pin's
# name with indices and the flop's suffix taken off
proc sgm_pin_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[.*$} $name {} name
    return "port $name"
  }
  set parts [split $name /]
  set inst [lindex $parts 0]
  if {[regexp {^u_engine[0-9]+$} $inst]} {
    regsub {\[.*$} [lindex $parts end] {} pin_name
    return "engine $pin_name"
  }
  regsub -all {\\?\[[0-9]+\\?\]} $inst {[*]} inst
  regsub {\$.*$} $inst {} inst
  return $inst
}

set counts [dict create]
set worst [dict create]
set total 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
  set slack [get_property $path slack]
  set key "[sgm_pin_class [get_property $path startpoint]] -> [sgm_pin_class [get_property $path endpoint]]"
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  incr total
}
set rows {}
dict for {key count} $counts {
  lappend rows [list [dict get $worst $key] $count $key]
}
puts "timing classes: $total failing setup endpoints at SS in [llength $rows] classes"
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack count key
  puts [format "class %9.2f ps %6d  %s" $slack $count $key]
}
