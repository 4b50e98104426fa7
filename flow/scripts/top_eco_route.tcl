# ----------------------------------------------------------------------------
# top_eco_route.tcl  Slew and hold repair on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] top_link_procs.tcl]
set original [eco_start top_eco_route]
eco_link_notes

# ============================================================================
# Repair
# ============================================================================
# 8 ps of hold margin covers the typical corner, which this session does
# not load, and the difference between this extraction and sign-off's.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -verbose
eco_figures repaired

# ============================================================================
# Routing
# ============================================================================
# Hundreds of hold cells land among routed cells here: every net is routed
# again from its kept guide (eco_route, scope all).
eco_route $original $::env(TOP_ECO_OUT) all
close $::eco_report
