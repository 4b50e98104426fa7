# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top and its tiles
# ----------------------------------------------------------------------------
# One mode at one corner per session. Several corners in one session mix the
# latencies of generated clocks, so the driver runs each corner alone.

source [file join [file dirname [info script]] kit_liberty.tcl]

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set section_file $::env(FLAT_SECTION)
set started      [clock milliseconds]

set section [open $section_file.part w]
puts $section [list session $mode $corner]

proc record {args} {
  puts $::section $args
  flush $::section
}

# A failure is recorded for the report and the session goes on, so that
# every other figure is still measured.
proc failure {text} {
  puts "FLAT TIMING FAULT: $text"
  record fail $text
}

proc note {text} {
  puts "FLAT TIMING NOTE: $text"
  record note $text
}

# Runs a load step and fails it on an error or on any warning it prints.
proc load_step {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    failure "$label: $message"
    return 0
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $output]
  if {[llength $warnings]} {
    failure "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
    return 0
  }
  record read $label ok
  return 1
}

proc file_present {label path} {
  if {$path eq "" || ![file readable $path]} {
    failure "$label: no file $path"
    return 0
  }
  return 1
}

# ============================================================================
# Liberty
# ============================================================================
# The platform's NLDM lists for the union of the two levels' threshold
# flavours (RVT and LVT in the top, LVT, RVT and SLVT in the tile).
suppress_msg 1212

set process [dict get {slow SS fast FF} $corner]

set seq_dir [expr {[info exists ::env(FLAT_SEQ_DIR)] ? $::env(FLAT_SEQ_DIR) : ""}]
foreach path [kit_liberty {RVT LVT SLVT} $process $seq_dir] {
  if {[file_present "standard cell Liberty" $path]} {
    load_step "liberty [file tail $path]" [list read_liberty $path]
  }
}

set sram_lib $::env(FLAT_SRAM_LIB)
if {[file_present "SRAM Liberty" $sram_lib]} {
  load_step "liberty [file tail $sram_lib]" [list read_liberty $sram_lib]
}

# ============================================================================
# Netlists
# ============================================================================
set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)

foreach {label path} [list "top netlist" $top_netlist "tile netlist" $tile_netlist] {
  if {[file_present $label $path]} {
    load_step "$label [file tail $path]" [list read_verilog $path]
  }
}

if {![load_step "link hsr_top" {link_design hsr_top}]} {
  record end
  close $section
  file rename -force $section_file.part $section_file
  exit 1
}

# Every leaf needs a timing model. The tile must resolve to its netlist.
set tiles [get_cells -filter "ref_name == hsr_tile" *]
if {[llength $tiles] != 8} {
  failure "link: [llength $tiles] instances of hsr_tile, 8 expected"
}
set unresolved 0
set first_unresolved ""
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[$cell liberty_cell] eq "NULL"} {
    if {!$unresolved} { set first_unresolved "[get_full_name $cell] ([get_property $cell ref_name])" }
    incr unresolved
  }
}
if {$unresolved} {
  failure "link: $unresolved leaf cells without a Liberty model, first $first_unresolved"
}
record cells [llength [get_cells -hierarchical *]]

# ============================================================================
# Parasitics
# ============================================================================
set top_spef  $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set allow_no_top_spef [expr {[info exists ::env(FLAT_ALLOW_NO_TOP_SPEF)] && $::env(FLAT_ALLOW_NO_TOP_SPEF) eq "1"}]

if {[file readable $top_spef]} {
  load_step "top SPEF [file tail $top_spef]" [list read_spef $top_spef]
} elseif {$allow_no_top_spef} {
  note "no top SPEF ($top_spef): the top's nets carry no parasitics, so these figures are for development only"
} else {
  failure "no top SPEF ($top_spef)"
}

if {[file readable $tile_spef]} {
  foreach tile $tiles {
    set path [get_full_name $tile]
    load_step "tile SPEF on $path" [list read_spef -path $path $tile_spef]
  }
} else {
  failure "no tile SPEF ($tile_spef): the tiles' nets carry no parasitics"
}

