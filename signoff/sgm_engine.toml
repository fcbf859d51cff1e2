# Stereo hole-fill disparity engine: the engine partition, as laid out by the flow
include = "signoff/sgm_engine.limits.toml"
design = "designs/sgm_engine.json"
# The gate-level run test=errors had no verdict within the sign-off's 20
# minutes in run r7's whole sign-off, with the top's run beside it on the
# machine; the time-outs are doubled.
patience = 2

[vars]
build = "build"
# The flow variant whose final database and GDS are judged: eco, the
# ECO stage's database, is the engine's final stage (make engine-final)
variant = "eco"

[files]
synth = "$build/sgm_engine/results/asap7/sgm_engine/base/1_2_yosys.v"
odb = "$build/sgm_engine/results/asap7/sgm_engine/$variant/6_final.odb"
gds = "$build/sgm_engine/results/asap7/sgm_engine/$variant/6_final.gds"

# Power at the sustained workload's window, which the bench marks with
# FIGURE lines
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/sgm_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sgm_engine_shift.sdc"]

# Port budgets between the engine and the top. Inputs come from the top's
# read DMA over a long route from the AXI strip; outputs go to the hub next
# to the engine's interface edge.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "in_*", "out_*", "credit_*", "tile_ready", "busy", "clock_on"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Test ports in the functional mode, where they are held or unused
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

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

# The launch loads 62 into the six low bits of each start_reference element
# and nothing else, so synthesis ties bits 1 to 5 to 1 and drops their
# flops. From a power-up state the RTL's bits hold any value until the first
# launch writes them, a state that the comparison's matching start states
# cannot pair; what they feed (the line buffer's view registers) rests on
# the random runs.
[[retimed]]
registers = ["u_ctrl.start_reference[0][1]", "u_ctrl.start_reference[0][2]", "u_ctrl.start_reference[0][3]",
  "u_ctrl.start_reference[0][4]", "u_ctrl.start_reference[0][5]", "u_ctrl.start_reference[1][1]",
  "u_ctrl.start_reference[1][2]", "u_ctrl.start_reference[1][3]", "u_ctrl.start_reference[1][4]",
  "u_ctrl.start_reference[1][5]"]
reason = "synthesis ties the constant low bits of each start_reference element (always loaded with 62) to their value and drops their flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added by the flow's scan script after synthesis"
