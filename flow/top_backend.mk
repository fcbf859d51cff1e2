# Top from the clock tree on
include flow/top_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_top.sdc

# Clock tree
# The engines' clock pins face the hub, and their timing model gives the
# tree path behind each pin, which the tree builder balances the top's own
# registers against. The top's gates cover at least 32 flops each, so few
# branches need delay buffers to match the engines.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50

# The engines' layout joins the top's GDS
export ADDITIONAL_GDS = $(SGM_ENGINE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = flow/top_layer_rc.tcl
