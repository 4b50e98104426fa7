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
# Leaf balance and root delay
# ============================================================================
# Mean gclk arrival at FF of every register, and of the link registers by
# leaf net
proc link_arrivals {names} {
  set all {}
  set leaves [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
    set value [expr {1e12 * [dict get $corners fast]}]
    lappend all $value
    if {[get_full_name $pin] in $names} {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $value
    }
  }
  return [list [tree_mean $all] $leaves]
}

# Pads ahead of one buffer's input, beside it
proc pad_input {inst count pad_master prefix} {
  set input [$inst findITerm A]
  lassign [tree_pin_xy $input] x y
  tree_pads [list $input] $count $pad_master [expr {$x - 2.0}] $y $prefix ::link_pad_count
}
set ::link_pad_count 0

# Early leaves are padded up to the latest, by whole pads only so that none
# passes it, then the root until the subtree's mean meets the mean of every
# register
proc link_state {names pad_ps round} {
  estimate_parasitics -placement
  lassign [link_arrivals $names] all_mean leaves
  set leaf_means [dict create]
  set link {}
  dict for {leaf values} $leaves {
    dict set leaf_means $leaf [tree_mean $values]
    lappend link {*}$values
  }
  set link_mean [tree_mean $link]
  utl::info FLW 172 [format "Round %d at FF: link registers %.1f to %.1f ps, %+.1f ps from the mean of %.1f ps" \
    $round [tcl::mathfunc::min {*}$link] [tcl::mathfunc::max {*}$link] [expr {$link_mean - $all_mean}] $all_mean]
  return [list $all_mean $link_mean $leaf_means]
}

set round 0
for {} {$round < 3} {incr round} {
  lassign [link_state $sink_names $pad_ps $round] all_mean link_mean leaf_means
  set latest_leaf [tcl::mathfunc::max {*}[dict values $leaf_means]]
  set changed 0
  dict for {leaf mean} $leaf_means {
    set needed [expr {int(($latest_leaf - $mean) / $pad_ps)}]
    if {$needed > 0} {
      pad_input [[[$block findNet $leaf] getFirstOutput] getInst] $needed $pad_master clk_link_leaf_pad
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
for {} {$round < 8} {incr round} {
  lassign [link_state $sink_names $pad_ps $round] all_mean link_mean leaf_means
  set needed [expr {int(round(($all_mean - $link_mean) / $pad_ps))}]
  if {$needed <= 0} {
    if {$needed < 0} {
      utl::warn FLW 173 [format "The link subtree arrives %.1f ps after the mean" [expr {$link_mean - $all_mean}]]
    }
    break
  }
  pad_input [$block findInst $root] $needed $pad_master clk_link_root_pad
}
utl::info FLW 174 "Inserted $::link_pad_count pads in the link subtree."
