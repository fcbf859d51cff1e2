# Settings shared by both levels. The top Makefile passes the cell list
# (SGM_* variables) and the barred cells on the command line, because the
# platform's own DONT_USE_CELLS would overwrite a value set here.
export PLATFORM = asap7
# RVT first: ties, fill, taps and the synthesis buffer are RVT.
export ASAP7_USE_VT = RVT LVT
export NUM_CORES ?= 4

# Synthesis
# The flow's default corner is the fast one; synthesis maps at the slow one.
export CORNER = WC
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# State machines keep the RTL's encoding (-nofsm): the sign-off's RTL
# comparison of run r7's top found the result merge's state re-encoded
# (state[1] of the RTL and state[3] to [5] of the netlist without partners),
# and every register fed by it counted as differing.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SGM_FLOW_DIR = flow
export SGM_GATE_MIN_FLOPS = 32
export POST_SYNTH_TCL = flow/scan_insert.tcl

# Corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SGM_SLOW_LIBS) $(SGM_SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(SGM_FAST_LIBS) $(SGM_FAST_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 15
export CTS_BUF_LIST = $(SGM_CLOCK_BUFFERS)

# Floorplan
export TAPCELL_TCL = flow/tapcell.tcl

# Placement
export PLACE_DENSITY = 0.62
# Slew is repaired against the estimated wires to 80% of the Liberty's
# 320 ps, because the scan enable tree that passed at placement came out
# up to 14% over the limit once routed (run r7).
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = flow/supplies.tcl
export POST_RESIZE_TCL = flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
