# Worst setup paths of a level at SS and hold at FF, with placement
# parasitics. Environment: SGM_SLOW_LIBS, SGM_FAST_LIBS, SGM_ODB, SGM_SDC,
# SGM_PATHS (number of endpoints to list, default 30), SGM_MODE (set it to
# func to hold scan_en and test_mode at 0 as the sign-off's functional mode
# does), SGM_TREE (set it to 1 once the clock tree is built)
source [file join [file dirname [info script]] timing_session.tcl]

set count [expr {[info exists ::env(SGM_PATHS)] ? $::env(SGM_PATHS) : 30}]
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup, one line per endpoint, then the worst paths in full
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout}

# Hold
report_checks -path_delay min -group_path_count 10 -format end

# Clock arrival at the registers, SS and FF
if {[info exists ::clock_tree_built]} {
  report_clock_latency -include_internal_latency
}
