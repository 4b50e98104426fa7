# ----------------------------------------------------------------------------
# handoff_timing.tcl  Hand-off timing views against the sign-off run
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit_liberty.tcl]

set design  $::env(CHECK_DESIGN)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set figure  setup_slack_${mode}_${corner}_ns
set seq     $::env(CHECK_SEQ_DIR)
set faults  0

proc fault {text} {
  puts "HANDOFF CHECK FAULT: $::design $::mode $::corner: $text"
  incr ::faults
}

proc finish {} {
  puts [expr {$::faults ? "HANDOFF TIMING FAIL" : "HANDOFF TIMING PASS"}]
  exit [expr {$::faults ? 1 : 0}]
}

# Runs a read and counts an error or any warning it prints as a fault
proc read_step {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    fault "$label: $message"
    return
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $output]
  if {[llength $warnings]} {
    fault "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# ============================================================================
# Sign-off figures
# ============================================================================
if {![file readable $::env(CHECK_REPORT)]} {
  fault "no sign-off report $::env(CHECK_REPORT)"
  finish
}
set handle [open $::env(CHECK_REPORT)]
set report [read $handle]
close $handle
set number {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)}
if {![regexp "\"$figure\":\\s*$number" $report -> signoff_slack]} {
  fault "no figure $figure in $::env(CHECK_REPORT)"
  finish
}
if {![regexp "\"period_ns\":\\s*$number" $report -> period]} {
  fault "no figure period_ns in $::env(CHECK_REPORT)"
  finish
}

# ============================================================================
# Views
# ============================================================================
# The kit's Liberty goes first, because its ps and fF become the session's
# units, which the SDC's set_units checks. Its sequential cells come from the
# copy with the clock gates mended.
suppress_msg 1212

foreach path [kit_liberty {RVT LVT SLVT} $corner $seq] {
  read_step [file tail $path] [list read_liberty $path]
}
foreach view $::env(CHECK_LIBERTY) {
  read_step [file tail $view] [list read_liberty $view]
}

read_step [file tail $::env(CHECK_NETLIST)] [list read_verilog $::env(CHECK_NETLIST)]
read_step "link $design" [list link_design $design]
if {$faults} {
  finish
}

read_step [file tail $::env(CHECK_SPEF)] [list read_spef $::env(CHECK_SPEF)]
read_step [file tail $::env(CHECK_SDC)] [list read_sdc $::env(CHECK_SDC)]

# Sign-off times recovery, removal and clock gating checks too. They are
# settings of the timer, which no SDC carries.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Setup slack
# ============================================================================
# The limit is 1% of the sign-off run's period_ns
set slack      [expr {[sta::worst_slack_cmd max] * 1e9}]
set difference [expr {abs($slack - $signoff_slack)}]
set limit      [expr {0.01 * $period}]
puts [format "handoff_timing: %s %s %s setup slack %.6f ns, sign-off %.6f ns, difference %.2f ps, limit %.2f ps" \
  $design $mode $corner $slack $signoff_slack [expr {$difference * 1e3}] [expr {$limit * 1e3}]]
if {$difference > $limit} {
  fault [format "setup slack %.6f ns is %.2f ps from the sign-off figure %s = %.6f ns" \
    $slack [expr {$difference * 1e3}] $figure $signoff_slack]
}
report_checks -path_delay max -format end -group_path_count 3

finish
