# ----------------------------------------------------------------------------
# top_supply_eco.tcl  Supply pins of the scan control input buffers
# ----------------------------------------------------------------------------
# The input buffers that top_pre_place.tcl made before this fix were held
# from repair before global_connect ran, which passes over such cells, so
# their supply pins stayed on no net. The layout is unchanged: the cells
# abut the rails.
read_db $::env(TOP_ECO_IN)
set block [ord::get_db_block]

# TOP_ECO_CHECK_ONLY = 1 runs the count on the database as it is
if {![info exists ::env(TOP_ECO_CHECK_ONLY)] || !$::env(TOP_ECO_CHECK_ONLY)} {
  foreach name {scan_en_in_buf scan_mode_in_buf} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  global_connect
}

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open} {
  error "top_supply_eco: $open supply pins are still on no net"
}
foreach name {scan_en_in_buf scan_mode_in_buf} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(TOP_ECO_OUT)
puts "top_supply_eco: every supply pin is on its net"
