# ----------------------------------------------------------------------------
# top_layer_rc.tcl  Wire parasitics fitted to the routed top's extraction
# ----------------------------------------------------------------------------
# The platform's values put M2 56% high in resistance and M7 33% low in
# capacitance against the extraction of the routed top (run P10c), and the
# extraction puts each segment's coupling at its far end, which makes long
# nets slower than an even spread. Resistance is the fitted value times the
# 75th percentile of that effect per layer, and clock wires take their own
# fit (runs/top-rc-correlation.rst).
set_layer_rc -layer M2 -resistance 4.33E-02 -capacitance 1.72E-01
set_layer_rc -layer M3 -resistance 4.47E-02 -capacitance 1.60E-01
set_layer_rc -layer M4 -resistance 2.63E-02 -capacitance 1.90E-01
set_layer_rc -layer M5 -resistance 2.80E-02 -capacitance 1.82E-01
set_layer_rc -layer M6 -resistance 1.65E-02 -capacitance 1.90E-01
set_layer_rc -layer M7 -resistance 1.72E-02 -capacitance 1.95E-01
set_wire_rc -signal -resistance 3.54E-02 -capacitance 1.74E-01
set_wire_rc -clock  -resistance 2.51E-02 -capacitance 1.59E-01
