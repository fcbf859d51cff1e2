# After the clock tree: the port budgets follow the built tree, so the
# constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(SGM_SDC_PATH)
estimate_parasitics -placement

# LVT only where a path needs it
# Up to here the LVT logic cells are barred. Setup repair may now swap a
# cell on a failing path to LVT, and power recovery then returns cells with
# slack to RVT or a smaller size. Hold repair comes after with LVT barred
# again, but the resizer keeps the buffers it found at its first call, so
# about 5% of the hold buffers still come out LVT.
unset_dont_use $::env(SGM_LVT_LOGIC)
repair_timing_helper -setup
repair_timing -recover_power 100 -verbose
set_dont_use $::env(SGM_LVT_LOGIC)
repair_timing_helper -hold
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
