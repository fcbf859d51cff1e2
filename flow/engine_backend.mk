# Engine partition from the clock tree on
include flow/engine_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_engine.sdc

# Clock tree
# The root gate at the pin feeds one level of coarse gates (at least 32
# flops each, from synthesis) and the flops whose enables stay muxes. The
# gates are clustered by 20 within 100 um, so that three buffer levels reach
# them, and their flops by 30 within 50 um. Larger clusters (50 flops within
# 60 um, 40 gates within 150 um) gave one to two more levels, not fewer.
# A delay buffer derate of 0 should keep delay chains out of the tree, but
# the tool still pads the flops behind the root gate alone.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 100 \
  -delay_buffer_derate 0
