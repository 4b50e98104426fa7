# ----------------------------------------------------------------------------
# top_eco.tcl  Timing ECO on the routed top
# ----------------------------------------------------------------------------
# Run by make top-eco on the router's result. The bank clocks get their
# delay chains; then, with parasitics extracted from the routed wires, the
# fillers come out, timing is repaired with the cells already placed held in
# place, the wires of every net whose pins were added, resized or moved are
# destroyed, and those nets are routed again globally and in detail. Fillers
# go back in last.

# The port budgets are set again from the mean arrival on the extracted
# wires, as sign-off sets them. The SDC written before the tree has no
# reference pins, which OpenSTA cannot replace once set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 2_floorplan.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(TOP_ECO_REPORT) w]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  read_spef $spef
}

# Worst setup and hold slack at each corner, in ps, into the report
proc figures {label} {
  global report
  foreach corner {slow fast} {
    set setup [sta::worst_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    set line [format "%-6s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" \
      $label $corner $setup [sta::total_negative_slack -scene $corner -max] $hold]
    puts "top_eco: $line"
    puts $report $line
  }
}

extract
figures before

# ============================================================================
# Bank clock delay
# ============================================================================
# The trunk clocks the macros at about the time of the tile clock pins, and
# the tile's own tree adds about 120 ps at FF, so flat timing read a macro
# lead of 112 ps against the 70 +/- 20 ps planned. Three BUFx4 of about
# 15 ps each at FF ahead of each bank buffer bring it to about 66 ps.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delay_stages 3
set delayed 0
foreach bank [$block getInsts] {
  set name [$bank getName]
  if {![string match clk_bank_buf_* $name]} {
    continue
  }
  set input [$bank findITerm A]
  set feed  [$input getNet]
  lassign [$bank getLocation] x y
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set net [odb::dbNet_create $block clk_bank_delay_net_${delayed}_$stage]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clk_bank_delay_${delayed}_$stage]
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu [expr {1.08 * ($stage + 1)}]]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  $input disconnect
  $input connect $feed
  incr delayed
}
if {$delayed != 8} {
  error "top_eco: delayed $delayed bank buffers, expected 8"
}
global_connect
puts $report "bank clock delay: $delay_stages BUFx4 ahead of each of $delayed bank buffers"

# ============================================================================
# Repair with the placed cells held
# ============================================================================
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ============================================================================
# Hold left by the repair
# ============================================================================
# repair_timing -hold leaves some endpoints (RSZ-0064), such as the scan
# inputs of the tiles, whose hold time in the tile's view is about 125 ps at
# SS. Each gets a BUFx2 at its pin, one a round, while it still fails and
# its setup slack can spare the delay.
set mend_master BUFx2_ASAP7_75t_R
set mended 0
for {set round 0} {$round < 4} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    lappend failing [get_property $path endpoint]
  }
  set inserted 0
  foreach pin $failing {
    set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$setup ne "" && [get_property $setup slack] < 60} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $mend_master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
puts $report "hold mended with $mended BUFx2 at the pins that repair left"

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Wires of the changed nets
# ============================================================================
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set line "repair changed $changed cells; wires of $rewired of [dict size $touched] touched nets destroyed"
puts "top_eco: $line"
puts $report $line

global_route -end_incremental

# The database keeps the guides of every net from the global route stage.
# With them all in place the router took up the whole top again (run P10d,
# 640,866 violations after eight minutes); with only the touched nets'
# guides it did the same (P10e). The cause is open, so this stage does not
# yet converge.
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts $report "guides cleared on $cleared untouched nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
figures after

close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
