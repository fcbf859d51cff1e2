# After the clock tree: the port budgets follow the built tree, so the
# constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(SGM_SDC_PATH)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
