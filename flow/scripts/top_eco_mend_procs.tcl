# ----------------------------------------------------------------------------
# top_eco_mend_procs.tcl  Load splits and clock pads of the top's hold steps
# ----------------------------------------------------------------------------
# Sourced by top_eco_hold.tcl (ECO steps 5 and 7) after its clock-net splits.
# S29 and flat timing on P21d, whose ECO had no such pass, failed three items
# that these procedures mend (run P22, where they ran as a ninth step):
#   - slew at FF on the 107 loads of one net (336.2 ps against 320; the flow
#     read 316.2 ps): its wire, not its BUFx16f driver, sets the slew, and
#     each slew repair put back a buffer on the wire;
#   - port skew at SS on one bank-0 register (52.9 ps early against 47.15),
#     after a driver clone on the bank's clock gate;
#   - the macro lead at FF on the banks beside tiles 4 and 5 (42.2 to 54.1
#     ps against 50), whose tile clock pins arrived 15 ps before the target
#     R minus the tile's insertion delay.

# The tree's pad cell and its delay in ps (run X15), as in top_eco_clock.tcl
set ::mend_pad_master BUFx4_ASAP7_75t_R
set ::mend_pad_ps [dict create slow 32.5 fast 16.5]

# ============================================================================
# Loads split on wide nets near the slew limit
# ============================================================================
# A signal net of more than split_fanout loads whose worst load reads over
# slew_target in this session has its loads cut, along the longer side of
# their box, into groups of at most split_loads, each behind a buffer at the
# group's centre on the old net. The flow read 20 ps under sign-off's 336.2
# ps at FF on that net, so the target keeps 40 ps under the 320 ps limit.
proc mend_load_splits {{split_fanout 32} {split_loads 24} {slew_target 280.0} {master BUFx4_ASAP7_75t_L}} {
  set ::mend_split_count [eco_last_index load_split]
  set wide {}
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_routed_net $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $split_fanout} {
      continue
    }
    set slew 0.0
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $slew_target} {
      lappend wide [list $net $loads $slew]
    }
  }
  eco_note [format "load splits: %d nets of more than %d loads over %.0f ps" [llength $wide] $split_fanout $slew_target]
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
      set name   load_split_[incr ::mend_split_count]
      set output [tree_net ${name}_net SIGNAL]
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      tree_buffer $name $master $net $output [tree_centre [lmap member $group {lrange $member 1 2}]]
    }
    eco_note [format "load split %s: %d loads, %.1f ps, into %d groups of at most %d" [$net getName] \
      [llength $loads] $slew $groups $size]
  }
}

# ============================================================================
# Clock arrivals of the top's own clocked cells
# ============================================================================
# Each by name: its gclk arrival in ps at each corner and its clock pin (odb)
proc mend_arrivals {} {
  set arrivals [dict create]
  set pins [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set arrivals [$inst getName] [dict map {corner value} $corners {expr {1e12 * $value}}]
    dict set pins [$inst getName] $iterm
  }
  return [list $arrivals $pins]
}

proc mend_mean {arrivals} {
  set mean [dict create]
  foreach corner [dict keys [lindex [dict values $arrivals] 0]] {
    dict set mean $corner [tree_mean [lmap {name values} $arrivals {dict get $values $corner}]]
  }
  return $mean
}

