# Stereo hole-fill disparity engine: the top with six engine partitions, as laid out by the flow
include = "signoff/sgm_top.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"
# The flow variants whose final databases and GDS are judged: the top's
# base, or eco once its ECO stage has run (make top-eco-final), and the
# engine's final stage, eco (make engine-final)
variant = "base"
engine_variant = "eco"

[files]
synth = "$build/sgm_top/results/asap7/sgm_top/base/1_2_yosys.v"
odb = "$build/sgm_top/results/asap7/sgm_top/$variant/6_final.odb"
gds = "$build/sgm_top/results/asap7/sgm_top/$variant/6_final.gds"

# Power at the sustained workload's window, which the bench marks with
# FIGURE lines
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/sgm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sgm_top_shift.sdc"]

# Test ports in the functional mode. scan_en and test_mode are held there;
# the chain ports keep 30% of the period, as in shift, so that the flow
# repairs the shift paths in this mode too.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "sgm_engine"
lef = "$build/sgm_engine/views/sgm_engine.lef"
gds = "$build/sgm_engine/results/asap7/sgm_engine/$engine_variant/6_final.gds"
lib = { slow = "$build/sgm_engine/views/sgm_engine_slow.lib", typical = "$build/sgm_engine/views/sgm_engine_typical.lib", fast = "$build/sgm_engine/views/sgm_engine_fast.lib" }

# Ports that the interface leaves unused or fixed
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the AHB-Lite registers answer every transfer OKAY, as the interface states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst*", "ahb_hprot*"]
reason = "registers are word addressed with address bits 1 and 0 ignored, a transfer is taken on htrans[1] alone (NONSEQ and SEQ alike), and burst and protection carry nothing for the registers"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "the block issues no exclusive access, so EXOKAY cannot come back, and bit 1 alone marks SLVERR and DECERR"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer of their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets as data"

# Start handshake, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs*request", "u_ahb_regs*ahb_running"]
modes = ["func"]
reason = "four-phase request level and the hclk side's out-of-reset level, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs*shadow*"]
modes = ["func"]
reason = "shadow configuration, written only by an accepted start and sampled one clk cycle after the synchronized request"

# Status and results, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs*core_running", "u_ahb_regs*core_busy", "u_ahb_regs*core_ack", "u_ahb_regs*core_results_valid", "u_ahb_regs*core_done"]
modes = ["func"]
reason = "core status levels, each through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine*clock_on*"]
modes = ["func"]
reason = "each engine's root gate level, read in STATUS for software and the testbench, each bit through two stages on its own"

# Errors and results, clk to hclk, qualified by the synchronized status
[[crossing]]
scheme = "qualified"
from = ["u_scheduler.axi_error", "u_scheduler.desc_error"]
modes = ["func"]
reason = "the job's error levels are held from the job's end and taken into the STATUS flags only by the done event of the synchronized core_done"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.error_address", "u_scheduler.tiles_done", "u_scheduler.tiles_skipped"]
modes = ["func"]
reason = "result words held after the job's end, read on ahb_hrdata only while the synchronized core_results_valid is set and no job is requested or running"

# Scan inputs into the engines
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_engine*"]
modes = ["func"]
reason = "each scan_in port reaches only the test input of an engine's first scan flop, which takes it only while scan_en is 1 in the shift mode"

# The handshake's synchronizers in test mode
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs*request", "u_ahb_regs*ahb_running", "u_ahb_regs*core_running", "u_ahb_regs*core_busy", "u_ahb_regs*core_ack", "u_ahb_regs*core_results_valid", "u_ahb_regs*core_done", "u_engine*clock_on*"]
modes = ["shift"]
reason = "the same two-stage synchronizers as in the functional mode, whose structure the test mode leaves as it is"

# Qualified words in test mode. A capture cycle pulses clk and hclk one at
# a time (the integration notes' scan section), so no register samples a
# word of the other domain while it changes.
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs*shadow*", "u_scheduler.axi_error", "u_scheduler.desc_error", "u_scheduler.error_address", "u_scheduler.tiles_done", "u_scheduler.tiles_skipped"]
modes = ["shift"]
reason = "the same qualified words as in the functional mode; in the test mode the tester pulses clk and hclk in separate capture cycles, and shift takes only the scan inputs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added by the flow's scan script after synthesis"
