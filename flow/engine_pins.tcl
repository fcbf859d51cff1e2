# Engine pins: every signal on the south edge, which faces the hub at the
# top, and the clock in the middle of it. The pin placer orders the rest
# along the edge by the placed logic.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]

place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] \
  -pin_size {0.024 0.084} -force_to_die_boundary

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signals -region bottom:*
