# ----------------------------------------------------------------------------
# top_eco_apply.tcl  Threshold swaps of the ECO on the database they were found on
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_IN) 2_floorplan.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[string match *asap7sc7p5t_28_*_1x_*.lef $lef] && [$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

set swaps [open $::env(RESULTS_DIR)/$::env(TOP_ECO_OUT)_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line " "] name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "top_eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 190 "Swapped $count cells to the ECO's masters."
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_OUT).odb
