# Timing model of one level at one corner, and optionally its LEF abstract.
# Each corner gets a session of its own, because with several corners loaded
# every model takes the slow clock-to-output, which hides hold at the top.
# Environment: SGM_LIBS, SGM_ODB, SGM_SDC, SGM_CORNER, SGM_LIB_OUT, and
# optionally SGM_SPEF (routed), SGM_TREE (clock tree built, wires estimated)
# and SGM_LEF_OUT
set session abstract
source flow/session_inputs.tcl
foreach name {SGM_CORNER SGM_LIB_OUT} {
  setting $name
}
read_libraries
read_db [input SGM_ODB]
set design [[ord::get_db_block] getName]

# The SDC is read without its port drivers (see the SDC). A level with
# its tree built has a propagated clock.
set ::sgm_abstract 1
set routed [info exists ::env(SGM_SPEF)]
if {$routed || [info exists ::env(SGM_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc [input SGM_SDC]
if {$routed} {
  read_spef [input SGM_SPEF]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# A driving cell on the clock port would be counted into every arc of the
# model (25 ps on ASAP7), so an SDC that still sets one stops the view.
set written [file rootname $::env(SGM_LIB_OUT)].read.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
if {[regexp -line {^set_driving_cell.*$} $constraints line]} {
  fail "the SDC still sets a port driver: $line"
}

# The model would include the source latency; the SoC or the top supplies
# its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(SGM_CORNER) $::env(SGM_LIB_OUT)

if {[info exists ::env(SGM_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SGM_LEF_OUT)
}
