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

STAMP = SGM_BUILD=$(BUILD) sh scripts/stamp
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
ORFS = @echo "flow: $@"; $(ORFS_COMMAND)
ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SGM_DONT_USE)" \
  SGM_SLOW_LIBS="$(SGM_SLOW_LIBS)" \
  SGM_FAST_LIBS="$(SGM_FAST_LIBS)" \
  SGM_CLOCK_BUFFERS="$(SGM_CLOCK_BUFFERS)" \
  SGM_CLOCK_GATE=$(SGM_CLOCK_GATE)
FLOW_SCRIPTS = flow/common.mk flow/synth.tcl flow/reset_enable_map.v flow/abc_map.script flow/scan_insert.tcl flow/tapcell.tcl

# Detailed route under the memory watch, which stops a route that would pass
# SGM_ROUTE_MEMORY_GB (flow/backend.mk)
ROUTE_WATCH = @echo "flow: $@, detailed route under the memory watch"; flow/route_watch.sh
BARE = $(subst $(ORFS),$(ORFS_COMMAND),$(1))

# ---------------------------------------------------------------- engine
E = $(BUILD)/sgm_engine
E_RESULTS = $(E)/results/asap7/sgm_engine/base
E_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
E_DESIGN ?= designs/sgm_engine.json
E_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sgm_engine.mk WORK_HOME=$(abspath $(E)) \
  SGM_DESIGN=$(E_DESIGN) LIB_FILES="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)"
E_RTL = $(call DESIGN_FILES,$(E_DESIGN))

$(E)/synth.hash: $(CELLS)/cells.mk FORCE
	@$(STAMP) $@ $(CELLS)/cells.mk $(E_RTL) $(FLOW_SCRIPTS) flow/sgm_engine.mk flow/sdc/sgm_engine.sdc
$(E)/synth.done: $(E)/synth.hash
	$(E_FLOW) clean_synth
	$(E_FLOW) synth
	tclsh scripts/count_slvt $(E_RESULTS)/1_2_yosys.v
	touch $@

$(E)/floorplan.hash: $(E)/synth.hash FORCE
	@$(STAMP) $@ $(E)/synth.hash flow/engine_outline.tcl flow/top_aspect.tcl flow/engine_macros.tcl flow/engine_pdn.tcl
$(E)/floorplan.done: $(E)/floorplan.hash | $(E)/synth.done
	$(E_FLOW) do-floorplan
	touch $@

# Placement, with the scan chains stitched after its first pass
E_PLACE_FLOW = $(subst flow/sgm_engine.mk,flow/engine_place.mk,$(E_FLOW))
PLACE_SCRIPTS = flow/place.mk flow/scan_stitch.tcl flow/release_fences.tcl
$(E)/place.hash: $(E)/floorplan.hash FORCE
	@$(STAMP) $@ $(E)/floorplan.hash flow/engine_pins.tcl $(PLACE_SCRIPTS) flow/engine_place.mk
