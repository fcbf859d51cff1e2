# sgm_engine, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The tester holds test_mode high for the whole test. scan_en is left free,
# so that its change between shift and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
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

# Every port from and to the tester, 30% of the shift period
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n in_* out_ready scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {credit_* out_valid out_data* out_strb* out_eye out_row* out_col* out_last tile_ready busy clock_on scan_out*}]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
