# ----------------------------------------------------------------------------
# flat_timing_run.tcl  Flat timing sessions and their report
# ----------------------------------------------------------------------------
# Run by tclsh from make flat-timing. The inputs come from FLAT_* in the
# environment, which every session inherits.

set work     $::env(FLAT_WORK)
set sessions $::env(FLAT_SESSIONS)
set script   [file join [file dirname [info script]] flat_timing.tcl]
set lead_low  50.0
set lead_high 90.0

file mkdir $work
foreach stale [glob -nocomplain -directory $work *.section *.part report.txt] {
  file delete $stale
}

# ============================================================================
# Sessions
# ============================================================================
# Two sessions at a time, each on one thread
set waiting  $sessions
set finished 0

proc start_next {} {
  global waiting work script
  if {![llength $waiting]} return
  set session [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  lassign [split $session _] mode corner
  set ::env(FLAT_MODE)    $mode
  set ::env(FLAT_CORNER)  $corner
  set ::env(FLAT_SECTION) [file join $work $session.section]
  set ::begun($session) [clock milliseconds]
  set ::log($session) [open [file join $work $session.log] w]
  if {[catch {open |[list sta -no_init -no_splash -threads 1 -exit $script 2>@1] r} channel]} {
    puts $::log($session) $channel
    close $::log($session)
    set ::status($session) "not started"
    set ::wall($session) 0
    incr ::finished
    after idle start_next
    return
  }
  fconfigure $channel -blocking 0
  fileevent $channel readable [list copy_output $channel $session]
  puts "flat timing: $session started"
}

proc copy_output {channel session} {
  puts -nonewline $::log($session) [read $channel]
  if {![eof $channel]} return
  close $::log($session)
  fconfigure $channel -blocking 1
  set ::status($session) [expr {[catch {close $channel}] ? "exit error" : "ok"}]
  set ::wall($session) [expr {([clock milliseconds] - $::begun($session)) / 1000.0}]
  puts [format "flat timing: %s finished in %.0f s (%s)" $session $::wall($session) $::status($session)]
  incr ::finished
  start_next
}

start_next
start_next
while {$finished < [llength $sessions]} {
  vwait finished
}

# ============================================================================
# Results
# ============================================================================
set faults {}
set notes  [dict create]
set rows   {}
set paths  {}
set references {}
set every      {}
set tile_registers [dict create]
set tile_leads     [dict create]
set tile_strobes   [dict create]
set tile_holds     [dict create]

proc fault {text} {
  lappend ::faults $text
}

proc figure {figures key} {
  if {[dict exists $figures $key]} { return [lindex [dict get $figures $key] end] }
  return "-"
}

proc seconds {value} {
  if {![string is double -strict $value]} { return "-" }
  return [format %.0f $value]
}

proc span {values} {
  if {![llength $values]} { return "-" }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

foreach session $sessions {
  lassign [split $session _] mode corner
  set section_file [file join $work $session.section]
  if {![file readable $section_file]} {
    fault "$mode $corner: no result ($::status($session)), see [file join $work $session.log]"
    continue
  }

  set figures [dict create]
  set lead_pins  {}
  set lead_paths {}
  set tile_means {}
  set complete 0
  set handle [open $section_file]
  while {[gets $handle line] >= 0} {
    set key [lindex $line 0]
    switch -- $key {
      fail      { fault "$mode $corner: [lindex $line 1]" }
      note      { dict lappend notes [lindex $line 1] "$mode $corner" }
      lead_pin  { lappend lead_pins [lrange $line 1 end] }
      lead_path { lappend lead_paths [lrange $line 1 end] }
      tile_mean { lappend tile_means [lrange $line 1 end] }
      end       { set complete 1 }
      default   { dict set figures $key [lrange $line 1 end] }
    }
  }
  close $handle
  if {!$complete} {
    fault "$mode $corner: the session stopped before its end"
  }

  set missing {}
  foreach key {setup_wns setup_tns setup_path hold_wns hold_path macro_hold load_seconds} {
    if {![dict exists $figures $key]} { lappend missing $key }
  }
  if {[llength $lead_pins] != 80} { lappend missing "lead_pin ([llength $lead_pins] of 80)" }
  if {[llength $lead_paths] != 40} { lappend missing "lead_path ([llength $lead_paths] of 40)" }
  if {[llength $missing]} {
    fault "$mode $corner: missing [join $missing {, }]"
  }

  # Slack
  foreach {key label} {setup_wns "setup WNS" hold_wns "hold WNS" macro_hold "hold slack at the macro inputs"} {
    if {![dict exists $figures $key]} continue
    set value [lindex [dict get $figures $key] end]
    if {![string is double -strict $value]} {
      fault "$mode $corner: $label is not a number ($value)"
    } elseif {$value < 0} {
      fault "$mode $corner: $label $value ps is below zero"
    }
  }

  # Macro clock lead, held to its band at the fast corner
  set pin_values  [lmap entry $lead_pins {lindex $entry 2}]
  set path_values [lmap entry $lead_paths {lindex $entry 3}]
  if {$corner eq "fast"} {
    set centre [expr {($lead_low + $lead_high) / 2}]
    foreach {label entries value_index name_index} [list "clock pins" $lead_pins 2 0 "write strobe paths" $lead_paths 3 1] {
      set outside {}
      foreach entry $entries {
        set lead [lindex $entry $value_index]
        if {$lead < $lead_low || $lead > $lead_high} {
          lappend outside [list [expr {abs($lead - $centre)}] $lead [lindex $entry $name_index]]
        }
      }
      if {[llength $outside]} {
        lassign [lindex [lsort -real -decreasing -index 0 $outside] 0] off lead name
        fault [format "%s %s: lead outside %.0f to %.0f ps at %d of %d %s, farthest %.1f ps at %s" \
          $mode $corner $lead_low $lead_high [llength $outside] [llength $entries] $label $lead $name]
      }
    }
  }

  lappend rows [list $mode $corner [figure $figures setup_wns] [figure $figures setup_tns] \
    [figure $figures hold_wns] [figure $figures macro_hold] [span $pin_values] [span $path_values] \
    [seconds [figure $figures load_seconds]] [seconds $::wall($session)]]
  if {[dict exists $figures reference] && [dict exists $figures top_mean]} {
    lappend references [list $mode $corner {*}[dict get $figures reference] [lindex [dict get $figures top_mean] end]]
  }
  foreach key {setup_path hold_path} {
    if {[dict exists $figures $key]} {
      lappend paths [list $mode $corner [string map {_path ""} $key] {*}[dict get $figures $key]]
    }
  }
  foreach key {all_setup_wns all_hold_wns} {
    if {[dict exists $figures $key]} {
      lappend every [list $mode $corner [string map {all_ "" _wns ""} $key] {*}[dict get $figures $key]]
    }
  }

  # Lead per tile at the fast corner of the functional mode
  if {$corner eq "fast" && $mode eq "func"} {
    foreach entry $lead_pins {
      lassign $entry pin tile lead
      dict lappend tile_leads $tile $lead
    }
    foreach entry $lead_paths {
      lassign $entry start end tile lead slack
      dict lappend tile_strobes $tile $lead
      dict lappend tile_holds $tile $slack
    }
    foreach entry $tile_means {
      lassign $entry path registers mean clock_pin
      regexp {\[(\d+)\]} $path -> index
      dict set tile_registers $index [list $registers $clock_pin $mean]
    }
  }
}

# ============================================================================
# Report
# ============================================================================
set report [open [file join $work report.txt] w]
puts $report "Flat timing of hsr_top with eight hsr_tile instances"
puts $report ""
puts $report "Top netlist   $::env(FLAT_TOP_NETLIST)"
puts $report "Top SPEF      $::env(FLAT_TOP_SPEF)"
puts $report "Tile netlist  $::env(FLAT_TILE_NETLIST)"
puts $report "Tile SPEF     $::env(FLAT_TILE_SPEF), read on each tile instance"
puts $report "Constraints   $::env(FLAT_SDC)"
puts $report ""
puts $report "Slack and lead are in ps, run times in s. The lead is the mean gclk arrival at a tile's registers"
puts $report "less the arrival at a macro clock pin of its bank (clock pins), or the arrival at the bk_wr_en"
puts $report "register less the arrival at the macro's wclk (write strobe paths). It must lie within"
puts $report [format "%.0f to %.0f ps at the fast corner." $lead_low $lead_high]
puts $report ""
set format "%-6s %-6s %10s %13s %9s %11s %15s %15s %5s %5s"
puts $report [format $format Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Macro hold" "Lead, pins" "Lead, strobes" Load Wall]
foreach row $rows {
  puts $report [format $format {*}$row]
}

if {[dict size $tile_registers]} {
  puts $report ""
  puts $report "Per tile at the fast corner in func:"
  puts $report ""
  set format "%-5s %9s %10s %13s %15s %15s %12s"
  puts $report [format $format Tile Registers "Clock pin" "Register mean" "Lead, pins" "Lead, strobes" "Strobe hold"]
  foreach tile [lsort -integer [dict keys $tile_registers]] {
    lassign [dict get $tile_registers $tile] registers clock_pin mean
    set leads   [expr {[dict exists $tile_leads $tile] ? [dict get $tile_leads $tile] : {}}]
    set strobes [expr {[dict exists $tile_strobes $tile] ? [dict get $tile_strobes $tile] : {}}]
    set holds   [expr {[dict exists $tile_holds $tile] ? [format %.1f [tcl::mathfunc::min {*}[dict get $tile_holds $tile]]] : "-"}]
    puts $report [format $format $tile $registers $clock_pin $mean [span $leads] [span $strobes] $holds]
  }
}

if {[llength $references]} {
  puts $report ""
  puts $report "The port delays hang from the register nearest the mean gclk arrival of the flat design,"
  puts $report "shown here against the mean of the top's own registers:"
  puts $report ""
  set format "%-6s %-6s %9s %9s  %s"
  puts $report [format $format Mode Corner Reference "Top mean" Register]
  foreach entry $references {
    lassign $entry mode corner pin arrival mean
    puts $report [format $format $mode $corner $arrival $mean $pin]
  }
}

if {[llength $every]} {
  puts $report ""
  puts $report "The slack above covers paths between registers and macros. The worst path of all, the link"
  puts $report "ports' included, is below; those ports are timed by the top's sign-off against the top's own"
  puts $report "registers, so these figures are not judged here:"
  puts $report ""
  foreach entry $every {
    puts $report [format "  %-6s %-5s %-6s %8s  %s -> %s" {*}$entry]
  }
}

puts $report ""
puts $report "Worst paths between registers and macros:"
foreach path $paths {
  puts $report [format "  %-6s %-5s %-6s %s -> %s" {*}$path]
}
if {[dict size $notes]} {
  puts $report ""
  puts $report "Notes:"
  dict for {text where} $notes {
    if {[llength $where] == [llength $sessions]} {
      puts $report "  every session: $text"
    } else {
      puts $report "  [join $where {, }]: $text"
    }
  }
}
if {[llength $faults]} {
  puts $report ""
  puts $report "Faults:"
  foreach text $faults { puts $report "  $text" }
}
puts $report ""
puts $report [expr {[llength $faults] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $report

puts [exec cat [file join $work report.txt]]
exit [expr {[llength $faults] ? 1 : 0}]