$(E)/global_place.done: $(E)/place.hash | $(E)/floorplan.done
	$(E_PLACE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
$(E)/place.done: $(E)/place.hash | $(E)/global_place.done
	$(E_PLACE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	tclsh scripts/count_slvt $(E_RESULTS)
	touch $@

# Clock tree and routing
E_BACK_FLOW = $(subst flow/sgm_engine.mk,flow/engine_backend.mk,$(E_FLOW))
BACKEND_SCRIPTS = flow/backend.mk flow/pre_cts.tcl flow/split_gates.tcl flow/post_cts.tcl
$(E)/cts.hash: $(E)/place.hash FORCE
	@$(STAMP) $@ $(E)/place.hash $(BACKEND_SCRIPTS) flow/engine_backend.mk
$(E)/cts.done: $(E)/cts.hash | $(E)/place.done
	$(E_BACK_FLOW) do-cts
	tclsh scripts/count_slvt $(E_RESULTS)
	touch $@
$(E)/route.done: $(E)/cts.hash | $(E)/cts.done
	$(E_BACK_FLOW) do-5_1_grt
	$(ROUTE_WATCH) $(call BARE,$(E_BACK_FLOW)) do-5_2_route
	$(E_BACK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# One ECO session on a routed database: its extraction in a session of its
# own, then flow/eco.tcl. Arguments: settings, routed database, results,
# logs, reports, SDC, extra libraries (both corners' views), log prefix and
# the routed SDC.
define ECO_RUN
	mkdir -p $(3) $(4) $(5)
	env SGM_ODB=$(2) SGM_SPEF_OUT=$(3)/$(8)_routed.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl > $(4)/$(8)_extract.log 2>&1
	env $(1) PLATFORM_DIR=$(PLATFORM_DIR) SGM_ROUTED_ODB=$(2) \
	  SGM_ECO_SPEF=$(3)/$(8)_routed.spef SGM_SDC_PATH=$(6) SGM_ECO_LOG=$(4)/$(8)_eco.log \
	  SGM_ECO_RESULTS=$(3) SGM_ECO_REPORTS=$(5) \
	  SGM_SLOW_LIBS="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS) $(call ECO_VIEWS,$(7),slow)" \
	  SGM_FAST_LIBS="$(SGM_FAST_LIBS) $(E_MACRO_LIBS) $(call ECO_VIEWS,$(7),fast)" \
	  SGM_DONT_USE="$(SGM_DONT_USE)" SGM_LVT_LOGIC="$(SGM_LVT_LOGIC)" SGM_HOLD_CELLS="$(SGM_HOLD_CELLS)" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/eco.tcl > $(4)/$(8)_eco.log 2>&1 \
	  || { tail -20 $(4)/$(8)_eco.log; exit 1; }
	cp $(9) $(3)/5_route.sdc
	tclsh scripts/count_slvt $(3)/5_4_eco_edits.v
	touch $@
endef
ECO_VIEWS = $(if $(1),$(1)/sgm_engine_$(2).lib)

# ECO on the routed engine: slew, setup and the router's markers. Its
# database (flow variant eco) is the engine's final stage: its final
# report, GDS, views and hand-off come from it. Parasitics come from a
# session of their own.
E_ECO_RESULTS = $(E)/results/asap7/sgm_engine/eco
E_ECO_LOGS = $(E)/logs/asap7/sgm_engine/eco
E_ECO_FLOW = $(E_BACK_FLOW) FLOW_VARIANT=eco
# Settings of the top's ECO stage (flow/eco.tcl)
ECO_SHARED = SGM_ECO_SLEW_MARGIN=35 SGM_ECO_SETUP_MARGIN=5 SGM_ECO_ROUTE_ITERATIONS=10 SGM_ECO_ROUTE_RETRIES=3
# The round removes every wire and routes from the guides, because with the
# wires kept its route stopped with DRT-1231 at new pins in every try (run
# r12). It repairs hold at 5 ps, which r9e's route-everything round lacked
# (in_valid_q then missed by 10.7 ps). It leaves slew alone: the engine's
# routed base passes the sign-off's slew and capacitance (run r12), and the
# slew repair on the global route's parasitics at 35% added 343 buffers
# that took setup from +9.15 to -11.5 ps before its repair (run r13e).
E_ECO_MARGINS = SGM_ECO_SETUP_MARGIN=5 SGM_ECO_ROUTE_ITERATIONS=10 SGM_ECO_ROUTE_RETRIES=3 \
  SGM_ECO_SIGNAL_LAYERS=M2-M6 SGM_ECO_REROUTE_ALL=1 \
  SGM_ECO_HOLD_MARGIN=5 SGM_ECO_HOLD_SETUP_KEEP=100 SGM_ECO_HOLD_CELLS_AN_ENDPOINT=10
$(E)/eco.hash: $(E)/cts.hash FORCE
	@$(STAMP) $@ $(E)/cts.hash flow/extract.tcl flow/eco.tcl $(E_ECO_MARGINS)
$(E)/eco.done: $(E)/eco.hash | $(E)/route.done
	$(call ECO_RUN,$(E_ECO_MARGINS),$(E_RESULTS)/5_route.odb,$(E_ECO_RESULTS),$(E_ECO_LOGS),$(E)/reports/asap7/sgm_engine/eco,flow/sdc/sgm_engine.sdc,,5_4,$(E_RESULTS)/5_route.sdc)
# Second ECO round on the engine: hold alone, on the first round's routed
# database. The first round's route starts from its guides with every wire
# removed, and in run r9e's fifth try that moved the clock's arrival at one
# port register enough that in_valid_q missed hold by 10.7 ps at FF (record
# r9e-r10e-eco). With the wires kept, this round's route stopped with
# DRT-1231 in its third pass (the router's iteration 2) at the same scan
# input as r9e's earlier tries, so it now removes every wire as the first
# round does. Written as 6_1_fill.odb of the flow variant eco2; not on the
# default path until a run of it has been through its route.
E_ECO2_RESULTS = $(E)/results/asap7/sgm_engine/eco2
E_ECO2_LOGS = $(E)/logs/asap7/sgm_engine/eco2
E_ECO2_FLOW = $(E_BACK_FLOW) FLOW_VARIANT=eco2
E_ECO2_MARGINS = SGM_ECO_ROUTE_ITERATIONS=10 SGM_ECO_ROUTE_RETRIES=3 SGM_ECO_SIGNAL_LAYERS=M2-M6 SGM_ECO_REROUTE_ALL=1 \
  SGM_ECO_HOLD_MARGIN=15 SGM_ECO_HOLD_SETUP_KEEP=100 SGM_ECO_HOLD_CELLS_AN_ENDPOINT=10
$(E)/eco2.hash: $(E)/eco.hash FORCE
	@$(STAMP) $@ $(E)/eco.hash flow/extract.tcl flow/eco.tcl $(E_ECO2_MARGINS)
$(E)/eco2.done: $(E)/eco2.hash | $(E)/eco.done
	$(call ECO_RUN,$(E_ECO2_MARGINS),$(E_ECO_RESULTS)/6_1_fill.odb,$(E_ECO2_RESULTS),$(E_ECO2_LOGS),$(E)/reports/asap7/sgm_engine/eco2,flow/sdc/sgm_engine.sdc,,5_5,$(E_RESULTS)/5_route.sdc)

# Router's markers left by the ECO's route. The ECO's detailed route ends
# after SGM_ECO_ROUTE_ITERATIONS passes and writes its database whatever
# markers are left: run r14e's ended with one Metal Spacing marker on M5
# between clk and in_data[77] at the engine's south edge. This stage takes
# the wires off the nets that the router's report names, routes them again
# with every other wire kept, and fails unless no marker is left
# (flow/route_markers.tcl). Written as 6_1_fill.odb of the flow variant
# markers, which E_FINAL_VARIANT=markers takes as the engine's final
# stage; not on the default path until a run of it has been through its
# route and the sign-off.
E_MARKERS_RESULTS = $(E)/results/asap7/sgm_engine/markers
E_MARKERS_LOGS = $(E)/logs/asap7/sgm_engine/markers
E_MARKERS_REPORTS = $(E)/reports/asap7/sgm_engine/markers
E_MARKERS_SETTINGS = SGM_SIGNAL_LAYERS=M2-M6 SGM_ROUTE_ITERATIONS=64
$(E)/markers.hash: $(E)/eco.hash FORCE
	@$(STAMP) $@ $(E)/eco.hash flow/route_markers.tcl $(E_MARKERS_SETTINGS)
$(E)/markers.done: $(E)/markers.hash | $(E)/eco.done
	mkdir -p $(E_MARKERS_RESULTS) $(E_MARKERS_LOGS) $(E_MARKERS_REPORTS)
	env $(E_MARKERS_SETTINGS) SGM_ODB=$(E_ECO_RESULTS)/6_1_fill.odb \
	  SGM_DRC_REPORT=$(E)/reports/asap7/sgm_engine/eco/eco_route_drc.rpt \
	  SGM_RESULTS=$(E_MARKERS_RESULTS) SGM_REPORTS=$(E_MARKERS_REPORTS) \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/route_markers.tcl > $(E_MARKERS_LOGS)/5_6_markers.log 2>&1 \
	  || { tail -20 $(E_MARKERS_LOGS)/5_6_markers.log; exit 1; }
	cp $(E_ECO_RESULTS)/6_1_fill.sdc $(E_ECO_RESULTS)/5_route.sdc $(E_MARKERS_RESULTS)/
	touch $@
.PHONY: engine-markers
engine-markers: $(E)/markers.done

# The engine's final stage: the ECO's database (eco), the same after the
# route of its markers' nets (markers), or the route's own (base), which is
# what run r12 judged after its ECO stopped.
# The variant joins the stamp, so a change of variant redoes the final
# stage, the views and the top's merge.
E_FINAL_VARIANT ?= eco
E_FINAL_RESULTS = $(E)/results/asap7/sgm_engine/$(E_FINAL_VARIANT)
ifeq ($(E_FINAL_VARIANT),base)
E_FINAL_FROM = $(E)/cts.hash
E_FINAL_RUN = $(E)/route.done
E_FINAL_STEPS = $(E_BACK_FLOW) do-finish
E_FINAL_GDS = $(E_BACK_FLOW) do-gds
else ifeq ($(E_FINAL_VARIANT),markers)
E_FINAL_FROM = $(E)/markers.hash
E_FINAL_RUN = $(E)/markers.done
E_FINAL_STEPS = $(E_BACK_FLOW) FLOW_VARIANT=markers do-6_final.sdc do-6_report
E_FINAL_GDS = $(E_BACK_FLOW) FLOW_VARIANT=markers do-gds
else
E_FINAL_FROM = $(E)/eco.hash
E_FINAL_RUN = $(E)/eco.done
E_FINAL_STEPS = $(E_ECO_FLOW) do-6_final.sdc do-6_report
E_FINAL_GDS = $(E_ECO_FLOW) do-gds
endif
$(E)/final.hash: $(E_FINAL_FROM) FORCE
	@$(STAMP) $@ $(E_FINAL_FROM) variant=$(E_FINAL_VARIANT)
$(E)/final.done: $(E)/final.hash | $(E_FINAL_RUN)
	$(E_FINAL_STEPS)
	$(E_FINAL_GDS)
	tclsh scripts/count_slvt $(E_FINAL_RESULTS)/6_final.v
	touch $@

# Abstract for the top, one session a corner, from the routed engine.
# ABSTRACT_STAGE=cts gives views of the engine after its clock tree, with
# estimated wires, so that the top can start before the engine is routed.
# ABSTRACT_STAGE=place gives views of the placed engine with an ideal clock,
# which serve only for the top's placement. The stage joins the stamp, because
# the cts and final views come from the same inputs.
ABSTRACT_STAGE ?= final
ifeq ($(ABSTRACT_STAGE),place)
ABSTRACT_FROM = $(E)/place.hash
ABSTRACT_DONE = $(E)/place.done
ABSTRACT_FILES = SGM_ODB=$(E_RESULTS)/3_place.odb
else ifeq ($(ABSTRACT_STAGE),cts)
ABSTRACT_FROM = $(E)/cts.hash
ABSTRACT_DONE = $(E)/cts.done
ABSTRACT_FILES = SGM_ODB=$(E_RESULTS)/4_cts.odb SGM_TREE=1
else
ABSTRACT_FROM = $(E)/final.hash
ABSTRACT_DONE = $(E)/final.done
ABSTRACT_FILES = SGM_ODB=$(E_FINAL_RESULTS)/6_final.odb SGM_SPEF=$(E_FINAL_RESULTS)/6_final.spef
endif
ENGINE_VIEWS = $(E)/views
$(E)/abstract.hash: $(ABSTRACT_FROM) FORCE
	@$(STAMP) $@ $(ABSTRACT_FROM) flow/abstract.tcl flow/session_inputs.tcl stage=$(ABSTRACT_STAGE)
$(E)/abstract.done: $(E)/abstract.hash | $(ABSTRACT_DONE)
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SGM_SLOW_LIBS)";; typical) libs="$(SGM_TYPICAL_LIBS)";; fast) libs="$(SGM_FAST_LIBS)";; esac; \
	  env SGM_CORNER=$$corner SGM_LIBS="$$libs $(E_MACRO_LIBS)" $(ABSTRACT_FILES) \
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

.PHONY: engine-synth engine-floorplan engine-global-place engine-place engine-cts engine-route engine-eco engine-eco2 engine-final engine-abstract
engine-cts: $(E)/cts.done
engine-route: $(E)/route.done
engine-eco: $(E)/eco.done
engine-eco2: $(E)/eco2.done
engine-final: $(E)/final.done
engine-back-flow-%: FORCE
	$(E_BACK_FLOW) $*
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
T_RTL = $(call DESIGN_FILES,$(T_DESIGN))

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

T_PLACE_FLOW = $(subst flow/sgm_top.mk,flow/top_place.mk,$(T_FLOW))
$(T)/place.hash: $(T)/floorplan.hash FORCE
	@$(STAMP) $@ $(T)/floorplan.hash flow/top_pins.tcl $(PLACE_SCRIPTS) flow/top_place.mk
$(T)/place.done: $(T)/place.hash | $(T)/floorplan.done
	$(T_PLACE_FLOW) do-place
	tclsh scripts/count_slvt $(T_RESULTS)
	touch $@

# Clock tree, routing and GDS
T_BACK_FLOW = $(subst flow/sgm_top.mk,flow/top_backend.mk,$(T_FLOW)) SGM_ENGINE_GDS=$(abspath $(E_FINAL_RESULTS))/6_final.gds
$(T)/cts.hash: $(T)/place.hash FORCE
	@$(STAMP) $@ $(T)/place.hash $(BACKEND_SCRIPTS) flow/top_backend.mk flow/top_layer_rc.tcl flow/top_clock_trunk.tcl flow/top_post_cts.tcl flow/top_tree_balance.tcl flow/grt_open_blocks.tcl
$(T)/cts.done: $(T)/cts.hash | $(T)/place.done
	$(T_BACK_FLOW) do-cts
	tclsh scripts/count_slvt $(T_RESULTS)
	touch $@
$(T)/route.done: $(T)/cts.hash | $(T)/cts.done
	$(T_BACK_FLOW) do-5_1_grt
	$(ROUTE_WATCH) $(call BARE,$(T_BACK_FLOW)) do-5_2_route
	$(T_BACK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
$(T)/final.done: $(T)/cts.hash $(E)/final.hash | $(T)/route.done $(E)/final.done
	$(T_BACK_FLOW) do-finish
	$(T_BACK_FLOW) do-gds
	tclsh scripts/count_slvt $(T_RESULTS)
	touch $@

# ECO on the routed top: slew, setup and hold (flow/eco.tcl), written as
# 6_1_fill.odb of the flow variant eco; its final report and GDS follow
# (make top-eco-final). Run r10's routed top missed the slew limit on 535
# pins at SS (long hub-to-strip wires, with no repair after the global
# route) and hold by 273 ps at one result slice, whose split clock gates
# are clocked about 600 ps apart. The stage is not yet on the default path.
# With r14c's wires kept, its route (run r14d) stopped twice with DRT-1231 at
# scan enable pins of cells that the edits had not touched, so every wire is
# routed again from the guides, as on the engine.
T_ECO_RESULTS = $(T)/results/asap7/sgm_top/eco
T_ECO_LOGS = $(T)/logs/asap7/sgm_top/eco
T_ECO_MARGINS = $(ECO_SHARED) SGM_ECO_SIGNAL_LAYERS=M2-M7 SGM_GRT_OPEN_MASTERS=sgm_engine SGM_ECO_REROUTE_ALL=1 \
  SGM_ECO_HOLD_MARGIN=15 SGM_ECO_HOLD_SETUP_KEEP=100 SGM_ECO_HOLD_CELLS_AN_ENDPOINT=10
$(T)/eco.hash: $(T)/cts.hash FORCE
	@$(STAMP) $@ $(T)/cts.hash $(E)/abstract.hash flow/extract.tcl flow/eco.tcl flow/grt_open_blocks.tcl $(T_ECO_MARGINS)
$(T)/eco.done: $(T)/eco.hash | $(T)/route.done $(E)/abstract.done
	$(call ECO_RUN,$(T_ECO_MARGINS),$(T_RESULTS)/5_route.odb,$(T_ECO_RESULTS),$(T_ECO_LOGS),$(T)/reports/asap7/sgm_top/eco,flow/sdc/sgm_top.sdc,$(ENGINE_VIEWS),5_4,$(T_RESULTS)/5_route.sdc)
$(T)/eco_final.done: $(T)/eco.hash | $(T)/eco.done $(E)/final.done
	$(T_BACK_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(T_BACK_FLOW) FLOW_VARIANT=eco do-gds
	touch $@
.PHONY: top-eco top-eco-final
top-eco: $(T)/eco.done
top-eco-final: $(T)/eco_final.done

top-flow-%: FORCE
	$(T_FLOW) $*
top-place-flow-%: FORCE
	$(T_PLACE_FLOW) $*
top-back-flow-%: FORCE
	$(T_BACK_FLOW) $*

.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-route top-final
top-cts: $(T)/cts.done
top-route: $(T)/route.done
top-final: $(T)/final.done
top-netlist: $(T)/netlist.done
top-synth: $(T)/synth.done
top-floorplan: $(T)/floorplan.done
top-place: $(T)/place.done

# ---------------------------------------------------------------- own sign-off scripts
# Flat timing, clock insertion, idle power and partition checks on the final
# databases of both levels. Each script prints FIGURE lines and a PASS or
# FAIL line, and exits 1 on a miss or on an input that it cannot read.
E_FINAL_NETLIST ?= $(E_FINAL_RESULTS)/6_final.v
T_FINAL_NETLIST ?= $(T_RESULTS)/6_final.v
E_FINAL_SPEF ?= $(E_FINAL_RESULTS)/6_final.spef
T_FINAL_SPEF ?= $(T_RESULTS)/6_final.spef
OWN = $(BUILD)/own
FLAT = SGM_TOP_NETLIST=$(T_FINAL_NETLIST) SGM_ENGINE_NETLIST=$(E_FINAL_NETLIST) \
  SGM_TOP_SPEF=$(T_FINAL_SPEF) SGM_ENGINE_SPEF=$(E_FINAL_SPEF)
FLAT_SLOW = $(FLAT) SGM_LIBS="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)" SGM_CORNER=slow
STA = sta -no_splash -exit -threads $(NUM_CORES)

.PHONY: own-signoff flat-timing clock-insertion idle-power partition-check
own-signoff: flat-timing clock-insertion idle-power partition-check

# One session a mode and corner, about 4 minutes and 7 GB each. An endpoint
# fails only if no session times it, which the last step judges.
flat-timing: $(E)/final.done $(T)/final.done
	rm -rf $(OWN)/flat
	mkdir -p $(OWN)/flat
	status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  libs="$(SGM_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(SGM_FAST_LIBS)"; \
	  sdc=flow/sdc/sgm_top.sdc; [ $$mode = shift ] && sdc=flow/sdc/sgm_top_shift.sdc; \
	  log=$(OWN)/flat_timing_$${mode}_$${corner}.log; \
	  env $(FLAT) SGM_LIBS="$$libs $(E_MACRO_LIBS)" SGM_SDC=$$sdc SGM_MODE=$$mode SGM_CORNER=$$corner \
	    SGM_FLAT_DIR=$(OWN)/flat $(STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -h "^FIGURE\|^FLAT TIMING" $$log || status=1; \
	done; done; \
	tclsh scripts/flat_timing_endpoints.tcl $(OWN)/flat || status=1; \
	exit $$status

clock-insertion: $(E)/final.done $(T)/final.done
	mkdir -p $(OWN)
	env $(FLAT_SLOW) SGM_SDC=flow/sdc/sgm_top.sdc SGM_MODE=func \
	  $(STA) scripts/clock_insertion.tcl > $(OWN)/clock_insertion.log 2>&1 || status=1; \
	grep -h "^clk\|^hclk\|^FIGURE\|^CLOCK INSERTION" $(OWN)/clock_insertion.log; exit $${status:-0}

# RTL activity of the sustained workload and of its idle stretch, mapped onto
# the final netlists: about 10 minutes, most of it the testbench build
idle-power: $(E)/final.done $(T)/final.done
	mkdir -p $(OWN)
	env $(FLAT_SLOW) SGM_SDC=flow/sdc/sgm_top.sdc SGM_WORK=$(OWN)/idle_power SGM_THREADS=$(NUM_CORES) \
	  scripts/idle_power > $(OWN)/idle_power.log 2>&1 || status=1; \
	grep -h "window\|^FIGURE\|^IDLE POWER" $(OWN)/idle_power.log; exit $${status:-0}

partition-check: $(E)/final.done $(T)/final.done
	SGM_ENGINE_FLOORPLAN_ODB=$(E_RESULTS)/2_floorplan.odb SGM_ENGINE_ODB=$(E_FINAL_RESULTS)/6_final.odb \
	  SGM_TOP_ODB=$(T_RESULTS)/3_place.odb \
	  openroad -no_splash -exit -threads 1 scripts/partition_check.tcl

# ---------------------------------------------------------------- scan and reset checks
# Chain descriptions for the hand-off, a shift simulation through every chain
# on the final netlists, and a four-state simulation of the control outputs
# after reset
E_CHAINS = $(E)/sgm_engine_scan_chains.txt
T_CHAINS = $(T)/sgm_top_scan_chains.txt
$(E_CHAINS): $(E)/final.done scripts/scan_chains
	SGM_ODB=$(E_FINAL_RESULTS)/6_final.odb SGM_OUT=$@ openroad -no_splash -exit scripts/scan_chains
$(T_CHAINS): $(T)/final.done $(E_CHAINS) scripts/scan_chains
	SGM_ODB=$(T_RESULTS)/6_final.odb SGM_BLOCK_CHAINS=$(E_CHAINS) SGM_OUT=$@ \
	  openroad -no_splash -exit scripts/scan_chains
.PHONY: scan-chains scan-shift-sim four-state-sim
scan-chains: $(E_CHAINS) $(T_CHAINS)
scan-shift-sim: $(E_CHAINS) $(T_CHAINS)
	SGM_LEVEL=sgm_engine SGM_NETLISTS=$(E_FINAL_RESULTS)/6_final.v SGM_CHAINS=$(E_CHAINS) \
	  SGM_LIBS="$(SGM_SLOW_LIBS)" SGM_WORK=$(E)/scan_shift SGM_JOBS=$(NUM_CORES) tclsh scripts/scan_shift_sim
	SGM_LEVEL=sgm_top SGM_NETLISTS="$(T_RESULTS)/6_final.v $(E_FINAL_RESULTS)/6_final.v" SGM_CHAINS=$(T_CHAINS) \
	  SGM_LIBS="$(SGM_SLOW_LIBS)" SGM_WORK=$(T)/scan_shift SGM_JOBS=$(NUM_CORES) tclsh scripts/scan_shift_sim
four-state-sim: $(E)/final.done $(T)/final.done
	SGM_NETLISTS="$(T_RESULTS)/6_final.v $(E_FINAL_RESULTS)/6_final.v" SGM_LIBS="$(SGM_SLOW_LIBS)" \
	  SGM_WORK=$(T)/four_state tclsh scripts/four_state_sim

# ---------------------------------------------------------------- hand-off
# Views for chip integration from the final databases: GDS, LEF, Liberty of
# each corner, netlist, SPEF and SDC of each mode for both levels, the scan
# chain descriptions and the cell-list pair. ASAP7 has one set of extraction
# rules for every corner, so each level gets one SPEF, named for all corners.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs
H_E = $(HANDOFF)/sgm_engine
H_T = $(HANDOFF)/sgm_top
E_FINAL = $(E_FINAL_RESULTS)/6_final
T_FINAL = $(T_RESULTS)/6_final
CORNERS = slow typical fast
CORNER_LIBS = $(if $(filter slow,$(1)),$(SGM_SLOW_LIBS),$(if $(filter fast,$(1)),$(SGM_FAST_LIBS),$(SGM_TYPICAL_LIBS)))

# The final files and the engine's views come from their stages; a missing
# one stops the copy or the session that reads it.
$(E_FINAL).odb $(E_FINAL).gds $(E_FINAL).v $(E_FINAL).spef: $(E)/final.done ;
$(T_FINAL).odb $(T_FINAL).gds $(T_FINAL).v $(T_FINAL).spef: $(T)/final.done ;
$(ENGINE_VIEWS)/sgm_engine.lef $(addprefix $(ENGINE_VIEWS)/sgm_engine_,$(addsuffix .lib,$(CORNERS))): $(E)/abstract.done ;

COPY = mkdir -p $(@D) && test -s $< && cp $< $@
$(H_E)/sgm_engine.gds: $(E_FINAL).gds
	$(COPY)
$(H_E)/sgm_engine.v: $(E_FINAL).v
	$(COPY)
$(H_E)/sgm_engine_all_corners.spef: $(E_FINAL).spef
	$(COPY)
$(H_E)/sgm_engine.lef: $(ENGINE_VIEWS)/sgm_engine.lef
	$(COPY)
$(H_E)/sgm_engine_%.lib: $(ENGINE_VIEWS)/sgm_engine_%.lib
	$(COPY)
$(H_E)/sgm_engine_scan_chains.txt: $(E_CHAINS)
	$(COPY)
$(H_T)/sgm_top.gds: $(T_FINAL).gds
	$(COPY)
$(H_T)/sgm_top.v: $(T_FINAL).v
	$(COPY)
$(H_T)/sgm_top_all_corners.spef: $(T_FINAL).spef
	$(COPY)
$(H_T)/sgm_top_scan_chains.txt: $(T_CHAINS)
	$(COPY)
$(HANDOFF)/cell_list/%: %
	$(COPY)

# The top's timing model for the SoC, one session a corner with the engine's
# model of that corner; the slow session also writes the LEF.
SESSION = > $(HANDOFF_LOGS)/$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(@F).log; exit 1; }
$(H_T)/sgm_top_%.lib: $(T_FINAL).odb $(T_FINAL).spef $(ENGINE_VIEWS)/sgm_engine_%.lib flow/abstract.tcl flow/session_inputs.tcl flow/sdc/sgm_top.sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	env SGM_CORNER=$* SGM_LIBS="$(call CORNER_LIBS,$*) $(ENGINE_VIEWS)/sgm_engine_$*.lib" \
	  SGM_ODB=$(T_FINAL).odb SGM_SPEF=$(T_FINAL).spef SGM_SDC=flow/sdc/sgm_top.sdc SGM_LIB_OUT=$@ \
	  $(if $(filter slow,$*),SGM_LEF_OUT=$(H_T)/sgm_top.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/abstract.tcl $(SESSION)
$(H_T)/sgm_top.lef: $(H_T)/sgm_top_slow.lib
	test -s $@

# Constraints of each level and mode, written out as sign-off reads them
MODE_SDC = mkdir -p $(@D) $(HANDOFF_LOGS) && env SGM_MODE=$(1) SGM_LIBS="$(SGM_SLOW_LIBS) $(2)" \
  SGM_ODB=$(3).odb SGM_SPEF=$(3).spef SGM_SDC=$< SGM_SDC_OUT=$@ \
  openroad -no_splash -threads $(NUM_CORES) -exit flow/mode_sdc.tcl $(SESSION)
$(H_E)/sgm_engine_func.sdc: flow/sdc/sgm_engine.sdc flow/mode_sdc.tcl flow/session_inputs.tcl $(E_FINAL).odb $(E_FINAL).spef
	$(call MODE_SDC,func,$(E_MACRO_LIBS),$(E_FINAL))
$(H_E)/sgm_engine_shift.sdc: flow/sdc/sgm_engine_shift.sdc flow/mode_sdc.tcl flow/session_inputs.tcl $(E_FINAL).odb $(E_FINAL).spef
	$(call MODE_SDC,shift,$(E_MACRO_LIBS),$(E_FINAL))
$(H_T)/sgm_top_func.sdc: flow/sdc/sgm_top.sdc flow/mode_sdc.tcl flow/session_inputs.tcl $(T_FINAL).odb $(T_FINAL).spef $(ENGINE_VIEWS)/sgm_engine_slow.lib
	$(call MODE_SDC,func,$(ENGINE_VIEWS)/sgm_engine_slow.lib,$(T_FINAL))
$(H_T)/sgm_top_shift.sdc: flow/sdc/sgm_top_shift.sdc flow/mode_sdc.tcl flow/session_inputs.tcl $(T_FINAL).odb $(T_FINAL).spef $(ENGINE_VIEWS)/sgm_engine_slow.lib
	$(call MODE_SDC,shift,$(ENGINE_VIEWS)/sgm_engine_slow.lib,$(T_FINAL))

HANDOFF_FILES = \
  $(addprefix $(H_E)/sgm_engine,.gds .lef .v _all_corners.spef _func.sdc _shift.sdc _scan_chains.txt) \
  $(addprefix $(H_E)/sgm_engine_,$(addsuffix .lib,$(CORNERS))) \
  $(addprefix $(H_T)/sgm_top,.gds .lef .v _all_corners.spef _func.sdc _shift.sdc _scan_chains.txt) \
  $(addprefix $(H_T)/sgm_top_,$(addsuffix .lib,$(CORNERS))) \
  $(HANDOFF)/cell_list/flow/cell_list.tcl $(HANDOFF)/cell_list/scripts/count_slvt
.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)
	tclsh scripts/count_slvt $(H_E)/sgm_engine.v $(H_T)/sgm_top.v
	ls -l $(HANDOFF_FILES)

# The views read back by the tools that use them: the top timed with the
# engine's models against both netlists flat, at SS and FF, and the LEF of
# each level placed by the floorplanner
handoff-check: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_LOGS)
	status=0; \
	for corner in slow fast; do \
	  libs="$(SGM_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(SGM_FAST_LIBS)"; \
	  for view in model flat; do \
	    log=$(HANDOFF_LOGS)/view_timing_$${view}_$$corner.log; \
	    env SGM_VIEW=$$view SGM_CORNER=$$corner SGM_MODE=func SGM_SDC=flow/sdc/sgm_top.sdc \
	      SGM_LIBS="$$libs $(E_MACRO_LIBS)" SGM_ENGINE_LIB=$(H_E)/sgm_engine_$$corner.lib \
	      SGM_TOP_NETLIST=$(H_T)/sgm_top.v SGM_ENGINE_NETLIST=$(H_E)/sgm_engine.v \
	      SGM_TOP_SPEF=$(H_T)/sgm_top_all_corners.spef SGM_ENGINE_SPEF=$(H_E)/sgm_engine_all_corners.spef \
	      $(STA) scripts/view_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h "^FIGURE\|^VIEW TIMING" $$log || status=1; \
	  done; \
	done; \
	for level in sgm_engine sgm_top; do \
	  SGM_LEF=$(HANDOFF)/$$level/$$level.lef SGM_NETLIST=$(HANDOFF)/$$level/$$level.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -exit -threads 1 scripts/lef_floorplan.tcl > $(HANDOFF_LOGS)/lef_floorplan_$$level.log 2>&1 || status=1; \
	  grep -h "^lef_floorplan\|^FIGURE" $(HANDOFF_LOGS)/lef_floorplan_$$level.log || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- sign-off
# Both levels from a clean checkout to GDS, the sign-off command in full on
# each, and the project's own checks. Every step runs even when an earlier
# one fails, and the target fails if any did.
SIGNOFF_STEPS = signoff-engine signoff-top own-signoff scan-shift-sim four-state-sim gated-flops count-slvt check-floorplan
.PHONY: signoff signoff-engine signoff-top
signoff: $(E)/final.done $(E)/abstract.done $(T)/final.done
	status=0; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status
signoff-engine:
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) -D variant=$(E_FINAL_VARIANT)
signoff-top:
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) -D engine_variant=$(E_FINAL_VARIANT)

# ---------------------------------------------------------------- checks
.PHONY: all check-flow check-floorplan engine-timing top-timing top-timing-classes engine-tree-report top-tree-report gated-flops count-slvt early signoff-function signoff-function-top signoff-function-engine ci ci-function ci-flow ci-placed clean
all: $(E)/final.done $(E)/abstract.done $(T)/final.done

# Flow checks on the engine at global placement
check-flow: $(E)/global_place.done
	SGM_ODB=$(E_RESULTS)/3_3_place_gp.odb SGM_SDC=flow/sdc/sgm_engine.sdc SGM_LIBS="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS)" \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_flow.tcl

# Floorplan and scan targets on the final databases of both levels
check-floorplan: $(E)/final.done $(T)/final.done
	SGM_LEVEL=sgm_engine SGM_ODB=$(E_FINAL_RESULTS)/6_final.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan
	SGM_LEVEL=sgm_top SGM_ODB=$(T_RESULTS)/6_final.odb \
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

# Failing setup endpoints of the top after its tree, grouped by where their
# paths start and end (placement parasitics); CLASSES_ODB names another stage
CLASSES_ODB ?= $(T_RESULTS)/4_cts.odb
top-timing-classes: $(T)/cts.done
	SGM_SLOW_LIBS="$(SGM_SLOW_LIBS) $(E_MACRO_LIBS) $(ENGINE_VIEWS)/sgm_engine_slow.lib" SGM_FAST_LIBS="$(SGM_FAST_LIBS) $(E_MACRO_LIBS) $(ENGINE_VIEWS)/sgm_engine_fast.lib" \
	  SGM_ODB=$(CLASSES_ODB) SGM_SDC=flow/sdc/sgm_top.sdc SGM_TREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/timing_classes.tcl | grep "^timing classes\|^class"

# Clock tree of each level after CTS, one session a corner: stages,
# insertion, skew, clock slew, the slowest branches, tree cells and hold buffers
TREE_REPORT = for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SGM_SLOW_LIBS)";; typical) libs="$(SGM_TYPICAL_LIBS)";; fast) libs="$(SGM_FAST_LIBS)";; esac; \
	  env SGM_CORNER=$$corner SGM_LIBS="$$libs $(2)" $(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/clock_tree_report.tcl || exit 1; \
	done
