# Engine outline from the synthesized netlist and the path memories
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]

# Synthesized area, memories included, and the height of the path memory
# stack on the east edge
set area 0.0
set stack 0.0
set path_memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $micron}]
  set height [expr {[$master getHeight] / $micron}]
  set area [expr {$area + $width * $height}]
  if {[$master getName] eq "fakeram7_64x256"} {
    set stack [expr {$stack + $height}]
    incr path_memories
  }
}
if {$path_memories != 3} {
  error "engine outline: $path_memories path memories found, three expected"
}

# The stack sets the least core height, in whole rows with one to spare for
# the track snap of the memories. The width then gives the utilization.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set core_height [expr {(ceil($stack / $row_height - 1e-6) + 1) * $row_height}]
set core_width [expr {ceil($area / $utilization / $core_height / $site_width) * $site_width}]

# Top's aspect
# A wide engine makes the top, three engines wide and two high around the
# hub, too flat. The core then grows a row at a time above the stack until
# the top's outline (as flow/top_outline.tcl draws it) is no wider than
# SGM_TOP_ASPECT times its height.
source flow/top_aspect.tcl
set top_settings {}
foreach name {CORE_MARGIN SGM_TOP_CHANNEL SGM_TOP_STRIP SGM_TOP_MARGIN SGM_TOP_HUB} {
  dict set top_settings $name $::env($name)
}
while {[top_aspect $top_settings $core_width $core_height] > $::env(SGM_TOP_ASPECT)} {
  set core_height [expr {$core_height + $row_height}]
  set core_width [expr {ceil($area / $utilization / $core_height / $site_width) * $site_width}]
}
puts [format "engine outline: top at %.3f:1" [top_aspect $top_settings $core_width $core_height]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "engine outline: %.0f um2 synthesized, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
  $area $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}] $die_width $die_height]

# The floorplan step takes exactly one way of sizing the core, so the
# utilization setting gives way to the outline computed here.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
