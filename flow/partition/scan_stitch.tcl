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

proc new_port {name direction net} {
  set port [odb::dbBTerm_create $net $name]
  $port setIoType $direction
  $port setSigType SIGNAL
  return $port
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$pin getNet]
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

  set net [odb::dbNet_create $block scan_in\[$chain\]]
  new_port scan_in\[$chain\] INPUT $net
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  new_port scan_out\[$chain\] OUTPUT $net
  utl::info FLW 140 "scan chain $chain holds $count flops"
}

# SCAN PINS
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set step [expr {$::env(SCAN_PIN_SPAN) / (2.0 * $chains)}]
set position [expr {$width - $::env(SCAN_PIN_SPAN) + $step / 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_NORTH_SOUTH) -location [list $position $height] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