engine-tree-report: $(E)/cts.done
	$(call TREE_REPORT,SGM_ODB=$(E_RESULTS)/4_cts.odb SGM_SDC=flow/sdc/sgm_engine.sdc,$(E_MACRO_LIBS)) > $(E)/clock_tree.txt
	grep -v "^\[WARNING" $(E)/clock_tree.txt

top-tree-report: $(T)/cts.done
	$(call TREE_REPORT,SGM_ODB=$(T_RESULTS)/4_cts.odb SGM_SDC=flow/sdc/sgm_top.sdc,$(E_MACRO_LIBS) $(ENGINE_VIEWS)/sgm_engine_$$corner.lib) > $(T)/clock_tree.txt
	grep -v "^\[WARNING" $(T)/clock_tree.txt

# Flops behind clock gates over the whole block: the engine counts six times
gated-flops: $(E)/final.done $(T)/final.done
	SGM_PARTS="$(E_FINAL_RESULTS)/6_final.odb 6 $(T_RESULTS)/6_final.odb 1" \
	  openroad -no_splash -exit scripts/count_gated_flops.tcl

count-slvt:
	tclsh scripts/count_slvt $(E_RESULTS) $(E_FINAL_RESULTS) $(T_RESULTS)

# Constraints and taps of both levels, on the placed engine and the
# synthesized top
early: $(E)/place.done $(T)/netlist.done
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) --early $(E_RESULTS)/3_place.odb
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) --early $(T_RESULTS)/1_2_yosys.v

