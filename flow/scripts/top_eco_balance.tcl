# ----------------------------------------------------------------------------
# top_eco_balance.tcl  Load splits and clock pads on the routed top
# ----------------------------------------------------------------------------
# Step 9 of the top's ECO stage (flow/top.mk), on step 8's database and the
# extraction that step 8 wrote beside it. S29 and flat timing on P21d's
# result left three misses that the earlier steps do not mend:
#   - slew at FF on the 107 loads of one net (336.2 ps against 320; the flow
#     read 316.2 ps): its wire, not its BUFx16f driver, sets the slew, and
#     each slew repair put back a buffer on the wire;
#   - port skew at SS on one bank-0 register (52.9 ps early against 47.15),
#     after step 5 gave the bank's clock gate a driver clone;
#   - the macro lead at FF on the banks beside tiles 4 and 5 (42.2 to 54.1
#     ps against 50), whose tile clock pins arrive 15 ps before the target
#     R minus the tile's insertion delay.
# Each has its fix here, then slew and hold repair as in top_eco_hold.tcl,
# and only the nets that the pass touches are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] top_tree_procs.tcl]
source [file join [file dirname [info script]] top_link_procs.tcl]
set original [eco_start top_eco_balance]
eco_link_notes
set block [ord::get_db_block]

# The tree's pad cell and its delay in ps (run X15), as in top_eco_clock.tcl
set pad_master BUFx4_ASAP7_75t_R
set pad_ps [dict create slow 32.5 fast 16.5]

# ============================================================================
# Loads split on wide nets near the slew limit
# ============================================================================
# A signal net of more than split_fanout loads whose worst load reads over
# slew_target in this session has its loads cut, along the longer side of
# their box, into groups of at most split_loads, each behind a buffer at the
# group's centre on the old net. The flow read 20 ps under sign-off's 336.2
# ps at FF on that net, so the target keeps 40 ps under the 320 ps limit.
set split_fanout 32
set split_loads  24
set slew_target  280.0
set split_master BUFx4_ASAP7_75t_L

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set wide {}
foreach net [$block getNets] {
  if {![eco_routed_net $net] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $split_fanout} {
    continue
  }
  set slew [worst_load_slew $loads]
  if {$slew > $slew_target} {
    lappend wide [list $net $loads $slew]
  }
}
eco_note [format "load splits: %d nets of more than %d loads over %.0f ps" [llength $wide] $split_fanout $slew_target]
set split_count 0
foreach entry $wide {
  lassign $entry net loads slew
  set members [lmap iterm $loads {list $iterm {*}[tree_pin_xy $iterm]}]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $members]
  set groups [expr {([llength $sorted] + $split_loads - 1) / $split_loads}]
  set size   [expr {([llength $sorted] + $groups - 1) / $groups}]
  # The old wires reach pins that move to the new nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group  [lrange $sorted $first [expr {$first + $size - 1}]]
    set name   load_split_[incr split_count]
    set output [tree_net ${name}_net SIGNAL]
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    tree_buffer $name $split_master $net $output [tree_centre [lmap member $group {lrange $member 1 2}]]
  }
  eco_note [format "load split %s: %d loads, %.1f ps, into %d groups of at most %d" [$net getName] \
    [llength $loads] $slew $groups $size]
}

# ============================================================================
# Pads ahead of early port registers' leaves
# ============================================================================
# Registers that a port reaches or that reach a port, the top's own, against
# the mean arrival of all the top's registers at each corner: a leaf that
# drives one more than port_margin early gets the fewest pads that bring its
# earliest port register within port_margin, unless that would take another
# of its port registers more than port_margin late. port_margin keeps 7 ps
# inside the 47.15 ps limit.
set port_margin 40.0

# Each of the top's clocked cells by name: its gclk arrival at each corner
# and its clock pin (odb)
set arrivals [dict create]
set clock_pins [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set arrivals [$inst getName] [dict map {corner value} $corners {expr {1e12 * $value}}]
  dict set clock_pins [$inst getName] $iterm
}
set corners [dict keys [lindex [dict values $arrivals] 0]]
set mean [dict create]
foreach corner $corners {
  dict set mean $corner [tree_mean [lmap {name values} $arrivals {dict get $values $corner}]]
}

# The registers on port paths of gclk: those that the link and scan inputs
# reach and those that reach the link and scan outputs, through logic alone
# (the last flop of a chain drives its scan_out port). The tree stage
# (top_link_tree.tcl) takes the link ports' worst path of each output, 811
# registers, which leaves out other registers that a port reads, among them
# the bank-0 register of S29's port-skew miss (828 port registers in S29).
set port_registers [dict create]
set link_inputs  [get_ports {prim_valid prim_data[*] tag_ready scan_in[*]}]
set link_outputs [get_ports {prim_ready tag_valid tag_data[*] scan_out[*]}]
set port_cells [concat [get_fanout -from $link_inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to $link_outputs -flat -startpoints_only -only_cells]]
foreach cell $port_cells {
  # The top itself stands for the ports among the startpoints
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $arrivals $name] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set port_registers $name 1
  }
}
eco_note "port registers: [dict size $port_registers] of the top's [dict size $arrivals] registers"

