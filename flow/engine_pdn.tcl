# Engine power grid: M1 and M2 rails, M5 and M6 straps, block pins on M6
# where the top lands its grid. The SRAMs' M4 rails join the M5 straps that
# cross them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# One M5 pair every 5.4 um (20 rows) and one M6 pair every 5.4 um keep the
# engine's share of static drop (1% a rail) with margin at the estimated
# 4 mW a 64x256 and 2 mW a 128x64.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