# Every driver with a load must be annotated at each level whose SPEF was
# read. The report also lists drivers that have no load, such as the outputs
# of the clock tree's dummy loads (clkload*) and input ports that nothing
# reads. They need no parasitics, so they are counted apart. The report
# escapes the brackets of instance names (g_tile\[0\].u_tile), which are
# removed before the level is read from the name.
proc driver_loads {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} { return -1 }
  set self [get_full_name $driver]
  set loads 0
  foreach pin [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
    if {[get_full_name $pin] ne $self} { incr loads }
  }
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts [join [regexp -all -line -inline {^Found.*$} $annotation] \n]
set gaps [dict create top 0 tile 0]
set unloaded [dict create top 0 tile 0]
set first_gap [dict create]
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line]} {
    set listing 1
    continue
  }
  set driver [string trim $line]
  if {!$listing || $driver eq ""} continue
  set level [expr {[string match {g_tile\[*} [string map {\\ {}} $driver]] ? "tile" : "top"}]
  set loads [driver_loads $driver]
  if {$loads < 0} {
    failure "parasitics: unannotated driver $driver is not in the netlist"
    continue
  }
  if {$loads == 0} {
    dict incr unloaded $level
    continue
  }
  dict incr gaps $level
  if {![dict exists $first_gap $level]} { dict set first_gap $level $driver }
  if {[dict get $gaps $level] <= 20} { puts "unannotated driver: $driver ($loads loads)" }
}
record unannotated [dict get $gaps top] [dict get $gaps tile]
note "drivers without a load and without parasitics: [dict get $unloaded top] top, [dict get $unloaded tile] tile"
foreach {level spef} [list top $top_spef tile $tile_spef] {
  if {[dict get $gaps $level] && [file readable $spef]} {
    failure "parasitics: [dict get $gaps $level] $level drivers with loads not fully annotated, first [dict get $first_gap $level]"
  }
}

# ============================================================================
# Constraints
# ============================================================================
# With clock_tree_built set, at_mean_arrival propagates the clocks before it
# measures, so that the port delays hang from the tree as built. Its mean is
# taken over every register of the flat design, the tiles' included.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
load_step "constraints $mode" [list read_sdc $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# A shortened gclk is only ever a test of this script, never a result.
if {[info exists ::env(FLAT_GCLK_PERIOD)] && $::env(FLAT_GCLK_PERIOD) ne ""} {
  create_clock -name gclk -period $::env(FLAT_GCLK_PERIOD) [get_ports gclk]
  set_propagated_clock [get_clocks gclk]
  failure "gclk period overridden to $::env(FLAT_GCLK_PERIOD) ps"
}

set loaded [clock milliseconds]
record load_seconds [expr {($loaded - $started) / 1000.0}]

# ============================================================================
# Setup and hold
# ============================================================================
# The judged figures cover the paths that start and end at registers and
# macros. The link ports' budgets hang from the register nearest the mean
# arrival, which here is taken over the tiles' registers too and lies about
# 100 ps later than the top's own; the top's sign-off times those paths
# against its own registers, so here they are reported, not judged.
proc endpoint_paths {side args} {
  return [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 {*}$args]
}

proc worst_and_total {paths} {
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list $worst $total]
}

proc path_ends {path} {
  if {$path eq ""} { return [list none none] }
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[catch {
  set internal [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  # A path object is read before the next search, which frees it.
  foreach {side name} {max setup min hold} {
    lassign [worst_and_total [endpoint_paths $side {*}$internal -slack_max 0]] ignored total
    set worst [lindex [endpoint_paths $side {*}$internal -group_path_count 1] 0]
    record ${name}_wns [format %.1f [get_property $worst slack]]
    record ${name}_tns [format %.1f $total]
    record ${name}_path {*}[path_ends $worst]
    set every [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    record all_${name}_wns [format %.1f [get_property $every slack]] {*}[path_ends $every]
  }
} message]} {
  failure "timing: $message"
}

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# ============================================================================
# Macro clock lead
# ============================================================================
# The lead is the mean gclk arrival at the registers of the tile that a
# macro serves less the arrival at the macro's clock pin. Each arrival is
# the midpoint of its early and late figure, as in the port reference.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  }
  return [expr {($early + $late) / 2.0}]
}

set sum   [dict create]
set count [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set owner [string range $name 0 [expr {[string first / $name] - 1}]]
  if {![regexp {^g_tile\[(\d+)\]} $owner -> index]} { set index top }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} continue
  dict incr count $index
  dict set sum $index [expr {[dict exists $sum $index] ? [dict get $sum $index] + $arrival : $arrival}]
}
if {[dict exists $count top]} {
  record top_mean [dict get $count top] [format %.1f [expr {[dict get $sum top] / [dict get $count top]}]]
}
if {[info exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen gclk,*] {
    set pin $::clock_arrival::chosen($key)
    record reference [get_full_name $pin] [format %.1f [clock_arrival $pin]]
  }
}

