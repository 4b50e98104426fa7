# ----------------------------------------------------------------------------
# handoff_views.tcl  Flat SDC of one mode, and abstract LEF
# ----------------------------------------------------------------------------

set design  $::env(HANDOFF_DESIGN)
set mode    $::env(HANDOFF_MODE)
set corners {SS TT FF}
set nldm    [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set seq     $::env(HANDOFF_SEQ_DIR)

# ============================================================================
# Liberty
# ============================================================================
suppress_message STA 1212

# Each corner's view of a macro has the same library name, and OpenSTA keeps
# every copy for its own corner.
suppress_message STA 1140

# With all three corners loaded, at_mean_arrival picks the one register
# nearest the mean clock arrival at every corner, and write_sdc fixes it as a
# plain reference pin that serves each of them.
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach pattern {
      asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
      asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
      asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
      asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
    } {
      read_liberty -corner $corner [file join $nldm [format $pattern $vt $corner]]
    }
    # Sequential cells from the copy with the clock gates mended
    read_liberty -corner $corner [file join $seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach view $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $view
  }
}

# ============================================================================
# Design
# ============================================================================
read_db $::env(HANDOFF_ODB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

foreach corner $corners {
  read_spef -corner $corner [file join $::env(HANDOFF_PARASITICS) $corner.spef]
}

# ============================================================================
# Constraints
# ============================================================================
set_cmd_units -time ps -capacitance fF
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# OpenSTA's set_units checks the units against the Liberty that was read
# first, so a reader that loads the SRAM's view (in ns) ahead of the kit is
# warned.
set output $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp -digits 6 $output.body
set body [open $output.body]
set handle [open $output w]
puts $handle "# $design, mode $mode, written from [file tail $::env(HANDOFF_SDC)] on the routed database"
puts $handle "set_units -time ps -capacitance fF"
fcopy $body $handle
close $body
close $handle
file delete $output.body

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "handoff_views: $clock port delays count from $pin"
}
