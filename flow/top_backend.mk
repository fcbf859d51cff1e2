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
export PRE_CTS_TCL = flow/top_clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50

# The engines' layout joins the top's GDS
export ADDITIONAL_GDS = $(SGM_ENGINE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = flow/top_layer_rc.tcl

# Global route
# The repair after the first global route buffered 217 nets, and the
# incremental route after it stopped with GRT-0232 (run r10): one buffered
# net ran over the lower west engine in a column of gcells that the grid's
# M7 straps over the engines leave without vertical capacity, while the
# first route had no overflow. The top therefore takes no repair at global
# route; its last repair is the one after the tree, on placement parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
