# Engine memories, flush with the east and west core edges, pin edges facing
# the middle. fakeram pins are all on the macro's left edge, so the east
# column stands in R0 and the west column in MY. Both columns hang from the
# north edge, which leaves the south of the core to the interface logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
# place_macro snaps to the routing tracks and may round up, so the columns
# start one track pitch below the core's north edge.
set core_top [expr {[$core yMax] / double($micron) - 0.048}]

# Memories by role
# The path store keeps its memories in path order (up-left, up, up-right);
# the line buffer and the fill each own one 128x64.
set roles {
  up_left  fakeram7_64x256 {path_store.*memory\[0\]}
  up       fakeram7_64x256 {path_store.*memory\[1\]}
  up_right fakeram7_64x256 {path_store.*memory\[2\]}
  luma     fakeram7_128x64 {line_buffer}
  colour   fakeram7_128x64 {u_fill}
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

# Gap between stacked memories, kept free of cells by the row cut around
# each macro
set gap 2.16

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# East column: up on top, up-left below it
lassign [macro_size $memory(up)] width height
set y [expr {$core_top - $height}]
place_macro -macro_name [$memory(up) getName] -orientation R0 \
  -location [list [expr {$core_right - $width}] $y]
lassign [macro_size $memory(up_left)] width height
set y [expr {$y - $gap - $height}]
place_macro -macro_name [$memory(up_left) getName] -orientation R0 \
  -location [list [expr {$core_right - $width}] $y]

# West column: up-right on top, then luma and colour toward the interface
set y $core_top
foreach role {up_right luma colour} {
  lassign [macro_size $memory($role)] width height
  set y [expr {$y - $height}]
  place_macro -macro_name [$memory($role) getName] -orientation MY \
    -location [list $core_left $y]
  set y [expr {$y - $gap}]
}

foreach role {up up_left up_right luma colour} {
  $memory($role) setPlacementStatus FIRM
}
