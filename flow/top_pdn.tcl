# Top power grid: M1 and M2 rails and M5 straps in the hub and the AXI
# strip, then M6, M7, M8 and M9 straps, each layer joined to the next, with
# block pins on M9. Over the engines the M7 straps land on the engines' M6
# pins. Each layer is joined only to its neighbour, so that no via stack
# leaves pads on the layers between: in run r7 the stacks from M5 to M8 and
# from the engines' M6 pins to M9 left M6 and M7 pads wider than the deck's
# 640 nm and V6 cuts 34 nm apart (50,267 markers in the sign-off's drc).
# The M6 to M7 and M8 to M9 vias take the cut pitches that the deck's via
# spacing needs.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and top straps
# M6 and M7 are also signal layers of the hub and of the strip's path over
# the lower engines. With M7 straps 21.6 um apart and M8 and M9 straps 20 um
# apart, the drop reached 3.66% inside an engine once the six engines drew
# their own runs' power (run r11), so M8 and M9 stand at half those pitches.
# The M9 straps are the block's pins and feed the grid along their length,
# so the drop that the top adds to an engine's own lies below them: in the
# vias down to the engines' M6 pins and along those pins between the M7
# straps that reach them. At 10.8 um M7 still left 1.524% on VDD inside an
# engine (run r12), so M7 now stands at 5.4 um, twice the landings on each
# engine pin at half the distance between them. M7 is at its widest strap in
# the width table, and M8 below its maximum width of 2 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10 -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines
define_pdn_grid -name engines -voltage_domains CORE -macro -cells sgm_engine \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
