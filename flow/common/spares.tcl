# SPARE CELLS
# Clusters of unused gates for metal-only fixes, placed and fixed before global placement so that the placer
# works around them. Each cluster holds the mix of SPARE_MIX, and every input is tied to the tie-low cell of its
# own cluster. Clusters start on a grid of SPARE_PITCH_X by SPARE_PITCH_Y, and more are added where a row site
# is still farther than SPARE_REACH from every cluster, or a channel site farther than SPARE_CHANNEL_REACH.
set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

# AREAS AND KEEP-OUTS
# Spares may stand anywhere in the core outside the macros with their halos and placement blockages. In the
# partition a macro's pin side keeps a whole channel (SPARE_CHANNEL), left to the hold buffers of the macro
# pins, and in the top the channel between two partitions stacked one above the other is kept out too
# (SPARE_BLOCK_CHANNELS), since it carries their buses. Channels are listed apart, for their own reach.
set core [$block getCoreArea]
set areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

set hard {}
set channels {}
set blocks {}
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
set channel [dbu $::env(SPARE_CHANNEL)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks $box
  lappend hard [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {$channel == 0} continue
  set pins_west 0
  set pins_east 0
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
    set pin_box [$pin getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr pins_west
    } else {
      incr pins_east
    }
  }
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  if {$pins_west > $pins_east} {
    lappend channels [list [expr {[$box xMin] - $channel}] $bottom [$box xMin] $top]
  } elseif {$pins_east > $pins_west} {
    lappend channels [list [$box xMax] $bottom [expr {[$box xMax] + $channel}] $top]
  }
}
if {$::env(SPARE_BLOCK_CHANNELS)} {
  foreach lower $blocks {
    foreach upper $blocks {
      set left [expr {max([$lower xMin], [$upper xMin])}]
      set right [expr {min([$lower xMax], [$upper xMax])}]
      if {$right <= $left || [$upper yMin] < [$lower yMax]} continue
      set between 1
      foreach other $blocks {
        if {[$other yMin] >= [$lower yMax] && [$other yMax] <= [$upper yMin] && [$other xMax] > $left && [$other xMin] < $right} {
          set between 0
        }
      }
      if {$between && [$upper yMin] > [$lower yMax]} {
        lappend channels [list $left [$lower yMax] $right [$upper yMin]]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts [concat $hard $channels]

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

proc inside {x y areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# THE MIX
set mix {}
set width 0
foreach {name count} $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 191 "spare cells: no master $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend mix $master
    incr width [$master getWidth]
  }
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]

# FREE SITES
# Each row keeps the intervals taken by taps, endcaps and spares. A cluster takes one free run of one row.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc run_is_free {y x0 x1} {
  upvar #0 taken taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach interval [dict get $taken $y] {
    lassign $interval a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# The free run nearest to a point, inside the areas and outside every keep-out, as {row x} or {}.
proc nearest_run {x y} {
  upvar #0 rows rows keepouts keepouts areas areas width width
  set best {}
  set best_distance {}
  set nearby [lsort -integer -index 0 [lmap entry $rows {list [expr {abs([lindex $entry 2] - $y)}] $entry}]]
  foreach pair $nearby {
    lassign $pair dy entry
    lassign $entry row row_left row_bottom row_right row_top site
    if {$best_distance ne {} && $dy >= $best_distance} continue
    set start [expr {$row_left + (($x - $width / 2 - $row_left) / $site) * $site}]
    for {set step 0} {$step < ($row_right - $row_left) / $site} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < $row_left || $right > $row_right} continue
        set distance [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$best_distance ne {} && $distance >= $best_distance} break
        if {![inside $left $row_bottom $areas] || ![inside $right $row_top $areas]} continue
        if {[overlaps [list $left $row_bottom $right $row_top] $keepouts]} continue
        if {![run_is_free $row_bottom $left $right]} continue
        set best [list $row $left]
        set best_distance $distance
      }
      if {$best_distance ne {} && $step * $site > $best_distance} break
    }
  }
  return $best
}

