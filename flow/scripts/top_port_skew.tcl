# ----------------------------------------------------------------------------
# top_port_skew.tcl  Port registers moved to the mean clock arrival
# ----------------------------------------------------------------------------
# Sign-off holds every register on a link port's path within 5% of the
# period of the mean clock arrival, at every corner, and tag_ready leaves
# the resolve's registers little time when they are clocked early. The tree
# clocks some of them about 30 ps before the mean at SS, so each leaf net's
# early port registers are moved behind a buffer of their own, one buffer a
# round, until they are within the margin below the mean. Late ones stay as
# they are: a leaf buffer of their own was tried and made them later.

set block [ord::get_db_block]
set early_margin_ps 12.0
set skew_rounds     3
set skew_master     BUFx4_ASAP7_75t_R

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================
# Clock pins of the registers that capture from the link inputs or launch to
# the link outputs
set link_inputs  [get_ports {prim_valid prim_data[*] tag_ready}]
set link_outputs [get_ports {prim_ready tag_valid tag_data[*]}]

set port_clock_pins {}
foreach path_end [find_timing_paths -from $link_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
    lappend port_clock_pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
  }
}
foreach path_end [find_timing_paths -to $link_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  if {[get_property $pin direction] eq "input"} {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
utl::info FLW 150 "[llength $port_clock_pins] port registers on the link ports."

# Latency of each port register against the mean, in ps, at one corner
proc port_offsets {pins corner} {
  lassign [::clock_arrival::measure gclk] name latencies means
  set mean [dict get $means $corner]
  set offsets {}
  dict for {pin corners} $latencies {
    if {[get_full_name $pin] in $pins} {
      dict set offsets $pin [expr {1e12 * ([dict get $corners $corner] - $mean)}]
    }
  }
  return $offsets
}

proc report_offsets {label pins} {
  foreach corner {slow fast} {
    set values [dict values [port_offsets $pins $corner]]
    utl::info FLW 151 [format "%s: port registers at %s from %+.1f to %+.1f ps of the mean" \
      $label $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

report_offsets "Before" $port_clock_pins
if {[info exists ::env(TOP_PORT_SKEW_LIST)]} {
  set list_file [open $::env(TOP_PORT_SKEW_LIST) w]
  dict for {pin offset} [port_offsets $port_clock_pins slow] {
    puts $list_file [format "%+7.1f %s" $offset [get_full_name $pin]]
  }
  close $list_file
}

# Port register clock pins of each leaf net, in the given offset range
proc leaf_groups {pins low high} {
  set groups [dict create]
  dict for {pin offset} [port_offsets $pins slow] {
    if {$offset >= $low && $offset <= $high} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] [list $iterm $pin]
    }
  }
  return $groups
}

proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set iterm [lindex $member 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $members]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $members]}]
  }
  return [list $x $y]
}

# ============================================================================
# Early port registers
# ============================================================================
set inserted 0
for {set round 0} {$round < $skew_rounds} {incr round} {
  set groups [leaf_groups $port_clock_pins -1e9 -$early_margin_ps]
  if {[dict size $groups] == 0} {
    break
  }
  dict for {net_name members} $groups {
    set pins {}
    foreach member $members {
      lappend pins [lindex $member 1]
    }
    insert_buffer -buffer_cell $skew_master -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [centre $members] \
      -buffer_name port_skew_buf_$inserted -net_name port_skew_net_$inserted
    [[lindex $members 0 0] getNet] setSigType CLOCK
    incr inserted
  }
  estimate_parasitics -placement
}
utl::info FLW 152 "Inserted $inserted port skew buffers."

report_offsets "After" $port_clock_pins
