# Top pins: AXI on the south edge under the AXI strip; AHB-Lite, clocks,
# resets, interrupt and test ports on the west edge, level with the hub.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set engine_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgm_engine"} {
    set engine_height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  }
}
set hub_bottom [expr {[[$block getCoreArea] yMin] / double($micron) + 9 + $engine_height}]
set hub_top [expr {$hub_bottom + 48}]

set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match m_axi_* [$bterm getName]]} {
    lappend south [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west -region left:$hub_bottom-$hub_top
