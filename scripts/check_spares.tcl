# SPARE CELLS
# Sourced by both floorplan checks, after their settings and verdict procedure. The spare settings are read
# again here, because SPARE_MIX runs over several lines and SPARE_CHANNEL names another setting.
set spare_setting {}
foreach file $::env(SETTINGS) {
  set in [open $file]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  foreach line [split $text \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set spare_setting $name $value
    }
  }
}
proc spare_value {name} {
  upvar #0 spare_setting spare_setting
  set value [dict get $spare_setting $name]
  while {[regexp {\$\((\w+)\)} $value -> inner]} {
    set value [string map [list "\$($inner)" [dict get $spare_setting $inner]] $value]
  }
  return $value
}

set expected {}
foreach {name count} [spare_value SPARE_MIX] {
  dict set expected $name $count
}
set tie_master [spare_value SPARE_TIE_LOW]
set used {}
if {[info exists ::env(SPARES_USED)]} {
  set used $::env(SPARES_USED)
}

# CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  }
}
set wrong_mix {}
foreach {index cells} $clusters {
  set counts {}
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 [dict get $expected]] ne [lsort -stride 2 $counts]} {
    lappend wrong_mix spare_$index
  }
}
set spare_cells [llength [concat {*}[dict values $clusters]]]
verdict [expr {[dict size $clusters] > 0 && [llength $wrong_mix] == 0}] spare_mix \
  "[dict size $clusters] clusters, $spare_cells cells, [llength $wrong_mix] clusters off the mix [lrange $wrong_mix 0 2]"

set loose {}
foreach {index cells} $clusters {
  foreach inst $cells {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose [$inst getName]
    }
  }
}
verdict [expr {[llength $loose] == 0}] spare_fixed "[llength $loose] spare cells not fixed [lrange $loose 0 2]"

# TIES AND OUTPUTS
# Every input of a spare is on the net of its own cluster's tie-low cell, and that net reaches nothing else.
# No output of a spare is connected. Spares that a metal revision uses, named in SPARES_USED, are left out.
set untied {}
set driving {}
set free 0
foreach {index cells} $clusters {
  set tie [$block findInst spare_${index}_tie_low]
  set tie_net NULL
  if {$tie ne "NULL" && [[$tie getMaster] getName] eq $tie_master} {
    set tie_net [[$tie findITerm L] getNet]
  }
  foreach inst $cells {
    if {$inst eq $tie || [[$inst getMaster] getName] eq $tie_master} continue
    if {[$inst getName] in $used} continue
    incr free
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        if {$tie_net eq "NULL" || [$pin getNet] ne $tie_net} {
          lappend untied [$inst getName]/[[$pin getMTerm] getName]
        }
      } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend driving [$inst getName]/[[$pin getMTerm] getName]
        }
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach pin [$tie_net getITerms] {
      set name [[$pin getInst] getName]
      if {![string match spare_${index}_* $name]} {
        lappend untied "$name on [$tie_net getName]"
      }
    }
  }
}
verdict [expr {[llength $untied] == 0}] spare_ties \
  "[llength $untied] spare inputs off their cluster's tie [lrange $untied 0 2]"
verdict [expr {[llength $driving] == 0}] spare_outputs \
  "[llength $driving] of $free unused spares drive a net [lrange $driving 0 2]"

# REACH
# Row sites in the areas that hold logic, outside macros with their halos, the channel on a macro's pin side
# and placement blockages, each within SPARE_REACH (Manhattan) of a cluster.
# The DEF keeps no regions, so the top's are drawn again from the partitions, as the floorplan draws them.
set areas {}
if {[dict exists $spare_setting SPARE_REGIONS]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> pipe]} {
      dict set partitions $pipe [$inst getBBox]
    }
  }
  set halo [ord::microns_to_dbu [spare_value MACRO_ROWS_HALO_Y]]
  foreach name [spare_value SPARE_REGIONS] {
    set region [$block findRegion $name]
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[dict size $partitions] < 5} {
      lappend areas missing
    } else {
      set north [dict get $partitions 0]
      set south [dict get $partitions [expr {[dict size $partitions] - 1}]]
      set upper [dict get $partitions 3]
      set lower [dict get $partitions 4]
      switch $name {
        north_band {
          lappend areas [list [$core xMin] [expr {[$north yMax] + $halo + [ord::microns_to_dbu [spare_value SKID_STRIP]]}] \
            [$core xMax] [$core yMax]]
        }
        south_band {
          lappend areas [list [$core xMin] [$core yMin] [$core xMax] [expr {[$south yMin] - $halo}]]
        }
        middle {
          lappend areas [list [expr {[$north xMax] + $halo}] [expr {([$lower yMin] + [$lower yMax]) / 2}] [$core xMax] \
            [expr {([$upper yMin] + [$upper yMax]) / 2}]]
        }
        default {
          lappend areas missing
        }
      }
    }
  }
} else {
  lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

set keepouts {}
set halo_x [ord::microns_to_dbu [spare_value MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [spare_value MACRO_ROWS_HALO_Y]]
set channel [ord::microns_to_dbu [spare_value SPARE_CHANNEL]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set west 0
  set east 0
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
    set pin_box [$pin getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$channel > 0 && $west > $east} {
    set left [expr {[$box xMin] - $channel}]
  } elseif {$channel > 0 && $east > $west} {
    set right [expr {[$box xMax] + $channel}]
  }
  lappend keepouts [list $left [expr {[$box yMin] - $halo_y}] $right [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set boxes {}
foreach {index cells} $clusters {
  set box {}
  foreach inst $cells {
    set cell [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  lappend boxes $box
}

set reach [ord::microns_to_dbu [spare_value SPARE_REACH]]
set sample [ord::microns_to_dbu [spare_value SPARE_SAMPLE]]
set sites 0
set far {}
set worst 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set top [$row_box yMax]
  set site [[$row getSite] getWidth]
  for {set x [$row_box xMin]} {$x < [$row_box xMax]} {incr x $sample} {
    set in_area 0
    foreach area $areas {
      if {$area eq "missing"} continue
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set in_area 1
        break
      }
    }
    if {!$in_area} continue
    set kept 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x < $x1 && $x0 < $x + $site && $y < $y1 && $y0 < $top} {
        set kept 1
        break
      }
    }
    if {$kept} continue
    incr sites
    set nearest {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$nearest eq {} || $dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
      }
    }
    if {$nearest eq {} || $nearest > $reach} {
      lappend far "([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    if {$nearest ne {} && $nearest > $worst} {
      set worst $nearest
    }
  }
}
verdict [expr {"missing" ni $areas && $sites > 0 && [llength $far] == 0}] spare_reach \
  "$sites row sites sampled, farthest [ord::dbu_to_microns $worst] um from a cluster, [llength $far] beyond [spare_value SPARE_REACH] um [lrange $far 0 2]"
