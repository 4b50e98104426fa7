# ----------------------------------------------------------------------------
# top_eco_hold.tcl  Clock-pin slew, slew and hold on the rerouted top
# ----------------------------------------------------------------------------
# Steps 5 and 7 of the top's ECO stage (flow/top.mk), each on the previous
# swap step's database and the extraction that that step made of it. Step 3 routes every net again, which
# moved long nets' loads and clock arrivals: S28, on step 4's result, failed
# slew on one 125-load net (370.6 ps at FF), hold at SS on one input by
# 2.8 ps, and clock-pin slew at TT on 24 pins (66.2 ps against 60 ps). After
# its clock-net splits, the pass splits the loads of wide nets near the slew
# limit and pads early port registers' leaves and early tile clock pins
# (top_eco_mend_procs.tcl). Only the nets that the pass touches are routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] top_tree_procs.tcl]
source [file join [file dirname [info script]] top_link_procs.tcl]
source [file join [file dirname [info script]] top_eco_mend_procs.tcl]
set original [eco_start top_eco_hold]
eco_link_notes

# ============================================================================
# Clock-pin slew by driver clones
# ============================================================================
# The worst clock pins sit on leaf nets whose far registers a long wire
# reaches: a larger driver leaves them within 5 ps (an upsizing trial on
# step 4's database kept 65.1 ps at SS on a BUFx24). A net with a register
# or clock-gate pin over 55 ps at SS (about 52 ps at TT, 1.05 times less in
# S28) is split in two across the longer side of its sinks' box: the half
# farther from the driver moves to a clone of the driver, of the same master
# and on the same input net, placed at that half's centre, so that the tree
# keeps its depth and the pins their balance within the clone's wire. A
# driver whose own input is over 80 ps at SS has its input net split the
# same way. The tiles' and macros' clock pins keep the trunk's balance.
set pin_target 55.0
set input_target 80.0

# Every CLK pin of a register or a clock gate, blocks aside
proc clock_sinks {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The net's driving buffer, or NULL where a port, a block or a clock gate
# drives it
proc clock_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

proc split_net {net number} {
  set driver [clock_buffer $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
      lappend sinks [list $iterm {*}[tree_pin_xy $iterm]]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  set low    [lrange $sorted 0 [expr {$half - 1}]]
  set high   [lrange $sorted $half end]
  lassign [tree_pin_xy [$driver findITerm Y]] dx dy
  set centres {}
  foreach part [list $low $high] {
    lappend centres [tree_centre [lmap sink $part {lrange $sink 1 2}]]
  }
  set far 0
  set distance {}
  foreach centre $centres {
    lappend distance [expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}]
  }
  if {[lindex $distance 1] > [lindex $distance 0]} {
    set far 1
  }
  set part [lindex [list $low $high] $far]
  lassign [lindex $centres $far] cx cy

  set name   clk_eco_clone_$number
  set output [tree_net ${name}_net CLOCK]
  foreach sink $part {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  # The net keeps its driver but loses the far half: its old wires would
  # reach pins of the new net, so they go and the net is routed again.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set input [[$driver findITerm A] getNet]
  tree_buffer $name [[$driver getMaster] getName] $input $output [list [expr {$cx - 1.0}] $cy]
  return [format "%s: %d of %d sinks to %s (%s) at %.1f, %.1f um" [$net getName] [llength $part] \
    [llength $sinks] $name [[$driver getMaster] getName] $cx $cy]
}

set split [dict create]
# Every sink pin's slew, and the worst
proc sink_slews {} {
  set slews {}
  foreach pin [clock_sinks] {
    lappend slews $pin [get_property $pin slew_max]
  }
  return $slews
}
proc worst_slew {slews} {
  return [tcl::mathfunc::max 0.0 {*}[dict values $slews]]
}

set slews [sink_slews]
set worst_pin [worst_slew $slews]
foreach {pin slew} $slews {
  if {$slew <= $pin_target} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [clock_buffer $net]
  if {$driver eq "NULL"} {
    eco_note [format "clock slew %.1f ps at SS on %s: no buffer drives it, left" $slew [get_full_name $pin]]
    continue
  }
  dict set split [$net getName] $net
  set input_slew [get_property [get_pins "[$driver getName]/A"] slew_max]
  if {$input_slew > $input_target} {
    set input_net [[$driver findITerm A] getNet]
    if {[clock_buffer $input_net] ne "NULL"} {
      dict set split [$input_net getName] $input_net
    }
  }
}
eco_note [format "clock pins: worst %.1f ps at SS; %d nets over %.0f ps (or feeding a buffer over %.0f ps) to split" \
  $worst_pin [dict size $split] $pin_target $input_target]
# Step 7 numbers its clones on from step 5's
set clones [eco_last_index clk_eco_clone]
dict for {name net} $split {
  set line [split_net $net [incr clones]]
  if {$line eq ""} {
    eco_note "clock net $name: fewer than two sinks, left"
  } else {
    eco_note "clock split $line"
  }
}
eco_note [format "clock pins after the splits: worst %.1f ps at SS (new nets unextracted)" [worst_slew [sink_slews]]]
eco_figures split

# ============================================================================
# Load splits and clock pads (top_eco_mend_procs.tcl)
# ============================================================================
mend_load_splits
mend_port_pads $original
mend_tile_pads $original
eco_figures balanced

# ============================================================================
# Slew and hold
# ============================================================================
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -verbose
eco_figures repaired

# ============================================================================
# Routing
# ============================================================================
eco_route $original $::env(TOP_ECO_OUT) touched
close $::eco_report
