# Top level: scheduler, AXI4 manager, result merge and registers, with the
# six engines as hardened blocks
include flow/common.mk

export DESIGN_NAME = sgm_top
export DESIGN_NICKNAME = sgm_top
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SGM_DESIGN)"))["files"]))')
export SDC_FILE = flow/sdc/sgm_top.sdc

# Engine abstract
# The engine's memory views are read too, so that the front end knows the
# memories inside the engine's RTL, which it skips.
export ADDITIONAL_LEFS = $(SGM_ENGINE_VIEWS)/sgm_engine.lef
export SGM_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SGM_MEMORY_LIBS) $(SGM_ENGINE_VIEWS)/sgm_engine_slow.lib
export SYNTH_BLACKBOXES = sgm_engine
export SGM_SLOW_MACRO_LIBS = $(SGM_ENGINE_VIEWS)/sgm_engine_slow.lib
export SGM_FAST_MACRO_LIBS = $(SGM_ENGINE_VIEWS)/sgm_engine_fast.lib

# Floorplan
# DIE_AREA and CORE_AREA come from flow/top_outline.tcl, which the top
# Makefile runs on the engine's LEF.
-include $(SGM_OUTLINE)

# Rows within 10 um beside an engine are cut, which clears the channels
# between engines. Above and below an engine the rows start 1.08 um away,
# outside the grid's 1 um halo around it (flow/top_pdn.tcl): with 0.54 um,
# the hub's first row had no strap over it, and the sign-off's ir check of
# run r7 read 137% on its VSS rail at the AXI slices' clock buffers.
export MACRO_PLACEMENT_TCL = flow/top_macros.tcl
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/top_pdn.tcl

# Pins and routing layers
export PRE_IO_PLACEMENT_TCL = flow/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
