# Top outline from the engine's abstract: two rows of three engines facing
# the hub, the AXI strip along the south edge and a pin margin all round.
# Prints the flow's DIE_AREA and CORE_AREA, and the hub, channel and strip
# that the floorplan hooks read, as a make fragment.
# Usage: tclsh flow/top_outline.tcl ENGINE_LEF
set stream [open [lindex $argv 0]]
set lef [read $stream]
close $stream
if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> engine_width engine_height]} {
  error "no size for sgm_engine in [lindex $argv 0]"
}

# Engine pins by the way they run along the hub
set result 0
set shared 0
set scan 0
set controls 0
foreach {-> name use} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+\w+\s*;\s*USE\s+(\w+)} $lef] {
  if {$use in {POWER GROUND} || $name in {clk scan_en test_mode}} {
    continue
  }
  if {[string match out_* $name]} {
    incr result
  } elseif {[string match in_* $name] && ![string match in_valid* $name]} {
    incr shared
  } elseif {[string match scan_* $name]} {
    incr scan
  } else {
    incr controls
  }
}
if {$result == 0 || $shared == 0} {
  error "no result or read data pins on sgm_engine in [lindex $argv 0]"
}

# Hub height from the tracks at its busiest cut, east of the west column.
# There the result ports and controls of the two west engines, the shared
# read data bus, the scan wires of the four other engines and the 495
# configuration and status wires of the registers at the west end run
# along the hub. M4 and M6 give 36.5 horizontal tracks a micron, and the
# global wires may take 40% of them.
set registers 495
set tracks [expr {2 * ($result + $controls) + $shared + 4 * $scan + $registers}]
set row 0.27
set hub [expr {ceil($tracks / (0.4 * (1 / 0.048 + 1 / 0.064)) / $row) * $row}]

# The margin is a whole number of sites and rows, and the core is rounded
# up to whole sites and rows with one row to spare, so that the rows and
# the track snapping of the engines both stay inside it.
set site 0.054
set margin 4.05
set channel 10
set strip 9
set core_width [expr {ceil((3 * $engine_width + 2 * $channel) / $site) * $site}]
set core_height [expr {ceil(($strip + 2 * $engine_height + $hub) / $row) * $row + $row}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

puts [format "# %d tracks along the hub, aspect %.2f:1" $tracks [expr {$width / $height}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "export SGM_HUB = %.2f" $hub]
puts "export SGM_CHANNEL = $channel"
puts "export SGM_STRIP = $strip"
