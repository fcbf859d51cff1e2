# Top from the clock tree on
include flow/top_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_top.sdc

# The engines' layout joins the top's GDS
export ADDITIONAL_GDS = $(SGM_ENGINE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = flow/top_layer_rc.tcl
