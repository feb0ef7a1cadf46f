# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Straight strap pieces of a supply net on one layer, as {x0 y0 x1 y1}.
proc straps {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Replaces the sources lines of the [power] table in a sign-off configuration.
proc write_sources {file lines} {
  set handle [open $file]
  set old [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set new {}
  set table ""
  set written 0
  foreach line $old {
    if {[regexp {^\[+([^\]]+)\]+} $line -> name]} {
      set table $name
    }
    if {$table eq "power" && [string match sources.* $line]} {
      if {!$written} {
        lappend new {*}$lines
        set written 1
      }
      continue
    }
    lappend new $line
  }
  if {!$written} {
    error "$file has no sources in its \[power\] table"
  }
  set handle [open $file w]
  puts $handle [join $new "\n"]
  close $handle
}

# TOP: BUMPS ON M9
# Each rail has a bump every BUMP_PITCH in both directions. The rails share the rows and alternate along them,
# so both reach as close to the south and north edges, where pipes 7 and 0 lie. A bump's pad feeds every strap
# of its rail that it covers, at three points along the strap.
set pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
set pad [ord::microns_to_dbu $::env(BUMP_PAD)]
set top_lines {}
set first_y [ord::microns_to_dbu $::env(BUMP_FIRST)]
foreach rail {VDD VSS} first_x [list $::env(BUMP_FIRST) [expr {$::env(BUMP_FIRST) + $::env(BUMP_PITCH) / 2.0}]] {
  set net [$block findNet $rail]
  set strips [straps $net M9]
  if {![llength $strips]} {
    error "$rail has no M9 straps"
  }
  set points {}
  set bumps 0
  for {set y $first_y} {$y + $pad / 2 <= [$die yMax]} {incr y $pitch} {
    for {set x [ord::microns_to_dbu $first_x]} {$x + $pad / 2 <= [$die xMax]} {incr x $pitch} {
      set fed 0
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$x1 - $x0 >= $y1 - $y0 || $x0 < $x - $pad / 2 || $x1 > $x + $pad / 2} continue
        foreach step {-1 0 1} {
          set along [expr {$y + $step * $pad * 3 / 8}]
          if {$along >= $y0 && $along <= $y1} {
            lappend points "\[\"M9\", [um $centre], [um $along]\]"
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "the $rail bump at [um $x], [um $y] covers no $rail strap"
      }
      incr bumps
    }
  }
  lappend top_lines "sources.$rail = \[[join $points {, }]\]"
  utl::info FLW 250 "$rail: $bumps bumps, [llength $points] feed points on M9"
}

# PARTITION: VIA STACKS
# The top's M7 straps reach each partition's M6 supply pins through via stacks where they cross. The
# crossings are taken in the partition's own coordinates, and must be the same for every copy.
set partition_lines {}
foreach rail {VDD VSS} {
  set strips [straps [$block findNet $rail] M7]
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not in R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set pins {}
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getName] ne $rail} continue
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set points {}
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if {$x1 - $x0 >= $y1 - $y0} continue
      set centre [expr {($x0 + $x1) / 2 - $origin_x}]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$centre < $px0 || $centre > $px1} continue
        if {$y0 - $origin_y > $py0 || $y1 - $origin_y < $py1} continue
        lappend points [list $centre [expr {($py0 + $py1) / 2}]]
      }
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
    dict set copies [$inst getName] $points
  }
  if {![dict size $copies]} {
    error "no $::env(PARTITION_MASTER) in the layout"
  }
  set reference [lindex [dict values $copies] 0]
  dict for {name points} $copies {
    if {$points ne $reference} {
      error "$name is fed at other points than [lindex [dict keys $copies] 0]"
    }
  }
  if {![llength $reference]} {
    error "no M7 strap of $rail crosses a partition's M6 pins"
  }
  set text [lmap point $reference {format {["M6", %s, %s]} [um [lindex $point 0]] [um [lindex $point 1]]}]
  lappend partition_lines "sources.$rail = \[[join $text {, }]\]"
  utl::info FLW 251 "$rail: [llength $reference] via stacks on each of [dict size $copies] partitions"
}

write_sources $::env(TOP_CONFIG) $top_lines
write_sources $::env(PARTITION_CONFIG) $partition_lines
