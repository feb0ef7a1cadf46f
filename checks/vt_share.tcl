# Usage: tclsh checks/vt_share.tcl LIMIT DEF [BLOCK=DEF ...]

proc count_cells {path} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set counts [dict create]
  set blocks [dict create]
  set inside 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set inside 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      set inside 0
      break
    }
    if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
      continue
    }
    # Taps, fill and decap are no logic, so they count under no Vt.
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavour]} {
      dict incr counts $flavour
    } elseif {[regexp {_ASAP7_75t_} $master]} {
      error "$path: $instance is of $master, whose Vt is not known"
    } else {
      dict incr blocks $master
    }
  }
  close $handle
  if {![dict size $counts]} {
    error "$path: no standard cell in COMPONENTS"
  }
  return [list $counts $blocks]
}

proc share {counts} {
  set total 0
  dict for {flavour count} $counts {
    incr total $count
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  return [list $slvt $total [expr {100.0 * $slvt / $total}]]
}

proc report {name counts limit} {
  lassign [share $counts] slvt total percent
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %-32s SLVT %6d of %6d cells, %5.1f%% (limit %s%%)" $verdict $name $slvt $total $percent $limit]
  return [expr {$verdict eq "PASS"}]
}

lassign $argv limit design
if {$limit eq "" || $design eq ""} {
  error "usage: vt_share.tcl LIMIT DEF \[BLOCK=DEF ...\]"
}
lassign [count_cells $design] counts blocks
set passed [report "[file tail $design] (own cells)" $counts $limit]

# Each hardened block counts once for every copy that the level places.
set whole $counts
foreach argument [lrange $argv 2 end] {
  lassign [split $argument =] block path
  if {![dict exists $blocks $block]} {
    error "$design places no $block"
  }
  lassign [count_cells $path] block_counts
  set passed [expr {[report "$block ([file tail $path])" $block_counts $limit] && $passed}]
  set copies [dict get $blocks $block]
  dict for {flavour count} $block_counts {
    dict incr whole $flavour [expr {$count * $copies}]
  }
  dict unset blocks $block
}
if {[llength [lrange $argv 2 end]]} {
  set passed [expr {[report "whole level" $whole $limit] && $passed}]
}
if {[dict size $blocks]} {
  puts "not counted: [dict keys $blocks] (macros)"
}
exit [expr {!$passed}]