# ONE CLUSTER
# The tie-low cell comes first and every spare input joins its net; no spare output is connected. The
# cells are fixed and kept from repair, and a cluster inside a region joins that region's group.
set clusters {}
proc place_cluster {row left} {
  upvar #0 block block mix mix tie_low tie_low clusters clusters taken taken
  set index [format %02d [llength $clusters]]
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set group NULL
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$left >= [$boundary xMin] && $left < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        foreach candidate [$block getGroups] {
          if {[$candidate getRegion] eq $region} {
            set group $candidate
          }
        }
      }
    }
  }

  set tie [odb::dbInst_create $block $tie_low spare_${index}_tie_low]
  set net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $net
  set x $left
  set cells [list $tie]
  set count {}
  foreach master $mix {
    if {$master eq $tie_low} continue
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master spare_${index}_${kind}_[dict get $count $kind]]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
  }
  $net setDoNotTouch 1
  dict lappend taken $y [list $left $x]
  lappend clusters [list $left $y $x [$box yMax]]
}

# GRID
# Lines of clusters SPARE_PITCH_Y apart, and on each line clusters SPARE_PITCH_X apart, every second line shifted
# by half a pitch. With the reach R, pitches of 2R and R put every point within R of a grid point.
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set pitch_x [dbu $::env(SPARE_PITCH_X)]
  set pitch_y [dbu $::env(SPARE_PITCH_Y)]
  set lines [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_y)))}]
  for {set j 0} {$j < $lines} {incr j} {
    set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $lines)}]
    for {set x [expr {$x0 + $pitch_x * (1 + 2 * ($j % 2)) / 4}]} {$x < $x1} {incr x $pitch_x} {
      set run [nearest_run $x $y]
      if {$run eq {}} continue
      lassign $run row left
      if {abs($left - $x) + abs([[$row getBBox] yMin] - $y) > $pitch_y / 2} continue
      place_cluster {*}$run
    }
  }
}
set on_grid [llength $clusters]

# COVERAGE
# Row sites sampled every SPARE_SAMPLE, each against the nearest cluster by Manhattan distance: sites outside
# every keep-out within SPARE_REACH, and channel sites within SPARE_CHANNEL_REACH. A site out of reach gets a
# cluster at the free run nearest to it. Only clusters within reach of a row in y are tried for its sites.
proc distance_to_clusters {x y candidates} {
  set best {}
  foreach cluster $candidates {
    lassign $cluster x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc cover {reach sample wanted} {
  upvar #0 rows rows keepouts keepouts hard hard channels channels areas areas clusters clusters
  set added 0
  foreach entry $rows {
    lassign $entry row row_left row_bottom row_right row_top site
    set candidates {}
    foreach cluster $clusters {
      if {abs([lindex $cluster 1] - $row_bottom) <= $reach} {
        lappend candidates $cluster
      }
    }
    for {set x $row_left} {$x < $row_right} {incr x $sample} {
      if {![inside $x $row_bottom $areas]} continue
      set box [list $x $row_bottom [expr {$x + $site}] $row_top]
      if {[overlaps $box $hard] || [overlaps $box $channels] != ($wanted eq "channels")} continue
      set distance [distance_to_clusters $x $row_bottom $candidates]
      if {$distance ne {} && $distance <= $reach} continue
      set run [nearest_run $x $row_bottom]
      if {$run eq {}} {
        utl::error FLW 192 "spare cells: no free run near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $row_bottom])"
      }
      place_cluster {*}$run
      lappend candidates [lindex $clusters end]
      incr added
    }
  }
  return $added
}

set added [cover [dbu $::env(SPARE_REACH)] [dbu $::env(SPARE_SAMPLE)] sites]
if {[info exists ::env(SPARE_CHANNEL_REACH)] && [llength $channels]} {
  incr added [cover [dbu $::env(SPARE_CHANNEL_REACH)] [dbu $::env(SPARE_SAMPLE)] channels]
}

utl::info FLW 193 "spare cells: [llength $clusters] clusters of [llength $mix] cells, $on_grid on the grid and $added added for reach"
