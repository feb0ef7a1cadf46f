# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips its own placement without pins, and the chains need one.
set block [ord::get_db_block]
global_placement -skip_io -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# The die is cut into vertical strips of equal flop counts, one chain each. A chain runs through its
# strip in bands from north to south, turning at every band, and its ports are on the north edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND)]

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$pin getNet]
}

# The RTL ties each scan output low, and ties that drive nothing else go.
proc release_tie {tied} {
  if {$tied eq "NULL" || [llength [$tied getBTerms]]} return
  foreach pin [$tied getITerms] {
    if {![string match TIE* [[[$pin getInst] getMaster] getName]]} return
  }
  foreach pin [$tied getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $tied
}

# The port leaves its tie for a buffer beside the chain's last flop, which keeps the port's wire and its hold
# buffers off the flop's functional net. Repair must keep it, or the port joins that net again. The buffer's
# output net takes the port's name, since sign-off's netlist reader rejects a port assigned from an escaped
# name.
proc chain_output {chain net flop} {
  set block [ord::get_db_block]
  set name scan_out\[$chain\]
  set port [$block findBTerm $name]
  set tied [$port getNet]
  $port disconnect
  release_tie $tied

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)] scan_out_buffer_$chain]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [$block findNet $name]
  if {$output ne "NULL"} {
    utl::error FLW 142 "net $name stays on its tie cells"
  }
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $output
  $port connect $output
  $buffer setDoNotTouch 1
}

proc chain_input {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$port getNet]
}

set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$total / $chains + ($chain < $total % $chains)}]
  set strip [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count

  set ordered {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]

  set net [chain_input scan_in\[$chain\]]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  chain_output $chain $net [lindex $ordered end 0]
  utl::info FLW 140 "scan chain $chain holds $count flops"
}
