# Placement settings shared by both levels, on top of the level's own

# Scan chains are stitched right after the first placement, so that the
# full placement and its congestion estimate see the chain nets.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl

# The placer's wire-density estimate read a weighted congestion of 0.98
# on the engine where the global router then found 5 to 10% overflow in
# the landing buffers, so the placer aims lower than its default of 1.01.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.90
