# Top from the clock tree on
include flow/top_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_top.sdc

# Clock tree
# The engines' clock pins face the hub. The top's registers talk only to
# an engine's port registers, which sit behind the gates at the engine's
# clock pin, one gate and a buffer level behind it, and the engine's timing
# model carries that path in its arcs. Balanced against the model's whole
# tree path instead (the deepest flops, about 500 ps), the top's registers
# were delayed to 1,551 ps by 233 delay buffers (run c1). So the tree takes
# the engine pins as plain sinks and ends the top's registers near them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -no_insertion_delay

# The engines' layout joins the top's GDS
export ADDITIONAL_GDS = $(SGM_ENGINE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = flow/top_layer_rc.tcl
