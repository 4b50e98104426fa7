# ----------------------------------------------------------------------------
# top_eco.tcl  Threshold-swap timing ECO on the routed top
# ----------------------------------------------------------------------------
# Run by make top-eco twice: on the router's result (TOP_ECO_IN =
# 5_3_fillcell.odb, TOP_ECO_OUT = 5_4_eco) and again on the result of
# top_eco_route.tcl (5_6_eco_route.odb, 5_7_eco). Cells on the paths that still
# miss setup at SS after extraction take the next faster threshold flavour
# of the same footprint (RVT to LVT, LVT to SLVT), and cells on paths that
# miss hold the slower one, so that no cell moves and no wire changes. A
# swap or a round of swaps that leaves a new miss of the other kind is taken
# back. The reroute of earlier ECOs took up every net of the top (runs P10d
# and P10e), which this stage avoids.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_IN) 2_floorplan.sdc
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] top_link_procs.tcl]
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set db     [ord::get_db]

# The routed database holds only the flavours that the flow placed; the
# others' abstracts are read in so that their masters can be swapped in.
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[string match *asap7sc7p5t_28_*_1x_*.lef $lef] && [$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  error "top_eco: no SLVT masters in the database"
}
set report [open $::env(TOP_ECO_REPORT) w]

# The SDC written before the tree has no reference pins, which OpenSTA
# cannot replace once set, so the port budgets are set here from the mean
# arrival on the extracted wires, as sign-off sets them. Extraction drops
# the router's patches from the database in memory, so this session writes
# only the list of swaps, and top_eco_apply.tcl applies it to the router's
# database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(TOP_ECO_OUT).spef
write_spef $spef
read_spef $spef
eco_constraints
read_spef $spef

proc figures {label} {
  global report
  foreach corner {slow fast} {
    set line [format "%-6s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
    puts "top_eco: $line"
    puts $report $line
  }
}

proc worst_hold {} {
  return [tcl::mathfunc::min [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
}

# Instances on the given paths, each once, in path order. A swap retimes the
# design and leaves the path objects found before it invalid, so callers
# collect the cells of all their paths before the first swap.
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL"} {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  return [dict keys $cells]
}

# The master of the same cell in the flavour that steps maps the cell's
# flavour to, or NULL
proc flavour_master {inst steps} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour] ||
      ![dict exists $steps $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get $steps $flavour]]
}

figures before
set link_regs [link_registers [link_root]]
foreach line [link_lines "link" [link_spread $link_regs]] {
  puts "top_eco: $line"
  puts $report $line
}
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Endpoints that miss hold before the swaps, with their slack at each
# corner; a swap that makes any other endpoint miss hold, or one of these
# miss it by more, is taken back. Each search for paths frees the paths of
# the search before it, so cells are read from one corner's paths before the
# next corner is searched.
proc hold_paths {corner} {
  return [find_timing_paths -path_delay min -scene $corner -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
}
proc hold_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach path [hold_paths $corner] {
      dict set slacks "$corner [get_full_name [get_property $path endpoint]]" [get_property $path slack]
    }
  }
  return $slacks
}
proc hold_worse_cells {known} {
  set cells {}
  foreach corner {slow fast} {
    set worse {}
    foreach path [hold_paths $corner] {
      set endpoint "$corner [get_full_name [get_property $path endpoint]]"
      if {![dict exists $known $endpoint] || [get_property $path slack] < [dict get $known $endpoint] - 1e-12} {
        lappend worse $path
      }
    }
    lappend cells {*}[path_cells $worse]
  }
  return $cells
}
set hold_known [hold_slacks]

# SLVT stays under a tenth of the standard cells, well inside the
# specification's quarter
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
set slvt_limit [expr {$cells / 10}]

# The next faster flavour of a cell, or NULL where it has none or SLVT is at
# its limit; a swap to SLVT counts against the limit
proc faster_master {inst} {
  global slvt slvt_limit
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return NULL
  }
  set master [flavour_master $inst {R L L SL}]
  if {$master eq "NULL"} {
    return NULL
  }
  if {[string match *_SL [$master getName]]} {
    if {$slvt >= $slvt_limit} {
      return NULL
    }
    incr slvt
  }
  return $master
}

# Swaps, a dict of cell name to the cell and its old master, on paths that
# now miss hold worse than before go back; returns the swaps kept
proc hold_take_back {swaps} {
  global slvt hold_known
  set failing [dict create]
  foreach inst [hold_worse_cells $hold_known] {
    dict set failing [$inst getName] 1
  }
  dict for {name entry} $swaps {
    if {[dict exists $failing $name]} {
      lassign $entry inst master
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt -1
      }
      $inst swapMaster $master
      dict unset swaps $name
    }
  }
  return $swaps
}