FUNCTION_CHECKS = lock,design,bench,coverage,mutants
signoff-function: signoff-function-top signoff-function-engine
signoff-function-top:
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) --only $(FUNCTION_CHECKS)
signoff-function-engine:
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) --only $(FUNCTION_CHECKS)

# The README's test command. The function sign-off of both levels and the
# flow run side by side; the flow stops at the engine's global placement,
# which the checks and the early sign-off take as placed.
ci:
	$(MAKE) -j2 ci-function ci-flow
ci-function:
	$(MAKE) -j2 signoff-function
ci-flow:
	$(MAKE) -j1 check-flow ci-placed
ci-placed: $(E)/global_place.done $(T)/netlist.done
	SGM_LEVEL=sgm_engine SGM_ODB=$(E_RESULTS)/3_3_place_gp.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan
	SGM_ODB=$(E_RESULTS)/3_3_place_gp.odb SGM_OUT=$(E)/sgm_engine_scan_chains_placed.txt \
	  openroad -no_splash -exit scripts/scan_chains
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_engine.toml -D build=$(BUILD) --early $(E_RESULTS)/3_3_place_gp.odb
	signoff run -j $(SIGNOFF_CORES) signoff/sgm_top.toml -D build=$(BUILD) --early $(T_RESULTS)/1_2_yosys.v

clean:
	rm -rf $(CELLS) $(E) $(T)
