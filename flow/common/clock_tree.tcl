# REGISTER FILE CLOCKS
# The clock gates in front of the register files come off the clock while the tree is built, and are then
# hung on the leaf net nearest each. The builder would otherwise give the files a macro tree of their own,
# clocked well before the registers, and hold repair into them would need far more buffers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

proc drives_block {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc block_clock_pin {inst} {
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return $load
    }
  }
}

set gates {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [drives_block $inst]} {
    $pin disconnect
    lappend gates $inst
  }
}
utl::info FLW 200 "[llength $gates] register file clock gates taken off $::env(CLOCK_PORT) for the tree"

# A register file's clock pin takes about 20 fF, which the netlist's ICGx1 drove with a slew of 140 ps at FF
# and 225 ps of delay at SS, from up to 30 um away. Each gate is made stronger and moved beside its pin.
set strong [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
foreach inst $gates {
  $inst swapMaster $strong
  set box [[block_clock_pin $inst] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 1.5]}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# CLOCK TREE
clock_tree_synthesis \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# LEAF NETS
# A leaf net drives register clock pins. The tree is walked from the port through its buffers.
proc leaf_nets {net} {
  set leaves {}
  set buffered 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      }
    } elseif {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} {
      set buffered 1
    }
  }
  if {$buffered} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_place {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  return {}
}

set leaves {}
foreach net [leaf_nets $clock_net] {
  set place [driver_place $net]
  if {$place ne {}} {
    lappend leaves [list $net {*}$place]
  }
}
if {![llength $leaves]} {
  utl::error FLW 201 "the tree of $::env(CLOCK_PORT) has no leaf net"
}

foreach inst $gates {
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 0]
}
utl::info FLW 202 "[llength $gates] register file clock gates hung on [llength $leaves] leaf nets"
