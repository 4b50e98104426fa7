# ----------------------------------------------------------------------------
# top_pre_place.tcl  Scan control nets held from placement repair
# ----------------------------------------------------------------------------
# scan_en and scan_mode reach about 4,600 pins across the die. The repair in
# timing-driven placement stops on such a net (RSZ-2008), so each gets an
# input buffer of its own now and keeps its loads on a net that the resizer
# leaves alone. top_post_place.tcl builds their trees once cells are placed.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

foreach port {scan_en scan_mode} {
  if {[$block findInst ${port}_in_buf] ne "NULL"} {
    continue
  }
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set load_net [odb::dbNet_create $block ${port}_loads]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  set inst [odb::dbInst_create $block $buffer_master ${port}_in_buf]
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $load_net

  # Supplies first, since global_connect passes over cells held from repair
  global_connect
  $load_net setDoNotTouch 1
  $inst setDoNotTouch 1
  utl::info FLW 180 "$port: [llength $loads] loads held on ${port}_loads."
}
