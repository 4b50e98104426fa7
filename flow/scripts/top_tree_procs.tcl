# ----------------------------------------------------------------------------
# top_tree_procs.tcl  Buffer trees built from sink positions
# ----------------------------------------------------------------------------

proc tree_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc tree_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}

proc tree_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc tree_net {name type} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  return $net
}

proc tree_buffer {name master input output xy} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu [lindex $xy 0]] [ord::microns_to_dbu [lindex $xy 1]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Members {item x y} by grid bin, each bin cut into chunks of at most size
# members in order of x
proc tree_groups {members bin size} {
  set bins [dict create]
  foreach member $members {
    lassign $member item x y
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $member
  }
  set groups {}
  dict for {key bin_members} $bins {
    set sorted [lsort -real -index 1 $bin_members]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# A tree over the given input pins, one level a pass, until a level leaves a
# single buffer, whose input joins the source net. Each level's buffers are
# the next level's members. Returns the names of the top level's buffers.
proc tree_build {source_net sinks prefix type levels} {
  set members [lmap iterm $sinks {list $iterm {*}[tree_pin_xy $iterm]}]
  set count 0
  set top {}
  foreach level $levels {
    lassign $level master bin size
    set groups [tree_groups $members $bin $size]
    set next {}
    set top {}
    foreach group $groups {
      set net [tree_net ${prefix}_net_$count $type]
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      set xy [tree_centre [lmap member $group {lrange $member 1 2}]]
      set inst [tree_buffer ${prefix}_buf_$count $master $source_net $net $xy]
      lappend next [list [$inst findITerm A] {*}$xy]
      lappend top [$inst getName]
      incr count
    }
    if {[llength $groups] == 1} {
      break
    }
    set members $next
  }
  if {[llength $top] != 1} {
    error "tree_build: $prefix ends with [llength $top] buffers on its source"
  }
  return $top
}

# A chain of pads ahead of loads on one net, each new pad between the source
# net and the pad before it, named prefix_N from the counter variable given
proc tree_pads {loads count master x y prefix counter} {
  upvar #0 $counter number
  set net [[lindex $loads 0] getNet]
  for {set pad 0} {$pad < $count} {incr pad} {
    set name ${prefix}_[incr number]
    set output [tree_net ${name}_net CLOCK]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set buffer [tree_buffer $name $master $net $output [list $x [expr {$y - 0.3 * $pad}]]]
    set loads [list [$buffer findITerm A]]
  }
}
