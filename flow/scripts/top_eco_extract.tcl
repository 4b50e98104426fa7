# ----------------------------------------------------------------------------
# top_eco_extract.tcl  Parasitics of the routed top for the ECO stage
# ----------------------------------------------------------------------------
# A session of its own, because extraction drops the router's patches from
# the database in memory, and the ECO stage writes its database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 2_floorplan.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
