# LONG NETS
# The nets between the partitions and the top's own logic run up to 700 um, and so do the top's nets from
# band to band, such as the reset and the register bus. Both kinds are routed on M5 to M7, whose wire has a
# third of the lower layers' resistance. A net counts as long when its pins, as the first placement put
# them, span more than LONG_NET_SPAN. The clock is left to the tree.
set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(LONG_NET_SPAN)]
set nets {}
set spread 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box {}
  set clock 0
  set partition 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      set partition 1
    }
    lassign [$inst getLocation] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
    }
  }
  if {$clock || $box eq {}} continue
  lassign $box left bottom right top
  if {$partition} {
    dict set nets [$net getName] 1
  } elseif {$right - $left + $top - $bottom > $span} {
    dict set nets [$net getName] 1
    incr spread
  }
}

# LAYER RANGE
global long_nets
set long_nets [dict keys $nets]
source $::env(NET_LAYER_SETTINGS)
utl::info FLW 170 "[dict size $nets] nets routed on $::env(LONG_NET_LAYERS), $spread of them between the top's own cells"

# REPAIR SETTINGS
source $::env(REPAIR_SETTINGS)
