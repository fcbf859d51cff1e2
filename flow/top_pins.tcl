# Top pins: AXI on the south edge under the AXI strip; AHB-Lite, clocks,
# resets, interrupt and test ports on the west edge, level with the hub
# between the lower engines' top and the upper engines' bottom.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set hub_bottom 0
set hub_top [expr {[[$block getDieArea] yMax] / $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgm_engine"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set hub_bottom [expr {max($hub_bottom, [$box yMax] / $micron)}]
  } else {
    set hub_top [expr {min($hub_top, [$box yMin] / $micron)}]
  }
}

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
