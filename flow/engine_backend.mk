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

# Clock gates stay whole. Split by location into groups of at most 64 flops
# within 30 um (flow/split_gates.tcl), the slowest branch without delay
# buffers fell from 430.8 to 404.5 ps, but every copy became a sink of the
# root gate's tree, two buffer levels still stood below each copy, and the
# builder padded to 490.4 ps, against 474.3 ps with the gates whole (runs c3
# and c4 on r8's placement). In both runs the memories' clock pins were hung
# on their net's gate tree after it was built (flow/split_gates.tcl). The
# port gates at the clock pin were kept whole there: split too, they stopped
# the builder's clustering of the gates on "clk" on an assertion.
export SGM_SPLIT_GATES = 0

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(SGM_CLOCK_BUFFERS)" \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 100 \
  -delay_buffer_derate 0
