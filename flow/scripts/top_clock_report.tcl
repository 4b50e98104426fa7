# ----------------------------------------------------------------------------
# top_clock_report.tcl  Timing, macro clock lead and skew of hsr_top
# ----------------------------------------------------------------------------
# Run by make top-cts and top-grt. After global route the parasitics come
# from the route guides, before it from the placement.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_REPORT_DB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] top_layer_rc.tcl]
if {[string match 5_* $::env(TOP_REPORT_DB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_file $::env(TOP_REPORT)
set report [open $report_file w]

# ============================================================================
# Slack
# ============================================================================
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_ps  %.1f" $corner [sta::worst_slack -scene $corner -max]]
  puts $report [format "setup_tns_%s_ps  %.1f" $corner [sta::total_negative_slack -scene $corner -max]]
  puts $report [format "hold_wns_%s_ps   %.1f" $corner [sta::worst_slack -scene $corner -min]]
  puts $report [format "hold_tns_%s_ps   %.1f" $corner [sta::total_negative_slack -scene $corner -min]]
}

# ============================================================================
# Inserted buffers
# ============================================================================
set hold_buffers 0
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_buffers
  } elseif {[string match clk* $name] || [string match clkbuf* $name]} {
    incr clock_buffers
  }
}
puts $report [format "hold_buffers     %d" $hold_buffers]
puts $report [format "clock_buffers    %d" $clock_buffers]

# ============================================================================
# Register clock arrival
# ============================================================================
# Spread of the gclk latency at the top's own registers, and at the tiles'
# and macros' clock pins, from the signoff helper the SDC sources
set spread {}
dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
  set name [get_full_name $pin]
  if {[string match *u_tile/* $name]} {
    set kind tile_pin
  } elseif {[string match *u_macro/* $name]} {
    set kind macro_pin
  } else {
    set kind register
  }
  dict for {corner seconds} $corners {
    dict lappend spread "$kind $corner" [expr {$seconds * 1e12}]
  }
}
foreach key [lsort [dict keys $spread]] {
  set values [dict get $spread $key]
  puts $report [format "latency_%-18s n %5d  min %6.1f  max %6.1f ps" [join $key _] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $report

# ============================================================================
# Macro clock lead
# ============================================================================
# The lead is read off the hold path from each tile's write strobe to its
# bank: launch clock at the tile register minus capture clock at the macro.
foreach corner {fast slow} {
  for {set tile 0} {$tile < 8} {incr tile} {
    report_checks -path_delay min -scenes $corner -through [get_pins "g_tile\[$tile\].u_tile/bk_wr_en"] \
      -to [get_pins -hierarchical "g_bank\[$tile\].u_bank.u_*.u_macro/wen_in"] -format full_clock_expanded -digits 1 \
      >> $report_file.lead_$corner
  }
}
report_clock_skew -digits 1 > $report_file.skew
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_file.ends
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file.ends
report_checks -scenes slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report_file.paths
puts [exec cat $report_file]