foreach tile $tiles {
  set path [get_full_name $tile]
  regexp {\[(\d+)\]} $path -> index
  if {![dict exists $count $index]} {
    failure "lead: no clocked register in $path"
    continue
  }
  set tile_mean($index) [expr {[dict get $sum $index] / [dict get $count $index]}]

  # Clock pin arrival, taken at the leaf inputs of the tile's gclk net
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $path/gclk] -filter "direction == input"] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend entry $arrival }
  }
  if {![llength $entry]} {
    failure "lead: no gclk arrival inside $path"
    continue
  }
  record tile_mean $path [dict get $count $index] [format %.1f $tile_mean($index)] \
    [format %.1f [expr {[tcl::mathop::+ {*}$entry] / [llength $entry]}]]
}

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {[llength $macros] != 40} {
  failure "lead: [llength $macros] SRAM macros, 40 expected"
}
foreach macro $macros {
  set name [get_full_name $macro]
  if {![regexp {g_bank\[(\d+)\]} $name -> index] || ![info exists tile_mean($index)]} {
    failure "lead: no tile found for $name"
    continue
  }
  foreach clock_pin {wclk rclk} {
    set arrival [clock_arrival [get_pins -of_objects $macro -filter "lib_pin_name == $clock_pin"]]
    if {$arrival eq ""} {
      failure "lead: no gclk arrival at $name/$clock_pin"
      continue
    }
    record lead_pin $name/$clock_pin $index [format %.1f [expr {$tile_mean($index) - $arrival}]]
  }
}

# Write strobe paths, launch register to macro clock
set strobes [get_pins -of_objects $macros -filter "lib_pin_name == wen_in"]
foreach tile $tiles {
  set path [get_full_name $tile]
  regexp {\[(\d+)\]} $path -> index
  # Path ends go stale at the next search, so their figures are copied first
  set strobe_paths {}
  foreach end [find_timing_paths -path_delay min -through [get_pins $path/bk_wr_en] -to $strobes \
                 -group_path_count 100 -endpoint_path_count 1] {
    lappend strobe_paths [list [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack]]
  }
  set found 0
  foreach entry $strobe_paths {
    lassign $entry data_start endpoint slack
    set start [get_pins -of_objects [get_cells -of_objects $data_start] -filter "is_register_clock == 1"]
    set macro_clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == wclk"]
    set launch  [clock_arrival $start]
    set capture [clock_arrival $macro_clock]
    if {$launch eq "" || $capture eq ""} {
      failure "lead: no clock arrival on the path to [get_full_name $endpoint]"
      continue
    }
    record lead_path [get_full_name $start] [get_full_name $endpoint] $index \
      [format %.1f [expr {$launch - $capture}]] [format %.1f $slack]
    incr found
  }
  if {$found != 5} {
    failure "lead: $found write strobe paths from $path/bk_wr_en, 5 expected"
  }
  report_checks -path_delay min -through [get_pins $path/bk_wr_en] -to $strobes -format full_clock_expanded -digits 1
}

# Hold at every macro input
set macro_hold ""
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} continue
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$macro_hold eq "" || $slack < [lindex $macro_hold 1]} {
      set macro_hold [list [get_full_name $pin] $slack]
    }
  }
}
if {$macro_hold eq ""} {
  failure "lead: no hold slack at the macro inputs"
} else {
  record macro_hold [lindex $macro_hold 0] [format %.1f [lindex $macro_hold 1]]
}

# ============================================================================
# Close
# ============================================================================
record total_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
record end
close $section
file rename -force $section_file.part $section_file
