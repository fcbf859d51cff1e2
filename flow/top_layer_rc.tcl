# M8 and M9 carry the top's grid but have no resistance in the platform,
# which stops the drop analysis. The values are those of the extraction
# rules, with M7's capacitance, since no signal routes there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
