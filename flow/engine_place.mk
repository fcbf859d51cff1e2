# Engine partition from placement on
include flow/sgm_engine.mk
include flow/place.mk

export SGM_SCAN_CHAINS = clk 4 0
