# ----------------------------------------------------------------------------
# top_link_procs.tcl  Link subtree lookup and its clock spread
# ----------------------------------------------------------------------------

# The subtree's root is the one clk_link_buf whose input is driven from
# outside the subtree, whose cells are its buffers and the pads ahead of its
# leaves (clk_link_leaf_pad from the tree stage, clk_link_eco_pad from the
# ECO)
proc link_root {} {
  set root NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_link_buf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {![string match clk_link_buf_* $source] && ![string match clk_link_leaf_pad_* $source] &&
        ![string match clk_link_eco_pad_* $source]} {
      if {$root ne "NULL"} {
        error "link_root: two link subtree roots, [$root getName] and [$inst getName]"
      }
      set root $inst
    }
  }
  if {$root eq "NULL"} {
    error "link_root: no link subtree root"
  }
  return $root
}

# The registers below the root, through its buffers, by the leaf buffer that
# drives them: a dict of leaf name to register names
proc link_leaves {root} {
  set leaves [dict create]
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        dict lappend leaves [[[$net getFirstOutput] getInst] getName] [$inst getName]
      }
    }
  }
  return $leaves
}

# Names of the registers below the root, as dict keys
proc link_registers {root} {
  set registers [dict create]
  foreach names [dict values [link_leaves $root]] {
    foreach name $names {
      dict set registers $name 1
    }
  }
  return $registers
}

# gclk arrival in ps at each corner of every clock pin of the top's own
# registers, macros and tiles left out: a list of register name and a dict
# of corner to arrival, one pair a pin
proc top_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend arrivals [$inst getName] [dict map {corner value} $corners {expr {1e12 * $value}}]
  }
  return $arrivals
}

# Mean arrival at each corner of the top's own registers, with the link
# registers' earliest and latest arrival and their share of the registers
proc link_spread {registers} {
  set all [dict create]
  set link [dict create]
  foreach {name corners} [top_arrivals] {
    dict for {corner value} $corners {
      dict lappend all $corner $value
      if {[dict exists $registers $name]} {
        dict lappend link $corner $value
      }
    }
  }
  set result [dict create]
  dict for {corner values} $all {
    set times [dict get $link $corner]
    dict set result $corner [list [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {double([llength $times]) / [llength $values]}]]
  }
  return $result
}

# One line a corner
proc link_lines {label spread} {
  set lines {}
  dict for {corner figures} $spread {
    lassign $figures mean low high share
    lappend lines [format "%s %s: link registers %+.1f to %+.1f ps from the mean of %.1f ps" $label $corner \
      [expr {$low - $mean}] [expr {$high - $mean}] $mean]
  }
  return $lines
}
