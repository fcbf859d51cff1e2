# Clock trunk of the top
source flow/pre_cts.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x - [$trunk_master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Engine pins by column
# Each column's two engines face each other across the hub, so one buffer
# on the hub's middle line reaches both clock pins with equal stubs.
set columns [dict create]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [box_center [$iterm getBBox]] x y
    dict lappend columns $x [list $iterm $y]
  } else {
    lappend sinks $iterm
  }
}
set column_xs [lsort -integer [dict keys $columns]]
set hub_y 0
foreach pair [dict get $columns [lindex $column_xs 0]] {
  set hub_y [expr {$hub_y + [lindex $pair 1] / 2}]
}

# Trunk along the hub's middle line
# The root buffer sits at the west clock pin. Stations stand at each
# column and at most 160 um apart, which is about the best spacing for a
# BUFx24 on M5 at SS. The last station drives the east engines itself, and
# each other column gets a tap buffer beside its station, on the station's
# input.
set core_left [[$block getCoreArea] xMin]
set trunk [trunk_buffer clock_trunk_root [expr {$core_left + 2 * $micron}] $pin_y $clock_net]
foreach iterm $sinks {
  $iterm disconnect
}
set segment [expr {160 * $micron}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set station_x [expr {$core_left + 2 * $micron}]
set stations 0
set taps {}
foreach column_x $column_xs {
  set repeaters [expr {int(ceil(double($column_x - $station_x) / $segment)) - 1}]
  set step [expr {double($column_x - $station_x) / ($repeaters + 1)}]
  for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    set trunk [trunk_buffer clock_trunk_[incr stations] [expr {$station_x + $repeater * $step}] $hub_y $trunk]
  }
  set station_x $column_x
  if {$column_x == [lindex $column_xs end]} {
    set column_net [trunk_buffer clock_trunk_[incr stations] $column_x $hub_y $trunk]
  } else {
    set column_net [trunk_buffer clock_engine_tap_[llength $taps] $column_x [expr {$hub_y - 2 * $row}] $trunk]
    lappend taps $column_net
    if {$column_x == [lindex $column_xs 1]} {
      set register_input $trunk
    }
    set trunk [trunk_buffer clock_trunk_[incr stations] $column_x $hub_y $trunk]
  }
  foreach pair [dict get $columns $column_x] {
    [lindex $pair 0] disconnect
    [lindex $pair 0] connect $column_net
  }
}

# Root of the top's own registers
# The engines clock their flops 270 to 480 ps (SS) behind their pins, so
# the top's registers are clocked late on purpose. Their root hangs on the
# trunk at the middle column and sits at the registers' centre, and the wire
# back west gives the delay that the tree builder otherwise made from
# chains of delay buffers. The tree builder grows the registers' tree and
# the gated branches from there.
lassign {0 0} sum_x sum_y
foreach iterm $sinks {
  lassign [box_center [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set register_x [expr {$sum_x / [llength $sinks]}]
set register_y [expr {$sum_y / [llength $sinks]}]
set register_net [trunk_buffer clock_register_root $register_x $register_y $register_input]
foreach iterm $sinks {
  $iterm connect $register_net
}
puts [format "clock trunk: %d stations, %d engine columns, %d register sinks from (%.1f, %.1f)" \
  $stations [llength $column_xs] [llength $sinks] [expr {$register_x / double($micron)}] [expr {$register_y / double($micron)}]]

# Nets left to the tree builder
# With -clk_nets the builder leaves the trunk alone and grows a tree only
# on the listed nets, so the registers' net, every gated net and the hclk
# tree are named.
set tree_nets [list [$register_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
# The builder splits the names at spaces and looks each up as it stands, so
# they go joined, not as a Tcl list: a list braces a name with escaped
# brackets (g_boundary\[0\].u_result_slice/...), and the braces then stop
# the lookup (CTS-0056).
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "clock trunk: [llength $tree_nets] nets left to the tree builder"
