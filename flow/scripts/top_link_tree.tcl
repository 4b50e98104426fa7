# ----------------------------------------------------------------------------
# top_link_tree.tcl  Link port registers on a subtree of their own
# ----------------------------------------------------------------------------
# Sign-off holds the registers on the link ports within 5% of the period of
# the mean clock arrival, at every corner. The tree builder spreads the top's
# registers over about 90 ps, so the port registers leave its leaves for a
# small balanced subtree at the south pins. Its root hangs on the gclk port
# behind pads, which are added until the subtree's mean meets the mean of
# every register at FF.

set block [ord::get_db_block]

set leaf_master  BUFx4_ASAP7_75t_R
set mid_master   BUFx12f_ASAP7_75t_R
set root_master  BUFx16f_ASAP7_75t_R
set pad_master   BUFx4_ASAP7_75t_R
set bin_um       15.0
set leaf_sinks   20
set mid_leaves   8
set pad_ps       15.5

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================
set link_inputs  [get_ports {prim_valid prim_data[*] tag_ready}]
set link_outputs [get_ports {prim_ready tag_valid tag_data[*]}]

set port_pins [dict create]
foreach path_end [find_timing_paths -from $link_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  set ref  [get_property $cell ref_name]
  if {[string match {*DFF*} $ref] || [string match {SDF*} $ref]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict set port_pins [get_full_name $pin] $pin
  }
}
foreach path_end [find_timing_paths -to $link_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  if {[get_property $pin direction] eq "input"} {
    dict set port_pins [get_full_name $pin] $pin
  }
}

# A register behind a clock gate keeps its place
proc gated {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

set sinks {}
set sink_names {}
set kept 0
dict for {name pin} $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {[gated $iterm]} {
    incr kept
  } else {
    lappend sinks $iterm
    lappend sink_names $name
  }
}
utl::info FLW 170 "[dict size $port_pins] link port registers, [llength $sinks] move to the link subtree, $kept stay behind clock gates."

# ============================================================================
# Subtree
# ============================================================================
# Leaves of at most 20 registers in 15 um bins, mid buffers of at most eight
# leaves, and one root
source [file join [file dirname [info script]] top_tree_procs.tcl]

set emptied [dict create]
foreach iterm $sinks {
  dict set emptied [[$iterm getNet] getName] 1
}
set gclk_net [[$block findBTerm gclk] getNet]
set root [tree_build $gclk_net $sinks clk_link CLOCK \
  [list [list $leaf_master $bin_um $leaf_sinks] [list $mid_master 1e4 $mid_leaves] [list $root_master 1e4 100]]]
set root_xy [tree_pin_xy [[$block findInst $root] findITerm A]]
utl::info FLW 171 "Link subtree of [llength $sinks] registers below $root."

# Tree leaves left without a load
set removed 0
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkbuf* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 175 "Removed $removed tree leaves left without a load."


# ============================================================================
# Leaf balance and root tap
# ============================================================================
# Pads are cells, which slow down by about 1.9 from FF to SS, while the
# register tree's buffers and wires slow down by about 1.6 (run X15). A
# subtree that reached the mean through a long chain of pads from the port
# met it at FF and ran 125 ps late at SS (run S11). Its root is therefore fed
# from the register tree itself, at the net whose arrival leaves the subtree
# the fewest pads, so that the path the two share scales alike, and the
# rest is matched at both corners at once.
set corners {slow fast}

# Mean gclk arrival in ps at each corner of every register, and of the link
# registers by leaf net
proc link_arrivals {names} {
  set all [dict create]
  set leaves [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    set is_link [expr {[get_full_name $pin] in $names}]
    dict for {corner value} $corners {
      dict lappend all $corner [expr {1e12 * $value}]
      if {$is_link} {
        dict lappend leaves $leaf $corner [expr {1e12 * $value}]
      }
    }
  }
  set all_means [dict map {corner values} $all {tree_mean $values}]
  set leaf_means [dict create]
  set link [dict create]
  dict for {leaf pairs} $leaves {
    set by_corner [dict create]
    foreach {corner value} $pairs {
      dict lappend by_corner $corner $value
      dict lappend link $corner $value
    }
    dict set leaf_means $leaf [dict map {corner values} $by_corner {tree_mean $values}]
  }
  return [list $all_means [dict map {corner values} $link {tree_mean $values}] $leaf_means \
    [dict map {corner values} $link {tcl::mathfunc::min {*}$values}] \
    [dict map {corner values} $link {tcl::mathfunc::max {*}$values}]]
}

