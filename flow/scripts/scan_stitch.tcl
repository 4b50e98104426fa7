# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched after global placement
# ----------------------------------------------------------------------------
# Flops are ordered by clock net first, so that a chain seldom steps between
# gated clock branches, whose latencies differ and would need hold buffers.
# Within a clock net the order is by rows of 5.4 um, snaking across the
# tile. The ordered list is cut into equal chains. A buffer stands at each
# scan port. SDFHx has only QN, so every stage of a chain inverts.
# SCAN_FIRST_CHAIN and SCAN_CHAINS pick the ports when some of them belong to
# hardened blocks; by default every scan_in port starts a chain here.

set block [ord::get_db_block]
set db    [ord::get_db]
if {[info exists ::env(SCAN_CHAINS)]} {
  set chains $::env(SCAN_CHAINS)
  set first  $::env(SCAN_FIRST_CHAIN)
} else {
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  set first  0
}

set band_height [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list [[[$inst findITerm CLK] getNet] getName] $band $along $inst]
  }
}
set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$per_chain > 1000} {
  error "scan_stitch: $per_chain flops a chain, more than 1000"
}

# A buffer between the port's net and the chain's net, at the chain's end or,
# with SCAN_PORT_BUFFERS = 1, at the port. At the chain's end it leaves the
# port net a wire that repair does not buffer, which across a die is too long:
# scan_out[69] missed setup by 319 ps at global route in func mode, its last
# flop being in a spine stage copy (P12).
set ::scan_port_buffers [expr {[info exists ::env(SCAN_PORT_BUFFERS)] && $::env(SCAN_PORT_BUFFERS)}]

proc port_location {bterm member} {
  if {!$::scan_port_buffers} {
    return [[lindex $member 3] getLocation]
  }
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

proc port_buffer {name port_net chain_net input_side location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  if {$input_side} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

for {set index 0} {$index < $chains} {incr index} {
  set chain   [expr {$first + $index}]
  set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]

  # Scan in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_port getNet]
  set chain_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer "scan_in_buffer$chain" $in_net $chain_net 1 [port_location $in_port [lindex $members 0]]

  # Flops in order, each SI fed from the previous QN
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $chain_net
    set qn [$inst findITerm QN]
    set chain_net [$qn getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "[$inst getName]_qn"]
      $qn connect $chain_net
    }
  }

  # Scan out, in place of the RTL's constant
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  $out_port connect $out_net
  if {![llength [$constant getBTerms]] && [llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
  }
  port_buffer "scan_out_buffer$chain" $out_net $chain_net 0 [port_location $out_port [lindex $members end]]
  set domains [llength [lsort -unique [lmap member $members {lindex $member 0}]]]
  puts "Scan chain $chain: [llength $members] flops on $domains clock nets"
}

global_connect
