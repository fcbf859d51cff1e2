# Engines in two rows of three, both rows facing the hub with their
# interface (south) edge: the upper row stands in R0, the lower row in MX.
# The lower row sits on the AXI strip; the hub lies between the rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set channel 10
set hub 48
set strip 9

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
set engine_width [expr {[$master getWidth] / double($micron)}]
set engine_height [expr {[$master getHeight] / double($micron)}]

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