# gclk arrival in ps at each corner at one pin, given as an odb iterm
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times gclk]} {
    return {}
  }
  return [dict map {corner value} [dict get $times gclk] {expr {1e12 * $value}}]
}

# Pads ahead of one buffer's input, beside it
proc pad_input {inst count pad_master prefix} {
  set input [$inst findITerm A]
  lassign [tree_pin_xy $input] x y
  tree_pads [list $input] $count $pad_master [expr {$x - 2.0}] $y $prefix ::link_pad_count
}
set ::link_pad_count 0

proc link_state {names round} {
  estimate_parasitics -placement
  lassign [link_arrivals $names] all_means link_means leaf_means link_min link_max
  utl::info FLW 172 [format "Round %d: link registers %.1f to %.1f ps at FF and %.1f to %.1f ps at SS, %+.1f and %+.1f ps from the means of %.1f and %.1f ps" \
    $round [dict get $link_min fast] [dict get $link_max fast] [dict get $link_min slow] [dict get $link_max slow] \
    [expr {[dict get $link_means fast] - [dict get $all_means fast]}] \
    [expr {[dict get $link_means slow] - [dict get $all_means slow]}] \
    [dict get $all_means fast] [dict get $all_means slow]]
  return [list $all_means $link_means $leaf_means]
}

# Whole pads that keep a gap in ps at each corner from going negative
proc pads_within {gap pad_ps} {
  return [tcl::mathfunc::min {*}[lmap corner [dict keys $gap] {
    expr {int(floor([dict get $gap $corner] / [dict get $pad_ps $corner]))}}]]
}

# Pad delay in ps at each corner, as read on the register chain's pads of P12
# on its global route (32.4 and 16.7 ps, run X15)
set pad_ps [dict create slow 32.5 fast 16.5]

