# Engine partition, hardened once and placed six times in the top
include flow/common.mk

export DESIGN_NAME = sgm_engine
export DESIGN_NICKNAME = sgm_engine
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SGM_DESIGN)"))["files"]))')
export SDC_FILE = flow/sdc/sgm_engine.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SGM_SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export SGM_FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
# flow/engine_outline.tcl sizes the core: at least as high as the path
# memory stack, as wide as 53% of the synthesized area (scan flops and
# memories included) needs, and taller where the top would be flatter than
# 1.6:1. The top's channel, strip, margin and hub are those that
# flow/top_outline.tcl gives (its hub for the engine's pins of run r7).
export CORE_UTILIZATION = 53
export CORE_MARGIN = 1.08
export SGM_TOP_ASPECT = 1.6
export SGM_TOP_CHANNEL = 10
export SGM_TOP_STRIP = 9
export SGM_TOP_MARGIN = 4.05
export SGM_TOP_HUB = 69.66
export PRE_FLOORPLAN_TCL = flow/engine_outline.tcl
export MACRO_PLACEMENT_TCL = flow/engine_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/engine_pdn.tcl

# Pins and routing layers
export PRE_IO_PLACEMENT_TCL = flow/engine_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
