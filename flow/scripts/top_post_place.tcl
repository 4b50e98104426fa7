# ----------------------------------------------------------------------------
# top_post_place.tcl  Setup repair after detailed placement
# ----------------------------------------------------------------------------
# The stock flow repairs setup only after the tree. Repairing here, against
# ideal clocks, shows at placement which paths the RTL must shorten.

source [file join [file dirname [info script]] top_layer_rc.tcl]

# ============================================================================
# TAP reset synchroniser
# ============================================================================
# The placer leaves the synchroniser at the trst_n pin, far from the TAP, and
# the tck tree then reaches it through a long wire whose slew breaks the
# clock limit. It moves to the centre of the TAP's cells, and trst_n, an
# asynchronous input, has the full period bound of its exception to get there.
set block   [ord::get_db_block]
set tap_x   0.0
set tap_y   0.0
set tap_count 0
foreach inst [$block getInsts] {
  if {[string match "u_tap.*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    set tap_x [expr {$tap_x + $x}]
    set tap_y [expr {$tap_y + $y}]
    incr tap_count
  }
}
if {$tap_count == 0} {
  error "top_post_place: no TAP cells found"
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match "u_tap_reset_sync.*" [$inst getName]]} {
    $inst setLocation [expr {round($tap_x / $tap_count)}] [expr {round($tap_y / $tap_count)}]
    incr moved
  }
}
utl::info FLW 13 "Moved $moved TAP reset synchroniser cells to the TAP's centre."
detailed_placement

# ============================================================================
# Scan control trees
# ============================================================================
# Leaves of at most 32 pins in 20 um bins, then buffers of at most 12 inputs
# in bins four times wider, up to one root. The port's input buffer moves to
# its port, and the held net and the tree's nets are handed back to repair,
# which buffers the long wires from the port to the root and from the root
# down: held out of repair, the buffer at the sinks' centre drove the wire
# from the port alone, 658 ps of slew at SS against 320 ps (run S11).
source [file join [file dirname [info script]] top_tree_procs.tcl]

set scan_levels [list {BUFx4_ASAP7_75t_R 20 32} {BUFx12f_ASAP7_75t_R 80 12} \
  {BUFx16f_ASAP7_75t_R 320 12} {BUFx16f_ASAP7_75t_R 1e4 12}]
set core [$block getCoreArea]
foreach port {scan_en scan_mode} {
  set in_buf [$block findInst ${port}_in_buf]
  set port_box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$in_buf getMaster] getWidth])}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$in_buf getMaster] getHeight])}]
  $in_buf setLocation $x $y
  $in_buf setDoNotTouch 0

  set load_net [$block findNet ${port}_loads]
  set sinks [lsearch -all -inline -not -exact [$load_net getITerms] [$load_net getFirstOutput]]
  $load_net setDoNotTouch 0
  set root [tree_build $load_net $sinks ${port}_tree SIGNAL $scan_levels]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[string match ${port}_tree_buf_* [$inst getName]]} {
      incr buffers
    }
  }
  utl::info FLW 14 "$port: tree of $buffers buffers over [llength $sinks] pins below $root, input buffer at its port."
}
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_connect
estimate_parasitics -placement

# ============================================================================
# Setup repair
# ============================================================================
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
