# Stereo hole-fill disparity engine: flow stages for both levels, checks and CI.
# Each stage has a stamp of the content of its inputs (scripts/stamp), so it
# is redone when that content changes, and never for a date alone.

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 4
SIGNOFF_CORES ?= 4

export FLOW_HOME
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

STAMP = sh scripts/stamp
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Cell list
CELLS = $(BUILD)/cells
$(CELLS)/cells.hash: FORCE
	@$(STAMP) $@ flow/cell_list.tcl $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_*))
$(CELLS)/cells.mk: $(CELLS)/cells.hash
	tclsh flow/cell_list.tcl $(PLATFORM_DIR) $(CELLS)
-include $(CELLS)/cells.mk

# The flow, run from the project's root for one level
ORFS = @echo "flow: $@"; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SGM_DONT_USE)" \
  SGM_SLOW_LIBS="$(SGM_SLOW_LIBS)" \
  SGM_FAST_LIBS="$(SGM_FAST_LIBS)" \
  SGM_CLOCK_BUFFERS="$(SGM_CLOCK_BUFFERS)" \
  SGM_CLOCK_GATE=$(SGM_CLOCK_GATE)
FLOW_SCRIPTS = flow/common.mk flow/synth.tcl flow/reset_enable_map.v flow/scan_insert.tcl flow/tapcell.tcl

# ---------------------------------------------------------------- engine
E = $(BUILD)/sgm_engine
E_RESULTS = $(E)/results/asap7/sgm_engine/base
E_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
E_DESIGN ?= designs/sgm_engine.json
E_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sgm_engine.mk WORK_HOME=$(abspath $(E)) \
  SGM_DESIGN=$(E_DESIGN) LIB_FILES="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)"
E_RTL = $(E_DESIGN) $(call DESIGN_FILES,$(E_DESIGN))

$(E)/synth.hash: $(CELLS)/cells.mk FORCE
	@$(STAMP) $@ $(CELLS)/cells.mk $(E_RTL) $(FLOW_SCRIPTS) flow/sgm_engine.mk flow/sdc/sgm_engine.sdc
$(E)/synth.done: $(E)/synth.hash
	$(E_FLOW) clean_synth
	$(E_FLOW) synth
	tclsh scripts/count_slvt $(E_RESULTS)/1_2_yosys.v
	touch $@

$(E)/floorplan.hash: $(E)/synth.hash FORCE
	@$(STAMP) $@ $(E)/synth.hash flow/engine_macros.tcl flow/engine_pdn.tcl
$(E)/floorplan.done: $(E)/floorplan.hash | $(E)/synth.done
	$(E_FLOW) do-floorplan
	touch $@

$(E)/place.hash: $(E)/floorplan.hash FORCE
	@$(STAMP) $@ $(E)/floorplan.hash flow/engine_pins.tcl
$(E)/global_place.done: $(E)/place.hash | $(E)/floorplan.done
	$(E_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
$(E)/place.done: $(E)/place.hash | $(E)/global_place.done
	$(E_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	tclsh scripts/count_slvt $(E_RESULTS)
	touch $@

# Abstract for the top, one session a corner
ENGINE_VIEWS = $(E)/views
$(E)/abstract.hash: $(E)/place.hash FORCE
	@$(STAMP) $@ $(E)/place.hash flow/abstract.tcl
$(E)/abstract.done: $(E)/abstract.hash | $(E)/place.done
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SGM_SLOW_LIBS)";; typical) libs="$(SGM_TYPICAL_LIBS)";; fast) libs="$(SGM_FAST_LIBS)";; esac; \
	  env SGM_CORNER=$$corner SGM_LIBS="$$libs $(E_MACRO_LIBS)" SGM_ODB=$(E_RESULTS)/3_place.odb \
	  SGM_SDC=flow/sdc/sgm_engine.sdc SGM_LIB_OUT=$(ENGINE_VIEWS)/sgm_engine_$$corner.lib \
	  $$( [ $$corner = slow ] && echo SGM_LEF_OUT=$(ENGINE_VIEWS)/sgm_engine.lef ) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/abstract.tcl > $(ENGINE_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ENGINE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

# Any flow target of one level, for work on a single step (make engine-flow-do-3_3_place_gp)
engine-flow-%: FORCE
	$(E_FLOW) $*

.PHONY: engine-synth engine-floorplan engine-global-place engine-place engine-abstract
engine-synth: $(E)/synth.done
engine-floorplan: $(E)/floorplan.done
engine-global-place: $(E)/global_place.done
engine-place: $(E)/place.done
engine-abstract: $(E)/abstract.done

# ---------------------------------------------------------------- top
T = $(BUILD)/sgm_top
T_RESULTS = $(T)/results/asap7/sgm_top/base
T_DESIGN ?= design.json
T_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sgm_top.mk WORK_HOME=$(abspath $(T)) \
  SGM_DESIGN=$(T_DESIGN) SGM_ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) SGM_OUTLINE=$(abspath $(T))/outline.mk \
  LIB_FILES="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS) $(abspath $(ENGINE_VIEWS))/sgm_engine_slow.lib"
T_RTL = $(T_DESIGN) $(call DESIGN_FILES,$(T_DESIGN))

# The netlist needs no engine views: the engine is a black box to Yosys.
$(T)/netlist.hash: $(CELLS)/cells.mk FORCE
	@$(STAMP) $@ $(CELLS)/cells.mk $(T_RTL) $(FLOW_SCRIPTS) flow/sgm_top.mk flow/sdc/sgm_top.sdc
