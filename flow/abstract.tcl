# Engine abstract for the top: a timing model of one corner, and the LEF.
# Each corner gets a session of its own, because with several corners loaded
# every model takes the slow clock-to-output, which hides hold at the top.
# Environment: SGM_LIBS, SGM_ODB, SGM_SDC, SGM_LIB_OUT, and optionally
# SGM_SPEF (routed), SGM_TREE (clock tree built, wires estimated) and
# SGM_LEF_OUT
foreach lib $::env(SGM_LIBS) {
  read_liberty $lib
}
read_db $::env(SGM_ODB)

# The SDC is read without its port drivers (see the SDC). An engine with
# its tree built has a propagated clock.
set ::sgm_abstract 1
if {[info exists ::env(SGM_SPEF)] || [info exists ::env(SGM_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SGM_SDC)
if {[info exists ::env(SGM_SPEF)]} {
  read_spef $::env(SGM_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model would include the source latency; the top supplies its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sgm_engine_$::env(SGM_CORNER) $::env(SGM_LIB_OUT)

if {[info exists ::env(SGM_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SGM_LEF_OUT)
}
