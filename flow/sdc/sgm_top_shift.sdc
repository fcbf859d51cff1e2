# sgm_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clocks, 100 MHz on both domains
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The tester holds test_mode high for the whole test. scan_en is left free,
# so that its change between shift and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# Ports by domain
set clk_inputs [get_ports {rst_n m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid scan_en test_mode}]
set clk_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
for {set bit 0} {$bit < 27} {incr bit} {
  lappend clk_inputs [get_ports "scan_in\[$bit\]"]
  lappend clk_outputs [get_ports "scan_out\[$bit\]"]
}
set hclk_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[27]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq scan_out[27]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $clk_inputs $hclk_inputs]
set_load 3 $clk_outputs
set_load 8 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_load 3 [get_ports {scan_out[27]}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every port from and to the tester, 30% of the shift period
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 3000 $hclk_inputs
set_input_delay {*}$outside -min 0 $hclk_inputs
set_output_delay {*}$outside -max 3000 $hclk_outputs
set_output_delay {*}$outside -min 0 $hclk_outputs

# scan_en reaches the hclk chain's SE pins too, so it is timed against hclk as
# well, or those paths would be clk to hclk paths with no hold check
set_input_delay {*}$outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

# Crossings between clk and hclk
# The tester runs both clocks, but the domains' chains stay apart and
# functional crossings keep their synchronizers, so each direction is
# bounded by the shift period with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
