# ----------------------------------------------------------------------------
# top_eco_procs.tcl  Shared steps of the routed-top ECO passes
# ----------------------------------------------------------------------------

set ::eco_scripts [file dirname [info script]]

# The top's SDC, then the early derate that comes with each tile view
# (tile_views.tcl): with both corners loaded, the smaller of the two.
proc eco_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(TOP_SDC)]
  foreach fragment $::env(TOP_TILE_EARLY_SDC) {
    uplevel #0 [list source $fragment]
  }
}

# Report of a pass, under the pass's name
proc eco_report_open {name} {
  set ::eco_name $name
  set ::eco_report [open $::env(TOP_ECO_REPORT) w]
}

# A pass that edits the routed top opens its input with the extraction
# beside it and notes the figures before any edit.
proc eco_start {name} {
  eco_report_open $name
  set original [eco_open $::env(TOP_ECO_IN) $::env(TOP_ECO_SPEF)]
  eco_figures before
  return $original
}

# Link registers' spread around the mean clock arrival
proc eco_link_notes {} {
  foreach line [link_lines link [link_spread [link_registers [link_root]]]] {
    eco_note $line
  }
}

proc eco_note {text} {
  puts "$::eco_name: $text"
  puts $::eco_report $text
  flush $::eco_report
}

proc eco_figures {label} {
  foreach corner {slow fast} {
    eco_note [format "%-7s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# Database and extraction of the pass's input, fillers out, and the global
# router tracking the nets that change from here on, so that they alone get
# new guides. Returns each cell's master and location before the edits.
proc eco_open {odb spef} {
  load_design $odb 2_floorplan.sdc
  source $::env(FASTROUTE_TCL)
  source [file join $::eco_scripts top_layer_rc.tcl]
  read_spef $spef
  eco_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
  set original [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $original
}

# gclk arrival in ps at each corner at one pin, given as an odb iterm (the
# same lookup as pin_arrival in top_link_tree.tcl, a stage script that the
# ECO does not source)
proc eco_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times gclk]} {
    return {}
  }
  return [dict map {corner value} [dict get $times gclk] {expr {1e12 * $value}}]
}

# The highest N of the cells named PREFIX_N, or 0: a pass that runs twice
# numbers its new cells on from the first run's
proc eco_last_index {prefix} {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> number]} {
      set last [expr {max($last, $number)}]
    }
  }
  return $last
}

# A net that the router wires: a signal or clock net, not a supply
proc eco_routed_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# New and resized cells are legalised with every other cell locked, the
# nets whose pins changed or moved lose their wires, and the design is
# routed again, which must end with no violation and no open net. With
# scope "all", every signal net loses its wires and the router starts again
# from the guides that the database keeps: after P21's hold repair (796 new
# cells) the detailed router stopped on the scan pin of an untouched flop
# beside new cells that kept its old wire (DRT-1231); closing guidance for
# the kit reports a whole reroute from the kept guides clearing that stop.
proc eco_route {original output {scope touched}} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
      dict set changed $name new
    } elseif {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $original $name] && [lindex [dict get $original $name] 1] ne [$inst getLocation]}]
    if {[dict exists $changed $name] || $moved} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[eco_routed_net $net]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set counts [dict create new 0 resized 0]
  dict for {name kind} $changed {
    dict incr counts $kind
  }
  eco_note "changed: [dict get $counts new] new cells, [dict get $counts resized] resized, [dict size $touched] nets routed again"
  # A pass that changed no cell and moved none writes its input again, its
  # fillers put back, without a route
  if {$scope eq "touched" && [dict size $changed] == 0 && [dict size $touched] == 0} {
    eco_note "nothing to route"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/$output.odb
    return
  }
  if {$scope eq "all"} {
    set cleared {}
    foreach net [$block getNets] {
      if {[eco_routed_net $net]} {
        lappend cleared $net
      }
    }
  } elseif {$scope eq "touched"} {
    # The cells on a touched net lose the wires of their other nets too: with
    # them kept, the router found no access point on the scan pin of a flop
    # whose scan net alone was rerouted (DRT-1231, P21 step 3 and P21d step 7).
    set cleared [dict create]
    dict for {name net} $touched {
      dict set cleared $name $net
      foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          set neighbour [$other getNet]
          if {[eco_routed_net $neighbour]} {
            dict set cleared [$neighbour getName] $neighbour
          }
        }
      }
    }
    set cleared [dict values $cleared]
  } else {
    error "eco_route: scope $scope is neither touched nor all"
  }
  set wires 0
  foreach net $cleared {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  eco_note "wires removed from $wires nets (scope $scope)"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$output.rpt
  set drc $::env(REPORTS_DIR)/${output}_drc.rpt
  set route_args [list -output_drc $drc -output_maze $::env(RESULTS_DIR)/${output}_maze.log -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log

  # Result checks
  if {![design_is_routed]} {
    error "$::eco_name: the design has unrouted nets"
  }
  set violations [regexp -all -line {^\s*violation type} [exec cat $drc]]
  eco_note "detailed route: $violations violations"
  if {$violations > 0} {
    error "$::eco_name: $violations routing violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
}
