# After the clock tree: the port budgets follow the built tree, so the
# constraints are read again before setup and hold repair.
sgm_attach_memory_clocks
set ::clock_tree_built 1
source $::env(SGM_SDC_PATH)
estimate_parasitics -placement

# Slew after the tree
# The last slew repair ran at placement, and the routed scan enable tree
# then reached 364 ps at its SE pins against the Liberty's 320 ps (run r7),
# so the nets are repaired again here with the tree in place, at the flow's
# slew margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# LVT only where a path needs it
# Up to here the LVT logic cells are barred. Setup repair may now swap a
# cell on a failing path to LVT, and power recovery then returns cells with
# slack to RVT or a smaller size. Hold repair comes after with LVT barred
# again, but the resizer keeps the buffers it found at its first call, so
# about 5% of the hold buffers still come out LVT.
unset_dont_use $::env(SGM_LVT_LOGIC)
# A run whose misses are RTL structure that repair cannot close can cap
# the setup repair by SGM_SETUP_ITERATIONS, so that it reaches routing.
set setup_limit {}
if {[info exists ::env(SGM_SETUP_ITERATIONS)]} {
  set setup_limit [list -max_iterations $::env(SGM_SETUP_ITERATIONS)]
}
repair_timing_helper -setup {*}$setup_limit
# The recovery walks every instance with slack, about an hour at 100,000
# cells while a path misses by 700 ps; SGM_RECOVER_POWER can narrow it.
# It lets every path slow down to the worst slack, so it runs only once
# setup is met: in run h1's top, at -237.8 ps, it resized 2,405 cells and
# the failing endpoints went from 36 (TNS -3,977 ps) to 1,638 (-135,107 ps).
set recover_percent 100
if {[info exists ::env(SGM_RECOVER_POWER)]} {
  set recover_percent $::env(SGM_RECOVER_POWER)
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$recover_percent > 0 && $setup_wns < 0} {
  puts "post_cts: power recovery skipped, setup misses by [format %.2f [expr {-$setup_wns}]] after repair"
} elseif {$recover_percent > 0} {
  repair_timing -recover_power $recover_percent -verbose
}
set_dont_use $::env(SGM_LVT_LOGIC)
# Hold repair alone takes the delay cells (flow/cell_list.tcl).
unset_dont_use $::env(SGM_HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(SGM_HOLD_CELLS)
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
