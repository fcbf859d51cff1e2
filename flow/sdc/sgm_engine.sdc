# sgm_engine, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# The flow leaves scan_en and test_mode free, so that placement and repair
# see the shift paths too, and times them in one clk cycle; only sign-off
# holds them for this mode.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Abstract views are written without drivers, because the timing model
# would count the clock driver into every arc.
if {![info exists ::sgm_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [get_ports {rst_n in_* out_ready scan_en test_mode scan_in*}]
}
set_load 3 [get_ports {credit_* out_valid out_data* out_strb* out_eye out_row* out_col* out_last tile_ready busy clock_on scan_out*}]

# Derates
# The SRAMs have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# Port budgets, from the mean clock arrival at the engine's registers
set outside [at_mean_arrival clk]

# Reset and tile input, from the top's registers
set inputs [get_ports {rst_n in_*}]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Result output, to the top's result merge
set_input_delay {*}$outside -max 700 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set outputs [get_ports {out_valid out_data* out_strb* out_eye out_row* out_col* out_last}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Credits and status, to the top's request generators and scheduler
set outputs [get_ports {credit_* tile_ready busy clock_on}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
# Timed in this mode too, because the flow repairs shift paths here.
set_input_delay {*}$outside -max 353 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 353 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 353 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Chain ports carry only shift data. In this mode scan_en holds every SE at
# 0, but the scan flop's Liberty keeps its SI checks without a condition, so
# their setup is cut here and checked in the shift mode at 10 ns. Hold stays,
# being the same check as in shift. The abstract keeps these arcs, because
# the top's shift mode times the chains through them.
if {![info exists ::sgm_abstract]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
