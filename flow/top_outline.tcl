# Top outline from the engine's size: two rows of three engines with 10 um
# channels, the 48 um hub between the rows, the 9 um AXI strip along the
# south edge and a pin margin of about 4 um all round. Prints the flow's
# DIE_AREA and CORE_AREA as a make fragment.
# Usage: tclsh flow/top_outline.tcl ENGINE_LEF
set stream [open [lindex $argv 0]]
set lef [read $stream]
close $stream
if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> engine_width engine_height]} {
  error "no size for sgm_engine in [lindex $argv 0]"
}

# The margin is a whole number of sites and rows, and the core is rounded
# up to whole sites and rows with one row to spare, so that the rows and
# the track snapping of the engines both stay inside it.
set site 0.054
set row 0.27
set margin 4.05
set channel 10
set hub 48
set strip 9
set core_width [expr {ceil((3 * $engine_width + 2 * $channel) / $site) * $site}]
set core_height [expr {ceil(($strip + 2 * $engine_height + $hub) / $row) * $row + $row}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

puts [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
