# Placement settings shared by both levels, on top of the level's own

# Scan chains are stitched right after the first placement, so that the
# full placement and its congestion estimate see the chain nets.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl

# The placer's wire-density estimate read a weighted congestion of 0.98
# on the engine where the global router then found 5 to 10% overflow in
# the landing buffers, so the placer aims lower than its default of 1.01.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.90

# Fences hold the path units and the registers during global placement
# only. On the top's fence the placement check stopped on a range error and
# the improver with DPL-0400, so the fences' groups are dropped before
# resizing. The regions stay as a record for scripts/check_floorplan.
export PRE_RESIZE_TCL = flow/release_fences.tcl
