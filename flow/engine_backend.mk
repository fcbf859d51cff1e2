# Engine partition from the clock tree on
include flow/engine_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_engine.sdc

# Clock tree
# The root gate at the pin feeds one level of coarse gates (at least 32
# flops each, from synthesis) and the flops whose enables stay muxes. The
# gates are clustered in large groups, so that two or three buffer levels
# reach them, and their flops in clusters of 30 within 50 um. The tree
# builder keeps the levels of gated and plain branches alike with buffers
# and puts in no delay chains, so that no flop is more than 9 stages from
# the pin.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 100 \
  -delay_buffer_derate 0
