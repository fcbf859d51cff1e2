# Engine partition from the clock tree on
include flow/engine_place.mk
include flow/backend.mk

export SGM_SDC_PATH = flow/sdc/sgm_engine.sdc
