# ----------------------------------------------------------------------------
# top_post_cts.tcl  Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
# The port delays follow the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.

source [file join [file dirname $::env(TOP_CLOCK_TRUNK_TCL)] top_layer_rc.tcl]
source $::env(TOP_CLOCK_TRUNK_TCL)
source [file join [file dirname $::env(TOP_CLOCK_TRUNK_TCL)] top_link_tree.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
