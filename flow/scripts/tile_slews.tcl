# ----------------------------------------------------------------------------
# tile_slews.tcl  Input transitions of the routed top at the tile pins
# ----------------------------------------------------------------------------
# Run once for each corner, with CORNERS naming that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC has asked for arrivals, so the parasitics are read after it, as
# sign-off reads them.
read_spef $::env(RESULTS_DIR)/6_final.spef

# ============================================================================
# Transitions
# ============================================================================
# The largest of the eight instances serves setup (-max) and the smallest
# serves hold (-min). Pins held constant in the mode are left out.
set slews [dict create]
foreach tile [get_cells -filter "ref_name == hsr_tile" *] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set name [get_property $pin lib_pin_name]
    foreach {key property pick} {
      rise_max slew_max_rise max
      fall_max slew_max_fall max
      rise_min slew_min_rise min
      fall_min slew_min_fall min
    } {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} continue
      if {[dict exists $slews $name $key]} {
        set value [tcl::mathfunc::$pick $value [dict get $slews $name $key]]
      }
      dict set slews $name $key $value
    }
  }
}
if {![dict size $slews]} {
  error "tile_slews: no hsr_tile input pin found"
}

file mkdir $::env(TILE_SLEWS_DIR)
set path [file join $::env(TILE_SLEWS_DIR) hsr_tile_slews_$corner.tcl]
set out [open $path w]
puts $out "# hsr_tile_slews_$corner.tcl  Written by tile_slews.tcl, times in ps"
foreach name [lsort -dictionary [dict keys $slews]] {
  dict for {key value} [dict get $slews $name] {
    lassign [split $key _] edge side
    puts $out [format "set_input_transition -%s -%s %8.2f \[get_ports {%s}\]" $edge $side $value $name]
  }
}
close $out
puts "tile_slews: [dict size $slews] tile inputs written to $path"