# The leaf buffer of each early port register, with the leaf's port registers
set early_leaves [dict create]
dict for {name unused} $port_registers {
  foreach corner $corners {
    if {[dict get $arrivals $name $corner] < [dict get $mean $corner] - $port_margin} {
      set clock [[dict get $clock_pins $name] getNet]
      set driver [$clock getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set early_leaves [[$driver getInst] getName] $clock
      } else {
        eco_note [format "port register %s %.1f ps early at %s: no buffer drives its clock, left" $name \
          [expr {[dict get $mean $corner] - [dict get $arrivals $name $corner]}] $corner]
      }
    }
  }
}
# Earliest and latest of the named registers against the mean, a corner each
proc port_spread {names corners} {
  set parts {}
  foreach corner $corners {
    set offsets [lmap name $names {expr {[dict get $::arrivals $name $corner] - [dict get $::mean $corner]}}]
    lappend parts [format "%s %+.1f to %+.1f ps" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return [join $parts ", "]
}

set ::eco_port_pad_count 0
dict for {leaf clock} $early_leaves {
  set names {}
  foreach iterm [$clock getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $port_registers $name]} {
      lappend names $name
    }
  }
  set chosen -1
  for {set number 1} {$number <= 3 && $chosen < 0} {incr number} {
    set fits 1
    foreach corner $corners {
      set shift [expr {$number * [dict get $pad_ps $corner]}]
      set values [lmap name $names {expr {[dict get $arrivals $name $corner] + $shift - [dict get $mean $corner]}}]
      if {[tcl::mathfunc::min {*}$values] < -$port_margin || [tcl::mathfunc::max {*}$values] > $port_margin} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $number
    }
  }
  set input [[$block findInst $leaf] findITerm A]
  set spread [port_spread $names $corners]
  if {$chosen < 0} {
    eco_note "port leaf $leaf ([llength $names] port registers, $spread): no pad count fits, left"
    continue
  }
  lassign [tree_pin_xy $input] x y
  tree_pads [list $input] $chosen $pad_master [expr {$x - 2.0}] $y clk_port_eco_pad ::eco_port_pad_count
  eco_note "port leaf $leaf ([llength $names] port registers, $spread): $chosen pads"
}

# ============================================================================
# Pads ahead of early tile clock pins
# ============================================================================
# The trunk sets each tile clock pin at R minus the tile's insertion delay at
# FF, R being the mean arrival of the top's registers (top_clock_trunk.tcl).
# A tap buffer that drives tile clock pins alone gets pads ahead of its
# input, the count that brings its latest pin nearest that target without
# passing it by more than half a pad.
source [file join $::env(TILE_VIEWS) hsr_tile_clock_fast.tcl]
set tile_target [expr {[dict get $mean fast] - $::hsr_tile_insertion_ps(fast)}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hsr_tile"} {
    continue
  }
  set pin [$inst findITerm gclk]
  set arrival [dict get [eco_pin_arrival $pin] fast]
  set clock [$pin getNet]
  set driver [[$clock getFirstOutput] getInst]
  set tiles_only 1
  foreach iterm [$clock getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "hsr_tile"} {
      set tiles_only 0
    }
  }
  eco_note [format "tile %s clock pin %.1f ps at FF, target %.1f ps (%s)" [$inst getName] $arrival $tile_target \
    [$driver getName]]
  if {!$tiles_only || ![string match BUF* [[$driver getMaster] getName]]} {
    eco_note "  its clock net holds other loads or no buffer drives it: no pad"
    continue
  }
  dict lappend taps [$driver getName] $arrival
}
set ::eco_tile_pad_count 0
dict for {tap times} $taps {
  set latest [tcl::mathfunc::max {*}$times]
  set number [expr {int(round(($tile_target - $latest) / [dict get $pad_ps fast]))}]
  if {$number <= 0} {
    continue
  }
  set input [[$block findInst $tap] findITerm A]
  lassign [tree_pin_xy $input] x y
  tree_pads [list $input] $number $pad_master [expr {$x - 2.0}] $y clk_tile_eco_pad ::eco_tile_pad_count
  eco_note [format "tile tap %s: %d pads (latest pin %.1f ps at FF)" $tap $number $latest]
}
eco_figures balanced

# ============================================================================
# Slew, hold and routing
# ============================================================================
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -verbose
eco_figures repaired
eco_route $original $::env(TOP_ECO_OUT) touched
close $::eco_report