# Whether the clock path into a pin (odb) passes a cell that is not in the
# pass's original cells: the arrivals behind it are then estimates on
# unextracted nets. After step 5's driver clones, the bank-0 leaf read 81 ps
# early at SS where the extraction gave 52.9 ps (P21c's step-4 database
# against S29), so such a leaf or tap waits for the next pass.
proc mend_new_on_path {iterm original} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![dict exists $original [$inst getName]]} {
      return 1
    }
    set next NULL
    foreach name {A CLK} {
      if {[$inst findITerm $name] ne "NULL"} {
        set next [$inst findITerm $name]
        break
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

# ============================================================================
# Pads ahead of early port registers' leaves
# ============================================================================
# The registers on port paths of gclk: those that the link and scan inputs
# reach and those that reach the link and scan outputs, through logic alone
# (the last flop of a chain drives its scan_out port); P22 found S29's 828
# this way. The tree stage (top_link_tree.tcl) takes the link ports' worst
# path of each output, 811 registers, which leaves out the bank-0 register of
# S29's port-skew miss.
proc mend_port_registers {arrivals} {
  set registers [dict create]
  set inputs  [get_ports {prim_valid prim_data[*] tag_ready scan_in[*]}]
  set outputs [get_ports {prim_ready tag_valid tag_data[*] scan_out[*]}]
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
      [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    # The top itself stands for the ports among the startpoints
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $arrivals $name] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set registers $name 1
    }
  }
  return $registers
}

# Earliest and latest of the named registers against the mean, a corner each
proc mend_spread {names arrivals mean} {
  set parts {}
  dict for {corner average} $mean {
    set offsets [lmap name $names {expr {[dict get $arrivals $name $corner] - $average}}]
    lappend parts [format "%s %+.1f to %+.1f ps" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return [join $parts ", "]
}

# Against the mean arrival of all the top's registers at each corner, a leaf
# that drives a port register more than margin early gets the fewest pads
# (up to three) that bring its port registers within margin at every corner.
# The margin keeps 7 ps inside the 47.15 ps limit.
proc mend_port_pads {original {margin 40.0}} {
  set ::mend_port_pad_count [eco_last_index clk_port_eco_pad]
  lassign [mend_arrivals] arrivals pins
  set mean [mend_mean $arrivals]
  set ports [mend_port_registers $arrivals]
  eco_note "port registers: [dict size $ports] of the top's [dict size $arrivals] clocked cells"
  set leaves [dict create]
  dict for {name unused} $ports {
    dict for {corner average} $mean {
      if {[dict get $arrivals $name $corner] >= $average - $margin} {
        continue
      }
      set clock [[dict get $pins $name] getNet]
      set driver [$clock getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaves [[$driver getInst] getName] $clock
      } else {
        eco_note [format "port register %s %.1f ps early at %s: no buffer drives its clock, left" $name \
          [expr {$average - [dict get $arrivals $name $corner]}] $corner]
      }
    }
  }
  dict for {leaf clock} $leaves {
    set names {}
    foreach iterm [$clock getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $ports $name]} {
        lappend names $name
      }
    }
    set chosen -1
    for {set number 1} {$number <= 3 && $chosen < 0} {incr number} {
      set fits 1
      dict for {corner average} $mean {
        set shift [expr {$number * [dict get $::mend_pad_ps $corner]}]
        set values [lmap name $names {expr {[dict get $arrivals $name $corner] + $shift - $average}}]
        if {[tcl::mathfunc::min {*}$values] < -$margin || [tcl::mathfunc::max {*}$values] > $margin} {
          set fits 0
        }
      }
      if {$fits} {
        set chosen $number
      }
    }
    set spread [mend_spread $names $arrivals $mean]
    set input [[[ord::get_db_block] findInst $leaf] findITerm A]
    if {[mend_new_on_path $input $original]} {
      eco_note "port leaf $leaf ([llength $names] port registers, $spread): a new cell on its clock path, left to the next pass"
      continue
    }
    if {$chosen < 0} {
      eco_note "port leaf $leaf ([llength $names] port registers, $spread): no pad count fits, left"
      continue
    }
    lassign [tree_pin_xy $input] x y
    tree_pads [list $input] $chosen $::mend_pad_master [expr {$x - 2.0}] $y clk_port_eco_pad ::mend_port_pad_count
    eco_note "port leaf $leaf ([llength $names] port registers, $spread): $chosen pads"
  }
}