# Early leaves are padded towards the latest, by whole pads that pass it at
# neither corner
set round 0
for {} {$round < 3} {incr round} {
  lassign [link_state $sink_names $round] all_means link_means leaf_means
  set changed 0
  foreach corner $corners {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap means [dict values $leaf_means] {dict get $means $corner}]]
  }
  dict for {leaf means} $leaf_means {
    set gap [dict map {corner value} $means {expr {[dict get $latest $corner] - $value}}]
    set needed [pads_within $gap $pad_ps]
    if {$needed > 0} {
      pad_input [[[$block findNet $leaf] getFirstOutput] getInst] $needed $pad_master clk_link_leaf_pad
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# The subtree's own delay at each corner, from its root's input to the mean
# of its registers
set root_inst [$block findInst $root]
set root_input [$root_inst findITerm A]
set root_at [pin_arrival $root_input]
if {![dict size $root_at]} {
  error "top_link_tree: no gclk arrival at the link subtree's root"
}
set own [dict map {corner value} $link_means {expr {$value - [dict get $root_at $corner]}}]
utl::info FLW 176 [format "The link subtree takes %.1f ps at FF and %.1f ps at SS from its root." \
  [dict get $own fast] [dict get $own slow]]

# Candidate taps: the outputs of the register tree's buffers on the way from
# the port to the registers that the tree builder clocks without a gate
set taps [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_full_name $pin] in $sink_names} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set found {}
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      if {$net eq $gclk_net} {
        foreach {name driver} $found {
          set inst_name [[$driver getInst] getName]
          if {[string match clkbuf_* $inst_name] || [string match clk_register_pad_* $inst_name]} {
            dict set taps $name $driver
          }
        }
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    lappend found [$net getName] $driver
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
utl::info FLW 177 "[dict size $taps] candidate taps on the register tree."

# The tap and pad count whose predicted error, the larger of the two
# corners', is least; the wire from the tap to the root is counted at
# 0.2 ps/um at FF and 0.3 ps/um at SS, as measured on one tap (run X13)
set wire_ps [dict create slow 0.3 fast 0.2]
lassign [tree_pin_xy $root_input] root_x root_y
proc tap_error {tap_at distance own all_means pad_ps wire_ps pads} {
  set worst 0.0
  foreach corner [dict keys $own] {
    set error [expr {[dict get $tap_at $corner] + $distance * [dict get $wire_ps $corner] + [dict get $own $corner] \
      + $pads * [dict get $pad_ps $corner] - [dict get $all_means $corner]}]
    set worst [expr {max($worst, abs($error))}]
  }
  return $worst
}
set ranked {}
dict for {name driver} $taps {
  set tap_at [pin_arrival $driver]
  if {![dict size $tap_at]} {
    continue
  }
  lassign [tree_pin_xy $driver] x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  for {set pads 0} {$pads < 8} {incr pads} {
    lappend ranked [list [tap_error $tap_at $distance $own $all_means $pad_ps $wire_ps $pads] $name $pads $distance]
  }
}
set ranked [lsort -real -index 0 $ranked]

# Each try joins the root to a tap through a buffer beside the tap, which
# keeps the wire off the register tree's net, and measures the result; the
# best measured tap stays. A straight join loads the tap's branch, or with
# it every register, and so moves the top's registers against the tile and
# macro clocks set before it: in P13 it put the loaded half of the register
# tree 73 ps after the other at SS on the global route.
set tap_master BUFx12f_ASAP7_75t_R
set feed_net [tree_net clk_link_feed_net CLOCK]
$root_input disconnect
$root_input connect $feed_net
set tried {}
set best {}
foreach candidate $ranked {
  lassign $candidate predicted name pads distance
  if {$name in $tried} {
    continue
  }
  if {[llength $tried] == 4} {
    break
  }
  lappend tried $name
  lassign [tree_pin_xy [dict get $taps $name]] x y
  set tap_buffer [tree_buffer clk_link_tap_buf $tap_master [$block findNet $name] $feed_net \
    [list [expr {$x + 1.0}] $y]]
  lassign [link_state $sink_names $round] all_means link_means leaf_means
  incr round
  set gap [dict map {corner value} $link_means {expr {[dict get $all_means $corner] - $value}}]

  # Measured best pad count for this tap
  set choice {}
  for {set count 0} {$count < 12} {incr count} {
    set worst 0.0
    foreach corner $corners {
      set worst [expr {max($worst, abs([dict get $gap $corner] - $count * [dict get $pad_ps $corner]))}]
    }
    if {$choice eq "" || $worst < [lindex $choice 0]} {
      set choice [list $worst $count]
    }
  }
  utl::info FLW 178 [format "Tap %s at %.0f um: predicted %.1f ps, measured gaps %.1f ps at FF and %.1f ps at SS, best %d pads for %.1f ps" \
    $name $distance $predicted [dict get $gap fast] [dict get $gap slow] [lindex $choice 1] [lindex $choice 0]]
  if {$best eq "" || [lindex $choice 0] < [lindex $best 0]} {
    set best [list {*}$choice $name]
  }
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm Y] disconnect
  odb::dbInst_destroy $tap_buffer
}
if {$best eq ""} {
  error "top_link_tree: no tap on the register tree"
}
lassign $best worst pads name
lassign [tree_pin_xy [dict get $taps $name]] x y
tree_buffer clk_link_tap_buf $tap_master [$block findNet $name] $feed_net [list [expr {$x + 1.0}] $y]
if {$pads > 0} {
  pad_input $root_inst $pads $pad_master clk_link_root_pad
}
link_state $sink_names $round
utl::info FLW 174 "Link subtree fed from $name with $::link_pad_count pads in all."
