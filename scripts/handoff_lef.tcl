# ----------------------------------------------------------------------------
# handoff_lef.tcl  Abstracts of the hand-off read by OpenROAD
# ----------------------------------------------------------------------------

set faults 0

proc fault {text} {
  puts "HANDOFF CHECK FAULT: $text"
  incr ::faults
}

# Kit technology first
read_lef $::env(CHECK_TECH_LEF)
set units [[ord::get_db_tech] getDbUnitsPerMicron]

foreach {name path} $::env(CHECK_LEFS) {
  if {[catch {read_lef $path} message]} {
    fault "$path: $message"
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fault "$path holds no macro $name"
    continue
  }
  if {![$master isBlock]} {
    fault "$name in $path is of class [$master getType], not a block"
  }
  set pins [llength [$master getMTerms]]
  if {!$pins} {
    fault "$name in $path has no pins"
  }
  puts [format "handoff_lef: %s %.3f x %.3f um, %d pins" $name \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] $pins]
}

exit [expr {$faults ? 1 : 0}]
