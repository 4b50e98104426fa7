# ----------------------------------------------------------------------------
# top_report.tcl  Timing and size figures of the placed top
# ----------------------------------------------------------------------------
# Run by make top-place on 3_place.odb, with parasitics estimated from the
# placement.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] top_layer_rc.tcl]
estimate_parasitics -placement

set report_file $::env(TOP_REPORT)
set report [open $report_file w]

# ============================================================================
# Size
# ============================================================================
set block      [ord::get_db_block]
set cells      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

puts $report [format "cells            %d" $cells]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilisation_pct  %.2f (cells over the core left by macros and tiles)" \
  [expr {100.0 * $cell_area / $free_area}]]

# ============================================================================
# Timing
# ============================================================================
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_ps  %.1f" $corner [sta::worst_slack -scene $corner -max]]
  puts $report [format "setup_tns_%s_ps  %.1f" $corner [sta::total_negative_slack -scene $corner -max]]
  puts $report [format "hold_wns_%s_ps   %.1f" $corner [sta::worst_slack -scene $corner -min]]
}
close $report

# Worst paths at the slow corner, one to each endpoint
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_file.ends
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_file.paths
puts [exec cat $report_file]
