# ----------------------------------------------------------------------------
# handoff_views.tcl  Flat SDC of one mode, and abstract LEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit_liberty.tcl]

set design  $::env(HANDOFF_DESIGN)
set mode    $::env(HANDOFF_MODE)
set corners {SS TT FF}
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
  # Sequential cells from the copy with the clock gates mended
  foreach path [kit_liberty {RVT LVT SLVT} $corner $seq] {
    read_liberty -corner $corner $path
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

# The tile views' early derates (flow/scripts/tile_views.tcl). With all three
# corners loaded, each applies the smallest factor read, which the flat SDC
# then carries for every corner.
foreach fragment $::env(HANDOFF_EARLY_SDC) {
  source $fragment
}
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
