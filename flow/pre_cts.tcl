# Root gate beside the clock pin
# The tree builder moves every clock gate to the middle of its sinks, so the
# root gate ends near the centre of the die, two buffers after the pin.
# Holding it at the pin (FIRM) only moved that trunk below the gate and made
# the port gates wait behind 12 delay buffers (run c1a), so it stays free.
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

# Clock gates split by location and memory clocks off the macro tree
# (flow/split_gates.tcl); the copies are legalized with the rest.
source flow/split_gates.tcl
if {[sgm_split_gates] > 0} {
  detailed_placement
}
sgm_detach_memory_clocks

# Clock wires on M5, which the tree mostly uses; the platform's estimate
# is about three times its resistance.
set_wire_rc -clock -layer M5

# Test enable of the gates at the pin
# The root gate and the port gates beside it are clocked a whole tree ahead
# of the registers, so through the registers' scan_en tree their SE missed
# its one-cycle check by about 50 ps. They get a buffer of their own beside
# the scan_en pin, which keeps the port's own net short. The top has no root
# gate and keeps one tree.
set pin_gates {}
set has_root_gate 0
foreach iterm [[$clock_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pin_gates $inst
    if {[string match *root_gate* [$inst getName]]} {
      set has_root_gate 1
    }
  }
}
set scan_port [$block findBTerm scan_en]
if {$has_root_gate && $scan_port ne "NULL"} {
  set gate_enable [odb::dbNet_create $block scan_en_pin_gates]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_pin_gates_buffer]
  [$buffer findITerm A] connect [$scan_port getNet]
  [$buffer findITerm Y] connect $gate_enable
  foreach inst $pin_gates {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $gate_enable
  }
  set scan_box [$scan_port getBBox]
  $buffer setLocation [$scan_box xMin] [expr {[$scan_box yMax] + 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  global_connect
  puts "scan_en reaches [llength $pin_gates] gates at the clock pin through [$buffer getName]."
}