# ============================================================================
# Threshold swaps
# ============================================================================
# Each round takes the endpoints within 5 ps of failing at SS, worst first,
# and swaps the cells on each one's worst path, clock tree and tile boundary
# aside. The margin covers the difference between this extraction and
# sign-off's.
set setup_margin 5e-12

set swapped 0
set restored 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin -sort_by_slack \
    -group_path_count 400 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set round_swaps {}
  foreach inst [path_cells $paths] {
    set master [faster_master $inst]
    if {$master ne "NULL"} {
      dict set round_swaps [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $master
    }
  }
  if {![dict size $round_swaps]} {
    break
  }

  # Swaps on paths that now miss hold go back
  set tried [dict size $round_swaps]
  set round_swaps [hold_take_back $round_swaps]
  incr restored [expr {$tried - [dict size $round_swaps]}]
  incr swapped [dict size $round_swaps]
  set line [format "round %d: %d failing endpoints, %d cells swapped, setup WNS %.1f ps at SS, hold WNS %.1f ps" \
    $round [llength $paths] [dict size $round_swaps] [sta::worst_slack -scene slow -max] [worst_hold]]
  puts "top_eco: $line"
  puts $report $line
  if {![dict size $round_swaps]} {
    break
  }
}
puts $report "swapped $swapped cells to a faster flavour, $restored taken back for hold; $slvt SLVT of $cells cells"

# ============================================================================
# Slew by faster masters
# ============================================================================
# A driver whose net reaches within 5% of Liberty's 320 ps slew limit takes
# the next faster flavour, so that no wire changes; a swap on a path that
# then misses hold goes back.
set slew_threshold [expr {0.95 * 320.0}]
set slew_swaps [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_threshold} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $slew_swaps [$inst getName]]} {
    continue
  }
  set master [faster_master $inst]
  if {$master eq "NULL"} {
    continue
  }
  dict set slew_swaps [$inst getName] [list $inst [$inst getMaster]]
  set line [format "slew %.1f ps on %s: %s to %s" $slew [get_full_name $pin] [$inst getName] [$master getName]]
  puts "top_eco: $line"
  puts $report $line
  $inst swapMaster $master
}
set kept [hold_take_back $slew_swaps]
foreach name [dict keys $slew_swaps] {
  if {![dict exists $kept $name]} {
    puts $report "slew swap on $name taken back for hold"
  }
}
set slew_swaps $kept
puts $report "swapped [dict size $slew_swaps] drivers to a faster flavour for slew"

# ============================================================================
# Hold by slower masters
# ============================================================================
# The reverse swap, LVT to RVT, on the paths that miss hold at SS or FF.
set setup_floor [tcl::mathfunc::min 0.0 [sta::worst_slack -scene slow -max]]
set slowed 0
for {set round 0} {$round < 10 && [worst_hold] < 0} {incr round} {
  set hold_before [worst_hold]
  set candidates [dict create]
  foreach corner {slow fast} {
    foreach inst [path_cells [find_timing_paths -path_delay min -scene $corner -slack_max 0 -sort_by_slack \
        -group_path_count 400 -endpoint_path_count 1]] {
      dict set candidates $inst 1
    }
  }
  set round_swaps {}
  foreach inst [dict keys $candidates] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [flavour_master $inst {L R}]
    if {$master eq "NULL"} {
      continue
    }
    dict set round_swaps [$inst getName] [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  # A round that leaves a new setup miss, or no better hold, goes back whole
  if {[sta::worst_slack -scene slow -max] < $setup_floor || [worst_hold] <= $hold_before} {
    dict for {name entry} $round_swaps {
      lassign $entry inst master
      $inst swapMaster $master
    }
    set round_swaps {}
  }
  incr slowed [dict size $round_swaps]
  set line [format "hold round %d: %d cells to RVT, hold WNS %.1f ps, setup WNS %.1f ps at SS" \
    $round [dict size $round_swaps] [worst_hold] [sta::worst_slack -scene slow -max]]
  puts "top_eco: $line"
  puts $report $line
  if {![dict size $round_swaps]} {
    break
  }
}
puts $report "swapped $slowed cells to RVT for hold"
figures after

close $report

# Swap list: instance and new master, one a line
set swaps [open $::env(RESULTS_DIR)/$::env(TOP_ECO_OUT)_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $original [$inst getName]] && [dict get $original [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
  }
}
close $swaps
