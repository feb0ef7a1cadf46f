# FIRST PLACEMENT
set block [ord::get_db_block]
set die [$block getDieArea]
global_placement -skip_io -density $::env(PLACE_DENSITY)

proc new_input {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType INPUT
  $port setSigType SIGNAL
  return $net
}

proc new_output {name net} {
  set port [odb::dbBTerm_create $net $name]
  $port setIoType OUTPUT
  $port setSigType SIGNAL
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
  }
  return [$term getNet]
}

# PARTITION CHAINS
# The scan pins are on the south edge, so chain k climbs through the odd pipes from pipe 7 and comes
# back down through the even ones to pipe 6. No hop is longer than two partitions, where a chain in pipe
# order would run the height of the die from pipe 0 to its scan_out pin.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> pipe
    lappend partitions [list $pipe $inst]
  }
}
set climbing {}
set falling {}
foreach entry [lsort -integer -index 0 $partitions] {
  if {[lindex $entry 0] % 2} {
    set climbing [linsert $climbing 0 $entry]
  } else {
    lappend falling $entry
  }
}
set partitions [concat $climbing $falling]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [new_input scan_in\[$chain\]]
  foreach entry $partitions {
    set inst [lindex $entry 1]
    [$inst findITerm scan_in\[$chain\]] connect $net
    set net [output_net $inst scan_out\[$chain\]]
  }
  new_output scan_out\[$chain\] $net
}

# TOP CHAINS
# One chain for each clock, so that no chain crosses a domain. The registers of a clock are found by
# following its net through buffers and clock gates. Each chain climbs the west half of the die in bands
# and comes back down the east half, so that both ends lie near the scan pins, and a synchronizer's first
# stage is never its last flop.
proc clocked_flops {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master] && [[$pin getMTerm] getName] in {A CLK}} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[clocked_flops [$out getNet]]
        }
      }
    }
  }
  return $found
}

set chain $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
foreach clock {core_clk fabric_clk} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set climbing {}
  set falling {}
  foreach inst [clocked_flops [[$block findBTerm $clock] getNet]] {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    if {[$box xMin] < $middle} {
      lappend climbing [list $inst [expr {$row % 2 ? -[$box xMin] : [$box xMin]}] $row]
    } else {
      lappend falling [list $inst [expr {$row % 2 ? [$box xMin] : -[$box xMin]}] $row]
    }
  }
  set climbing [lsort -integer -index 2 [lsort -integer -index 1 $climbing]]
  set falling [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $falling]]
  set ordered [lmap entry [concat $climbing $falling] {lindex $entry 0}]
  set last [lindex $ordered end]
  if {[string match *sync*.stage1* [$last getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
  }

  set net [new_input scan_in\[$chain\]]
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  new_output scan_out\[$chain\] $net
  utl::info FLW 141 "scan chain $chain holds the [llength $ordered] flops of $clock"
  incr chain
}

# SCAN PINS
set width [ord::dbu_to_microns [$die dx]]
set step [expr {$::env(SCAN_PIN_SPAN) / (2.0 * $chain)}]
set position [expr {$width - $::env(SCAN_PIN_SPAN) + $step / 2}]
for {set index 0} {$index < $chain} {incr index} {
  foreach name [list scan_in\[$index\] scan_out\[$index\]] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_NORTH_SOUTH) -location [list $position 0] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
