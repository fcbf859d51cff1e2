# sgm_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core and AXI clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock, 400 MHz, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins
# The flow leaves scan_en and test_mode free, so that placement and repair
# see the shift paths too; only sign-off holds them for this mode.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # They change only while the tester runs the shift clock, and the shift
  # mode times scan_en at 10 ns, so their setup is cut here and hold stays.
  # In one clk cycle they missed by 685 ps at the engines' scan_en pins,
  # whose timing model wants scan_en 249 ps ahead of the engine clock pin.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Ports by interface
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# Drivers and loads
# The timing model for the SoC is written without drivers, because it would
# count the clock driver into every arc.
if {![info exists ::sgm_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $axi_inputs $ahb_inputs [get_ports {rst_n hresetn scan_en test_mode scan_in*}]]
}
set_load 3 [concat $axi_outputs [get_ports scan_out*]]
set_load 8 $ahb_outputs

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# AXI4 manager, NoC bridge adjacent
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 470 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 530 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan ports of the clk chains, timed here too because the flow repairs
# shift paths in this mode
set_input_delay {*}$outside -max 353 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set inputs {}
set outputs {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend inputs [get_ports "scan_in\[$bit\]"]
  lappend outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$outside -max 353 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 353 $outputs
set_output_delay {*}$outside -min 0 $outputs

# AHB-Lite subordinate and interrupt, fabric far
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan port of the hclk chain
set_input_delay {*}$outside -max 750 [get_ports {scan_in[27]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[27]}]

# scan_en also reaches the SE pins of the hclk chain. Its delay against clk
# makes those clk to hclk paths, which carry no hold check, so it is timed
# against hclk as well to get them checked and repaired.
set_input_delay {*}$outside -max 750 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[27]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[27]}]

# Chain ports carry only shift data. In this mode scan_en holds every SE at
# 0, but the scan flop's Liberty keeps its SI checks without a condition and
# the engines' timing model has no condition at all. So their setup, through
# the engines' scan_in and scan_out pins too, is cut here and checked in the
# shift mode at 10 ns. Hold stays, being the same check as in shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Resets
# Both are asserted asynchronously and released through a reset synchronizer
# of their own domain, so their paths are bounded by one period of that
# domain and carry no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
if {[info exists ::SIGNOFF_MODE]} {
  set_false_path -hold -from [get_ports {rst_n hresetn}]
} else {
  # The shift mode times both pins as data of their clocks, and the removal
  # at their reset synchronizers missed there (hresetn by 35.5 ps in run
  # r11, rst_n by 22.7 ps in r12). The flow keeps those checks, so that
  # hold repair delays the pins.
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
}

# Crossings between clk and hclk
# Every crossing goes through a synchronizer or is held stable by a four-phase
# handshake, and none has a hold check. The shadow configuration is sampled
# one clk cycle after the synchronized request, so hclk to clk is bounded by
# one clk period. From clk to hclk the registers are the synchronizers' first
# stages and the error flags taken at the done event, also bounded by one clk
# period, so that the bits of one synchronizer resolve at most one hclk edge
# apart, which the extra stage on done needs to tell a core reset from a
# completion. Only the result words run to the read data port, beside its
# 1,250 ps output budget, and they get one hclk period. The bounds name
# clocks and ports, not register pins, because the flow's scan insertion
# swaps the flops after the SDC is first read and a pin list would be lost.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_ports ahb_hrdata*]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
