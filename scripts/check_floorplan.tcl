# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FLOORPLAN CHECK FAULT: $text"
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {CHECK_ODB CHECK_LEVEL CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOORPLAN CHECK FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FLOORPLAN CHECK FAIL: no database $::env(CHECK_ODB)"
  exit 1
}
set level $::env(CHECK_LEVEL)
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
} else {
  set stage placed
}
if {$stage ni {placed routed}} {
  puts "FLOORPLAN CHECK FAIL: unknown stage $stage"
  exit 1
}
if {$level ni {tile top}} {
  puts "FLOORPLAN CHECK FAIL: unknown level $level"
  exit 1
}

# Settings from the flow configuration (export NAME = value lines)
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
proc setting {key} {
  if {![dict exists $::settings $key]} {
    fault "flow setting $key is missing"
    return ""
  }
  return [dict get $::settings $key]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A fault script damages the loaded database, so that the check is seen to fail
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  puts "Damaging the database with $::env(CHECK_FAULT)"
  source $::env(CHECK_FAULT)
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Routing layers
# ============================================================================
# Tiles route M2 to M6, the top M1 to M7; no pin lies above the top layer.
set top_layer [expr {$level eq "tile" ? "M6" : "M7"}]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fault "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# ============================================================================
# Pin sides
# ============================================================================
# Returns the die edge that a pin touches: east, west, north, south or none.
proc pin_side {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bits of a bus must run one way along their edge (index along x or y)
proc bus_monotonic {bus axis} {
  set points {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend points [list $bit [lindex [pin_centre $bterm] $axis]]
    }
  }
  if {[llength $points] < 2} {
    fault "bus $bus has [llength $points] pins"
    return
  }
  set points [lsort -integer -index 0 $points]
  set rising 0
  set falling 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set step [expr {[lindex $points $i 1] - [lindex $points [expr {$i - 1}] 1]}]
    if {$step > 0} { incr rising }
    if {$step < 0} { incr falling }
  }
  if {$rising && $falling} {
    fault "bus $bus does not run one way along its edge ($rising steps up, $falling down)"
  }
}

if {$level eq "tile"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match bc_* $name] || [string match bk_* $name]} {
      if {[pin_side $bterm] ne "east"} {
        fault "wide port pin $name is on the [pin_side $bterm] edge, not east"
      }
    }
  }
  foreach bus {bk_rd_depth bk_wr_depth bk_wr_tag bc_data} {
    bus_monotonic $bus 1
  }
} else {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match prim_* $name] || [string match tag_* $name]} {
      if {[pin_side $bterm] ne "south"} {
        fault "link pin $name is on the [pin_side $bterm] edge, not south"
      }
    }
  }
  foreach bus {prim_data tag_data} {
    bus_monotonic $bus 0
  }
}

# ============================================================================
# Outline and utilisation
# ============================================================================
set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set die_width   [um [expr {[$die xMax] - [$die xMin]}]]
set die_height  [um [expr {[$die yMax] - [$die yMin]}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Utilisation counts cells and taps, without fill and decap, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$level eq "tile"} {
  # The core is a 2:1 rectangle with its long edge vertical
  set aspect [expr {$core_height / $core_width}]
  puts [format "tile core aspect %.3f" $aspect]
  if {abs($aspect - 2.0) > 0.02} {
    fault [format "tile core aspect %.3f, not 2:1" $aspect]
  }

  # The routed tile holds 58% within one point. Placed, it stays below that,
  # since the clock tree and hold repair add to it.
  set utilisation [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  if {[setting TILE_UTILIZATION] ne 58} {
    fault "TILE_UTILIZATION is [setting TILE_UTILIZATION], not the specification's 58"
  }
  if {$stage eq "routed"} {
    set low 57.0
  } else {
    set low 45.0
  }
  puts [format "tile %s utilisation %.1f%%" $stage $utilisation]
  if {$utilisation > 59.0 || $utilisation < $low} {
    fault [format "%s utilisation %.1f%% lies outside %.0f to 59%%" $stage $utilisation $low]
  }

  # Keep-out: no M6 strap inside the band along the port edge
  set band [expr {[setting TILE_PORT_BAND] * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMax] > [$core xMax] - $band} {
          fault "M6 strap of [$net getName] enters the port band at x [um [$box xMax]] um"
          break
        }
      }
    }
  }
} else {
  # Tiles R0 on the west, MY on the east; macros the same way
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    set centre [expr {$x + [$master getWidth] / 2}]
    set west [expr {$centre < ([$die xMin] + [$die xMax]) / 2}]
    set wanted [expr {$west ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      fault "[$inst getName] ([$master getName]) is [$inst getOrient], not $wanted"
    }
  }

  # Channels between vertically stacked tiles at most 12 um
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hsr_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]]
    }
  }
  if {[llength $tiles] != 8} {
    fault "[llength $tiles] tiles placed, not 8"
  }
  foreach column [lsort -unique [lmap tile $tiles {lindex $tile 0}]] {
    set stack [lsort -integer -index 1 [lsearch -all -inline -index 0 $tiles $column]]
    for {set i 1} {$i < [llength $stack]} {incr i} {
      set gap [um [expr {[lindex $stack $i 1] - [lindex $stack [expr {$i - 1}] 2]}]]
      if {$gap > 12.0} {
        fault [format "channel of %.2f um between %s and %s" $gap [lindex $stack [expr {$i - 1}] 3] [lindex $stack $i 3]]
      }
    }
  }
}

