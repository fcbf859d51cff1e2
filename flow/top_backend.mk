# Top from the clock tree on
include flow/top_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_top.sdc

# Clock tree
# The engines' clock pins face the hub and are reached by a buffered trunk
# along its middle line (flow/top_clock_trunk.tcl). The tree builder then
# grows only the top's own registers, their gated branches and hclk, from a
# root on the trunk, so it no longer pads the registers with delay buffers
# to match the engines' internal tree path.
# The builder takes the clock gates on clock_register_root as a tree of
# their own (its "macros"). With its own clustering it grouped them in fours
# up to 402 um across, and the AXI strip's gates then hung on long repeated
# wires and clocked their registers up to 165 ps (SS) after the mean of all
# the clock's registers (run r14b). Groups of up to 10 gates within 80 um
# bring them back to 73 ps at the tree (placement parasitics). The
# registers' own leaf groups of 30 within 50 um had a BUFx24 drive 30
# result slice flops across 150 um, at a clock slew of 120 ps (TT) against
# 60 ps; groups of 20 within 30 um leave one pin over.
export PRE_CTS_TCL = flow/top_clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 80
# The builder leaves the ungated registers about 120 ps (SS) before the gated
# ones, and some split gates' single far registers 55 ps before their
# siblings; flow/top_tree_balance.tcl pads them after the tree
export POST_CTS_TCL = flow/top_post_cts.tcl
export SGM_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export SGM_BALANCE_LEAF_UM = 40
export SGM_BALANCE_GATE_PS = 40

# The engines' layout joins the top's GDS
export ADDITIONAL_GDS = $(SGM_ENGINE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = flow/top_layer_rc.tcl

# Global route
# The global router takes the engines as blocked on every layer, M7
# included, so run r10's strip-to-hub nets ran round them through the
# channels on the lower layers (flow/grt_open_blocks.tcl). There the repair
# after the first global route buffered 217 nets, and the incremental route
# stopped with GRT-0232 on one of them, in a column of gcells over the lower
# west engine that had no vertical capacity, so r10 skipped that repair
# (SKIP_INCREMENTAL_REPAIR). With the engines open on M7 while the router
# runs, the repair on the global route's parasitics is back.
export PRE_GLOBAL_ROUTE_TCL = flow/grt_open_blocks.tcl
export SGM_GRT_OPEN_MASTERS = sgm_engine
# The engines' area and 0.3 um around it stay blocked on M2 to M4 while the
# global router runs, so that no guide runs along their edges in a gcell
# that an edge cuts (flow/grt_open_blocks.tcl)
export SGM_GRT_BLOCK_LAYERS = M2 M3 M4
export SGM_GRT_BLOCK_MARGIN = 0.3
export SKIP_INCREMENTAL_REPAIR = 0

# Slew margin of the top's repairs from the tree on
# With the shared 20% margin, run r12's routed top still had 58 pins over
# the 320 ps limit at SS (worst 459.1 ps, at a wire repeater between the
# hub and the strip), so the global route's parasitics came out well under
# the routed wires on those long nets. The top's repairs after the tree and
# the global route take 35%, the margin of the ECO's slew repair.
export SLEW_MARGIN = 35
