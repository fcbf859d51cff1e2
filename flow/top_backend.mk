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
