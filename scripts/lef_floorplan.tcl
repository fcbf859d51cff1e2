# A level's hand-off LEF read by the floorplanner: one instance placed in a
# small floorplan, its pins by side and layer, its supplies and blockages,
# and its pins against the hand-off netlist's ports.
# Run in openroad. Environment: SGM_LEF, SGM_NETLIST, PLATFORM_DIR.
proc fail {message} {
  puts "lef_floorplan FAIL: $message"
  exit 1
}
foreach name {SGM_LEF SGM_NETLIST PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or missing"
  }
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/fakeram7_*.lef] {
  read_lef $lef
}
if {[catch {read_lef $::env(SGM_LEF)} message]} {
  fail "$::env(SGM_LEF): $message"
}
set level [file rootname [file tail $::env(SGM_LEF)]]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$::env(SGM_LEF) holds no macro $level"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]

# Ports of the hand-off netlist's module
set stream [open $::env(SGM_NETLIST)]
set text [read $stream]
close $stream
if {![regexp "module $level\\s*\\((\[^;\]*)\\);" $text -> port_list]} {
  fail "$::env(SGM_NETLIST) has no module $level"
}
set ports 0
set body [string range $text [string first "module $level" $text] end]
set body [string range $body 0 [string first endmodule $body]]
foreach {match direction range names} [regexp -all -inline {(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);} $body] {
  set bits 1
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    set bits [expr {abs($high - $low) + 1}]
  }
  incr ports [expr {$bits * [llength [split $names ,]]}]
}

# Small floorplan around one instance
set stream [open [file join [pwd] [file rootname $::env(SGM_LEF)]_slot.v] w]
puts $stream "module ${level}_slot;\n  $level u_block ();\nendmodule"
close $stream
read_verilog [file rootname $::env(SGM_LEF)]_slot.v
file delete [file rootname $::env(SGM_LEF)]_slot.v
link_design ${level}_slot
set margin 20
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]] \
  -site asap7sc7p5t
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrigin [expr {round($margin * $micron)}] [expr {round($margin * $micron)}]
$inst setPlacementStatus FIRM
set bbox [$inst getBBox]
if {abs([$bbox getDX] / $micron - $width) > 0.001 || abs([$bbox getDY] / $micron - $height) > 0.001} {
  fail "placed instance is not the macro's size"
}

# Pins by side and layer
set signal 0
set supplies {}
set sides [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    lappend supplies "[$mterm getName] ($type, [join [dict keys $layers] { }])"
    continue
  }
  incr signal
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side west
  set nearest $x
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict incr sides "$side $layer"
}
set blocked {}
foreach obstruction [$master getObstructions] {
  dict set blocked [[$obstruction getTechLayer] getName] 1
}

puts [format "lef_floorplan: %s is %.3f x %.3f um, placed at (%d, %d) in a %.1f x %.1f um floorplan" \
  $level $width $height $margin $margin [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
dict for {key count} $sides {
  puts "lef_floorplan: [lindex $key 0] side, [lindex $key 1]: $count pins"
}
puts "lef_floorplan: supplies [join $supplies {, }]"
puts "lef_floorplan: blockages on [join [lsort [dict keys $blocked]] { }]"
puts "FIGURE lef_signal_pins_$level $signal"
puts "FIGURE lef_netlist_ports_$level $ports"
if {$signal != $ports} {
  fail "$signal signal pins in the LEF against $ports ports in the netlist"
}
if {[llength $supplies] == 0} {
  fail "no supply pin"
}
puts "lef_floorplan PASS: $level"