# ============================================================================
# Vt mix
# ============================================================================
# SLVT cells (suffix _SL) at most 25% of the standard cells
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "SLVT share %.1f%% of %d cells" $slvt_share $cells]
if {$slvt_share > 25.0} {
  fault [format "SLVT share %.1f%%, more than 25%%" $slvt_share]
}

# ============================================================================
# Scan
# ============================================================================
# Every flop is a scan flop once swapped, but for those that the flow keeps
# plain by name (SCAN_KEEP_PLAIN) and those with an asynchronous reset.
set keep_plain [expr {[dict exists $settings SCAN_KEEP_PLAIN] ? [dict get $settings SCAN_KEEP_PLAIN] : {}}]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    continue
  }
  if {![string match DFFHQ* $master]} continue
  set kept 0
  foreach pattern $keep_plain {
    if {[string match $pattern [$inst getName]]} { set kept 1 }
  }
  if {!$kept} { incr plain }
}
puts "scan flops $scan, plain flops not kept off the chains $plain"
if {$plain} {
  fault "$plain flops were not swapped to scan flops"
}

# Follows a chain from its scan_in port through SI to QN until a net that
# reaches the matching scan_out port. From each net the next SI pin (or the
# port) is searched through buffers and inverters, since repair may buffer a
# flop's output for its functional loads and for the chain apart.
proc next_stage {net out_name} {
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} { return [list port NULL] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return [list none NULL]
}

proc chain_length {index} {
  set in  [$::block findBTerm "scan_in\[$index\]"]
  set out [$::block findBTerm "scan_out\[$index\]"]
  if {$in eq "NULL" || $out eq "NULL"} { return -1 }
  set net [$in getNet]
  set length 0
  while {$length <= 2000} {
    lassign [next_stage $net [$out getName]] kind net
    if {$kind eq "port"} { return $length }
    if {$kind eq "none" || $net eq "NULL"} { return -3 }
    incr length
  }
  return -2
}

# The level's own chains: all scan_in ports of a tile, chains 64 to 71 of
# the top (the others run through the tiles)
if {[dict exists $settings SCAN_CHAINS]} {
  set first  [dict get $settings SCAN_FIRST_CHAIN]
  set chains [dict get $settings SCAN_CHAINS]
} else {
  set first  0
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
}
if {$chains != 8} {
  fault "$chains scan chains of this level's own, not 8"
}
set total 0
for {set chain $first} {$chain < $first + $chains} {incr chain} {
  set length [chain_length $chain]
  puts "chain $chain: $length flops"
  if {$length < 0} {
    fault "chain $chain is not connected from scan_in\[$chain\] to scan_out\[$chain\] ($length)"
  } elseif {$length > 1000} {
    fault "chain $chain holds $length flops, more than 1000"
  }
  incr total [expr {max($length, 0)}]
}
if {$total != $scan} {
  fault "chains hold $total flops of $scan scan flops"
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] findings"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
