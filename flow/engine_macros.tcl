# Engine memories and the fences of the path units. fakeram pins are all on
# the macro's left edge, so the path memories stand in R0 on the east edge
# and the luma and colour memories in MY on the west edge, both with their
# pins towards the middle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]

# Memories by role
set roles {
  up_left  fakeram7_64x256 {path_store.*memory\[0\]}
  up       fakeram7_64x256 {path_store.*memory\[1\]}
  up_right fakeram7_64x256 {path_store.*memory\[2\]}
  luma     fakeram7_128x64 {line_buffer|luma}
  colour   fakeram7_128x64 {fill|colour}
}
foreach {role master pattern} $roles {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "engine floorplan: [llength $found] $master instances match the $role memory"
  }
  set memory($role) [lindex $found 0]
}

# Stacks from the interface edge up. Each memory goes on the top of the one
# below as placed, because place_macro snaps to the routing tracks.
# A fakeram's rd_out[0] pin lies 0.048 um above its bottom edge, and M4
# needs 0.072 um between a wire and the wide blockage of a memory below,
# so abutted memories left a spacing marker at that pin (run r7). One M4
# track between them clears it, within the row that the outline keeps spare.
proc stack {side orientation memories} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set y [expr {[$core yMin] / $micron}]
  foreach inst $memories {
    set x [expr {[$core xMin] / $micron}]
    if {$side eq "east"} {
      set x [expr {([$core xMax] - [[$inst getMaster] getWidth]) / $micron}]
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    $inst setPlacementStatus FIRM
    set y [expr {[[$inst getBBox] yMax] / $micron + 0.048}]
  }
}
stack east R0 [list $memory(up_right) $memory(up) $memory(up_left)]
stack west MY [list $memory(colour) $memory(luma)]

# Path unit fences
# Each path unit sits in a fence beside its memory's pins, as tall as the
# memory and as wide as its cells need at the core's utilization, because
# each 256-bit word fans out to all lanes of its path.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set halo $::env(MACRO_ROWS_HALO_X)
foreach role {up_left up up_right} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "*u_path_${role}/*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
  }
  if {![llength $members]} {
    error "engine floorplan: no cells of u_path_$role"
  }

  set box [$memory($role) getBBox]
  set bottom [expr {$core_bottom + ceil(([$box yMin] / $micron - $core_bottom) / $row_height) * $row_height}]
  set top [expr {$core_bottom + floor(([$box yMax] / $micron - $core_bottom) / $row_height) * $row_height}]
  set right [expr {$core_left + floor(([$box xMin] / $micron - $halo - $core_left) / $site_width) * $site_width}]
  set width [expr {ceil($area / $utilization / ($top - $bottom) / $site_width) * $site_width}]
  set left [expr {$right - $width}]

  set region [odb::dbRegion_create $block path_$role]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round($right * $micron)}] [expr {round($top * $micron)}]
  set group [odb::dbGroup_create $region path_$role]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "engine floorplan: u_path_%s, %d cells of %.0f um2, in %.2f x %.2f um at (%.2f, %.2f)" \
    $role [llength $members] $area $width [expr {$top - $bottom}] $left $bottom]
}
