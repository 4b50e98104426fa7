# ----------------------------------------------------------------------------
# top_eco_route.tcl  Slew and hold repair on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] top_link_procs.tcl]
set ::eco_name top_eco_route
set ::eco_report [open $::env(TOP_ECO_REPORT) w]

set original [eco_open $::env(TOP_ECO_IN) $::env(TOP_ECO_SPEF)]
eco_figures before
foreach line [link_lines link [link_spread [link_registers [link_root]]]] {
  eco_note $line
}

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
eco_route $original $::env(TOP_ECO_OUT)
close $::eco_report
