# ----------------------------------------------------------------------------
# top_pre_final.tcl  Layer resistance for the final report's drop analysis
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance (PSM-0021). Sign-off takes 10
# ohm/um at minimum width for both, as top_ir_early.tcl does.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
