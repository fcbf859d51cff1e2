# Top power grid: M8 and M9 straps over the whole die with block pins on
# M9, landing on the engines' M6 pins by stacked vias from M9. The hub and
# the AXI strip have M1 and M2 rails and M5 straps that join M8. M6 is left
# out of the top's own grid: between the engines it would form short
# horizontal pieces in the 10 um channels that the grid cannot join.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and top straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20 -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
# The deck wants wider cut spacing between M8 and M9 than pdngen's default.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines
define_pdn_grid -name engines -voltage_domains CORE -macro -cells sgm_engine \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engines -layers {M6 M9}