$(T)/netlist.done: $(T)/netlist.hash
	$(T_FLOW) ADDITIONAL_LIBS="$(E_MACRO_LIBS)" ADDITIONAL_LEFS= LIB_FILES="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)" clean_synth
	$(T_FLOW) ADDITIONAL_LIBS="$(E_MACRO_LIBS)" ADDITIONAL_LEFS= LIB_FILES="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)" do-yosys-canonicalize do-yosys
	tclsh scripts/count_slvt $(T_RESULTS)/1_2_yosys.v
	touch $@

$(T)/synth.hash: $(T)/netlist.hash $(E)/abstract.hash FORCE
	@$(STAMP) $@ $(T)/netlist.hash $(E)/abstract.hash
$(T)/synth.done: $(T)/synth.hash | $(T)/netlist.done $(E)/abstract.done
	$(T_FLOW) do-1_synth
	touch $@

$(T)/floorplan.hash: $(T)/synth.hash FORCE
	@$(STAMP) $@ $(T)/synth.hash flow/top_outline.tcl flow/top_macros.tcl flow/top_pdn.tcl
$(T)/floorplan.done: $(T)/floorplan.hash | $(T)/synth.done
	tclsh flow/top_outline.tcl $(ENGINE_VIEWS)/sgm_engine.lef > $(T)/outline.mk
	$(T_FLOW) do-floorplan
	touch $@

$(T)/place.hash: $(T)/floorplan.hash FORCE
	@$(STAMP) $@ $(T)/floorplan.hash flow/top_pins.tcl
$(T)/place.done: $(T)/place.hash | $(T)/floorplan.done
	$(T_FLOW) do-place
	tclsh scripts/count_slvt $(T_RESULTS)
	touch $@

top-flow-%: FORCE
	$(T_FLOW) $*

.PHONY: top-netlist top-synth top-floorplan top-place
top-netlist: $(T)/netlist.done
top-synth: $(T)/synth.done
top-floorplan: $(T)/floorplan.done
top-place: $(T)/place.done

# ---------------------------------------------------------------- checks
.PHONY: all check-flow check-floorplan engine-timing top-timing gated-flops count-slvt early signoff-function ci ci-function ci-flow ci-placed clean
all: $(E)/place.done $(E)/abstract.done $(T)/place.done

# Flow checks on the engine at global placement
check-flow: $(E)/global_place.done
	SGM_ODB=$(E_RESULTS)/3_3_place_gp.odb SGM_SDC=flow/sdc/sgm_engine.sdc SGM_LIBS="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)" \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_flow.tcl

# Floorplan and scan targets on the placed engine
check-floorplan: $(E)/place.done
	SGM_LEVEL=sgm_engine SGM_ODB=$(E_RESULTS)/3_place.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan

# Worst paths at placement, SS setup and FF hold
engine-timing: $(E)/place.done
	SGM_SLOW_LIBS="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)" SGM_FAST_LIBS="$(SGM_FAST_LIBS) $(E_MACRO_LIBS)" \
	  SGM_ODB=$(E_RESULTS)/3_place.odb SGM_SDC=flow/sdc/sgm_engine.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/report_timing.tcl > $(E)/timing.txt
	grep -A3 "^worst slack\|^tns" $(E)/timing.txt || true

top-timing: $(T)/place.done
	SGM_SLOW_LIBS="$(SGM_SLOW_LIBS) $(ENGINE_VIEWS)/sgm_engine_slow.lib" SGM_FAST_LIBS="$(SGM_FAST_LIBS) $(ENGINE_VIEWS)/sgm_engine_fast.lib" \
	  SGM_ODB=$(T_RESULTS)/3_place.odb SGM_SDC=flow/sdc/sgm_top.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/report_timing.tcl > $(T)/timing.txt
	grep -A3 "^worst slack\|^tns" $(T)/timing.txt || true

# Flops behind clock gates over the whole block: the engine counts six times
gated-flops: $(E)/place.done $(T)/place.done
	SGM_PARTS="$(E_RESULTS)/3_place.odb 6 $(T_RESULTS)/3_place.odb 1" \
	  openroad -no_splash -exit scripts/count_gated_flops.tcl

count-slvt:
	tclsh scripts/count_slvt $(E_RESULTS) $(T_RESULTS)

# Constraints and taps of both levels, on the placed engine and the
# synthesized top
early: $(E)/place.done $(T)/netlist.done
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) --early $(E_RESULTS)/3_place.odb
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) --early $(T_RESULTS)/1_2_yosys.v

signoff-function:
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) --only lock,design,bench,mutants
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) --only lock,design,bench,mutants

# The README's test command. The sign-off of the function and the flow run
# side by side, each one tool at a time; the flow stops at the engine's
# global placement, which the checks and the early sign-off take as placed.
ci:
	$(MAKE) -j2 ci-function ci-flow
ci-function:
	$(MAKE) -j1 signoff-function
ci-flow:
	$(MAKE) -j1 check-flow ci-placed
ci-placed: $(E)/global_place.done $(T)/netlist.done
	SGM_LEVEL=sgm_engine SGM_ODB=$(E_RESULTS)/3_3_place_gp.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) --early $(E_RESULTS)/3_3_place_gp.odb
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) --early $(T_RESULTS)/1_2_yosys.v

clean:
	rm -rf $(CELLS) $(E) $(T)
