# Root gate beside the clock pin
# The gate closes the whole tree behind it, so it sits at the pin and the
# insertion ahead of it is one short wire.
set block [ord::get_db_block]
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
foreach iterm [[$clock_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match *root_gate* [$inst getName]]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {[$pin_box yMax] + 2 * $row_height}]
    $inst setPlacementStatus PLACED
    puts "Root gate [$inst getName] moved to the clock pin."
  }
}

# Clock wires on M5, which the tree mostly uses; the platform's estimate
# is about three times its resistance.
set_wire_rc -clock -layer M5
