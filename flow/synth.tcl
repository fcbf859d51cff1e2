# Synthesis with clock gate inference, run by the flow in place of its own
# script. The flow's preamble gives the Liberty, dont_use and ABC arguments.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Hardened blocks
# The front end copies a black box's local parameters onto its instances,
# which the netlist readers downstream reject, so they are removed.
foreach block [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach line [split [tee -q -s result.string dump t:$block] \n] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
      setparam -unset $name t:$block
    }
  }
}

# Arrays to flops
# Unpacked arrays are mapped here, one register per element and bit, named as
# in the RTL (offset[2][5]). The memory passes of synth would otherwise join
# the ports of neighbouring elements and widen the words (offset[1] holding
# elements 2 and 3), drop constant bits and number the rest from 0, and merge
# read registers into the array, so that the RTL comparison paired the wrong
# registers.
yosys proc
memory_collect
memory_map

# Coarse synthesis, every module kept
# Adders take the flow's Kogge-Stone carry map, because ripple carries are
# too slow at 850 MHz.
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# Both coarse passes take the same arguments, whose -nofsm keeps state
# encodings; the carry map is used only from the fine step on.
synth -run :fine {*}$synth_args
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Register names
# Flops keep their RTL names, which the equivalence check and the scan
# scripts rely on.
splitnets
yosys rename -wire t:*DFF*

# Clock gates
# Yosys gates only plain enable flops, so flops with a synchronous reset and
# an enable are first rewritten with the reset folded into the enable. Only
# an enable shared by at least SGM_GATE_MIN_FLOPS flops of one module gets a
# gate, and a narrower one stays a mux behind the root gate, so that the
# engine has one level of coarse gates. The test enable is tied low here
# and joined to scan_en after synthesis.
techmap -map $::env(SGM_FLOW_DIR)/reset_enable_map.v
techmap
opt_expr
opt_merge
opt_clean
clockgate -pos $::env(SGM_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SGM_GATE_MIN_FLOPS)

# Flops and logic
# The hold buffers (HB*) are left to hold repair; ABC would take them as
# plain buffers. Synthesis maps to RVT alone, the LVT clock buffers included,
# and the repair after the clock tree brings LVT where a path needs it.
# ABC maps with its &nf mapper (abc_map.script) in place of the script that
# ABC_AREA picks, whose map command built the logic from smaller gates and
# far more inverters, for more cells and area and no shorter paths.
lappend abc_args -dont_use HB* -dont_use *_ASAP7_75t_L
lappend abc_args -script $::env(SGM_FLOW_DIR)/abc_map.script
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use *_ASAP7_75t_L
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
