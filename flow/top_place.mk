# Top from placement on
include flow/sgm_top.mk
include flow/place.mk

export SGM_SCAN_CHAINS = clk 3 24 hclk 1 27
