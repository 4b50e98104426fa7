# ----------------------------------------------------------------------------
# top_clock_detach.tcl  Tile and bank clock pins off the register tree
# ----------------------------------------------------------------------------
# The tree builder would balance the tiles' and macros' clock pins against
# the top's registers through their Liberty insertion delay and so lose the
# planned macro lead. Their pins are taken off gclk here and hung on the
# spine trunk after the tree is built.

# Wire parasitics fitted to the routed top's extraction, in place of the
# platform's generic clock resistance of 51 ohm/um
source [file join [file dirname [info script]] top_layer_rc.tcl]

set block [ord::get_db_block]
set gclk_net [[$block findBTerm gclk] getNet]

set detached 0
foreach iterm [$gclk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr detached
  }
}
utl::info FLW 141 "Took $detached tile and macro clock pins off gclk for the trunk."
