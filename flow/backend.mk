# Settings from the clock tree to the GDS, shared by both levels

# Clock tree
# Timing repair waits until the constraints have been read again with the
# tree's latencies (flow/post_cts.tcl).
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5

# Detailed route
# flow/route_watch.sh reads the router's memory at 10% of its first
# iteration and stops the route when its projected peak is above this
# figure, or as soon as the router passes it. The machine has 48 GB.
export SGM_ROUTE_MEMORY_GB = 40

# Reports
# Each stage's figures come from scripts/report_timing.tcl on its database.
export SKIP_REPORT_METRICS = 1
