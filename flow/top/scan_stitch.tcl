# FIRST PLACEMENT
set block [ord::get_db_block]
set die [$block getDieArea]
global_placement -skip_io -density $::env(PLACE_DENSITY)

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
  }
  return [$term getNet]
}

proc chain_input {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$port getNet]
}

# The RTL ties the outputs of the top's own chains low. The port leaves its tie for the chain's last flop,
# and ties that drive nothing else go.
proc chain_output {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied eq "NULL" || [llength [$tied getBTerms]]} return
  foreach pin [$tied getITerms] {
    if {![string match TIE* [[[$pin getInst] getMaster] getName]]} return
  }
  foreach pin [$tied getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $tied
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

  # The last flop drives the scan output at the south edge. A register with many loads, such as the top's
  # reset register, is pulled far from its first place by timing-driven placement, and a synchronizer's
  # first stage must not end a chain, so the last flop is the nearest to the end that is neither.
  set end [llength $ordered]
  while {[incr end -1] > 0} {
    set inst [lindex $ordered $end]
    set loads [[$inst findITerm QN] getNet]
    if {![string match *sync*.stage1* [$inst getName]] && ($loads eq "NULL" || [llength [$loads getITerms]] <= 4)} {
      break
    }
  }
  set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

  set net [chain_input scan_in\[$chain\]]
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  chain_output scan_out\[$chain\] $net
  utl::info FLW 141 "scan chain $chain holds the [llength $ordered] flops of $clock"
  incr chain
}
