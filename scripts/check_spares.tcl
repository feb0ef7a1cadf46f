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
# Row sites in the core, outside macros with their halos and placement blockages, sampled every SPARE_SAMPLE:
# those outside the channels within SPARE_REACH (Manhattan) of a cluster, and those in a channel within
# SPARE_CHANNEL_REACH where that is set. A channel is the macro's pin side (SPARE_CHANNEL) in the partition, and
# the gap between two partitions stacked one above the other (SPARE_BLOCK_CHANNELS) in the top.
set hard {}
set channels {}
set blocks {}
set halo_x [ord::microns_to_dbu [spare_value MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [spare_value MACRO_ROWS_HALO_Y]]
set channel [ord::microns_to_dbu [spare_value SPARE_CHANNEL]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks $box
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  lappend hard [list [expr {[$box xMin] - $halo_x}] $bottom [expr {[$box xMax] + $halo_x}] $top]
  if {$channel == 0} continue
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
  if {$west > $east} {
    lappend channels [list [expr {[$box xMin] - $channel}] $bottom [$box xMin] $top]
  } elseif {$east > $west} {
    lappend channels [list [$box xMax] $bottom [expr {[$box xMax] + $channel}] $top]
  }
}
if {[spare_value SPARE_BLOCK_CHANNELS]} {
  foreach lower $blocks {
    foreach upper $blocks {
      set left [expr {max([$lower xMin], [$upper xMin])}]
      set right [expr {min([$lower xMax], [$upper xMax])}]
      if {$right <= $left || [$upper yMin] <= [$lower yMax]} continue
      set between 1
      foreach other $blocks {
        if {[$other yMin] >= [$lower yMax] && [$other yMax] <= [$upper yMin] && [$other xMax] > $left && [$other xMin] < $right} {
          set between 0
        }
      }
      if {$between} {
        lappend channels [list $left [$lower yMax] $right [$upper yMin]]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

proc hits {x y x1 y1 list} {
  foreach box $list {
    lassign $box a0 b0 a1 b1
    if {$x < $a1 && $a0 < $x1 && $y < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Only clusters within reach of a row in y can be within reach of its sites.
proc reach_check {name reach_setting wanted} {
  upvar #0 block block hard hard channels channels boxes boxes
  set reach [ord::microns_to_dbu [spare_value $reach_setting]]
  set sample [ord::microns_to_dbu [spare_value SPARE_SAMPLE]]
  set sites 0
  set far {}
  set worst 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set top [$row_box yMax]
    set site [[$row getSite] getWidth]
    set near {}
    foreach box $boxes {
      if {abs([lindex $box 1] - $y) <= $reach} {
        lappend near $box
      }
    }
    for {set x [$row_box xMin]} {$x < [$row_box xMax]} {incr x $sample} {
      set x1 [expr {$x + $site}]
      if {[hits $x $y $x1 $top $hard] || [hits $x $y $x1 $top $channels] != ($wanted eq "channels")} continue
      incr sites
      set nearest {}
      foreach box $near {
        lassign $box x0 y0 bx1 by1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $bx1 ? $x - $bx1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
        if {$nearest eq {} || $dx + $dy < $nearest} {
          set nearest [expr {$dx + $dy}]
        }
      }
      if {$nearest eq {} || $nearest > $reach} {
        lappend far "([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
      } elseif {$nearest > $worst} {
        set worst $nearest
      }
    }
  }
  verdict [expr {$sites > 0 && [llength $far] == 0}] $name \
    "$sites row sites sampled, farthest reached [ord::dbu_to_microns $worst] um from a cluster, [llength $far] beyond [spare_value $reach_setting] um [lrange $far 0 2]"
}

reach_check spare_reach SPARE_REACH sites
if {[dict exists $spare_setting SPARE_CHANNEL_REACH]} {
  reach_check spare_channel_reach SPARE_CHANNEL_REACH channels
}