# ============================================================================
# Pads ahead of early tile clock pins
# ============================================================================
# Macro clock lead at FF of the banks of each tile, as flat timing measures
# it (design review R12, 50 to 90 ps): the tile's mean register arrival, its
# clock pin plus the tile's insertion delay, less the arrival at each wclk
# and rclk pin of the bank's macros. Returns for each tile index the highest
# lead and its pin.
proc mend_bank_leads {tile_pins insertion} {
  set leads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "hsr_tile" || \
        ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] || ![dict exists $tile_pins $index]} {
      continue
    }
    foreach name {wclk rclk} {
      set times [eco_pin_arrival [$inst findITerm $name]]
      if {![dict exists $times fast]} {
        error "mend_bank_leads: no gclk arrival at [$inst getName]/$name"
      }
      set lead [expr {[dict get $tile_pins $index] + $insertion - [dict get $times fast]}]
      if {![dict exists $leads $index] || $lead > [lindex [dict get $leads $index] 0]} {
        dict set leads $index [list $lead [$inst getName]/$name]
      }
    }
  }
  return $leads
}

# The trunk sets each tile clock pin at R minus the tile's insertion delay at
# FF, R being the mean arrival of the top's registers (top_clock_trunk.tcl).
# A tap buffer that drives tile clock pins alone gets pads ahead of its
# input, the count that brings its latest pin nearest that target without
# passing it by more than half a pad, and no more than keep the macro clock
# lead of its tiles' banks lead_margin under the ceiling of lead_high.
proc mend_tile_pads {original {lead_high 90.0} {lead_margin 5.0}} {
  set ::mend_tile_pad_count [eco_last_index clk_tile_eco_pad]
  lassign [mend_arrivals] arrivals pins
  set mean [mend_mean $arrivals]
  source [file join $::env(TILE_VIEWS) hsr_tile_clock_fast.tcl]
  set target [expr {[dict get $mean fast] - $::hsr_tile_insertion_ps(fast)}]
  set block [ord::get_db_block]
  set taps [dict create]
  set tile_pins [dict create]
  set tap_tiles [dict create]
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
    eco_note [format "tile %s clock pin %.1f ps at FF, target %.1f ps (%s)" [$inst getName] $arrival $target \
      [$driver getName]]
    if {!$tiles_only || ![string match BUF* [[$driver getMaster] getName]]} {
      eco_note "  its clock net holds other loads or no buffer drives it: no pad"
      continue
    }
    dict lappend taps [$driver getName] $arrival
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set tile_pins $index $arrival
    dict lappend tap_tiles [$driver getName] $index
  }
  set leads [mend_bank_leads $tile_pins $::hsr_tile_insertion_ps(fast)]
  dict for {index entry} $leads {
    eco_note [format "  banks of tile %d: highest macro clock lead %.1f ps at FF (%s)" $index {*}$entry]
  }
  set pad [dict get $::mend_pad_ps fast]
  dict for {tap times} $taps {
    set latest [tcl::mathfunc::max {*}$times]
    set wanted [expr {int(round(($target - $latest) / $pad))}]
    set lead [tcl::mathfunc::max {*}[lmap index [dict get $tap_tiles $tap] {lindex [dict get $leads $index] 0}]]
    set room [expr {int(floor(($lead_high - $lead_margin - $lead) / $pad))}]
    set number [expr {min($wanted, $room)}]
    if {$wanted > 0 && $number < $wanted} {
      eco_note [format "tile tap %s: %d pads wanted (latest pin %.1f ps at FF), %d kept by the banks' lead %.1f ps" \
        $tap $wanted $latest [expr {max($number, 0)}] $lead]
    }
    if {$number <= 0} {
      continue
    }
    set input [[$block findInst $tap] findITerm A]
    if {[mend_new_on_path $input $original]} {
      eco_note [format "tile tap %s: %d pads wanted (latest pin %.1f ps at FF), a new cell on its clock path, left to the next pass" \
        $tap $number $latest]
      continue
    }
    lassign [tree_pin_xy $input] x y
    tree_pads [list $input] $number $::mend_pad_master [expr {$x - 2.0}] $y clk_tile_eco_pad ::mend_tile_pad_count
    eco_note [format "tile tap %s: %d pads (latest pin %.1f ps at FF)" $tap $number $latest]
  }
}
