# Engines in two rows of three, both rows facing the hub with their
# interface (south) edge: the upper row stands in R0, the lower row in MX.
# The lower row sits on the AXI strip; the hub lies between the rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set channel $::env(SGM_CHANNEL)
set hub $::env(SGM_HUB)
set strip $::env(SGM_STRIP)

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgm_engine"} {
    lappend engines [list [$inst getName] $inst]
  }
}
if {[llength $engines] != 6} {
  error "top floorplan: [llength $engines] engines found, six expected"
}
set engines [lsort -index 0 -dictionary $engines]
set master [[lindex $engines 0 1] getMaster]
set engine_width [expr {[$master getWidth] / $micron}]
set engine_height [expr {[$master getHeight] / $micron}]

set lower_y [expr {$core_bottom + $strip}]
set upper_y [expr {$lower_y + $engine_height + $hub}]
foreach {row y orientation} [list 0 $upper_y R0 1 $lower_y MX] {
  for {set column 0} {$column < 3} {incr column} {
    set inst [lindex $engines [expr {3 * $row + $column}] 1]
    set x [expr {$core_left + $column * ($engine_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Register fence
# The AHB registers and the hclk reset synchronizer are fenced into the
# hub's west end beside the AHB pins, at the partitions' 53%. Left free,
# the placer pulled them into the middle of the hub towards the scheduler.
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match u_ahb_regs/* [$inst getName]] || [string match u_ahb_reset_sync/* [$inst getName]]} {
    lappend members $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $micron / $micron}]
  }
}
if {![llength $members]} {
  error "top floorplan: no cells of u_ahb_regs"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set halo $::env(MACRO_ROWS_HALO_Y)
set bottom [expr {$core_bottom + ceil(($lower_y + $engine_height + $halo - $core_bottom) / $row_height) * $row_height}]
set top [expr {$core_bottom + floor(($upper_y - $halo - $core_bottom) / $row_height) * $row_height}]
set width [expr {ceil($area / 0.53 / ($top - $bottom) / $site_width) * $site_width}]

set region [odb::dbRegion_create $block registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $micron)}] [expr {round($bottom * $micron)}] \
  [expr {round(($core_left + $width) * $micron)}] [expr {round($top * $micron)}]
set group [odb::dbGroup_create $region registers]
foreach inst $members {
  $group addInst $inst
}
puts [format "top floorplan: %d register cells of %.0f um2 in %.2f x %.2f um at the hub's west end" \
  [llength $members] $area $width [expr {$top - $bottom}]]
