# TRACKS THROUGH BLOCK PINS
# The register files' M4 pins lie half a pitch off the M4 tracks when a file stands flush with the core's
# south edge, and a partition's pins lie off the top's tracks in the same way. The router finds no access
# to a pin between tracks, so each group of such pins gets a pattern of tracks of its own through their
# centres. The router still keeps spacing between wires on either pattern.
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$pin getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend added [$layer getName] $centre
  }
}

dict for {name centres} $added {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set on_track {}
  foreach track $tracks {
    dict set on_track $track 1
  }
  set groups {}
  foreach centre $centres {
    if {![dict exists $on_track $centre]} {
      dict lappend groups [expr {$centre % $step}] $centre
    }
  }
  dict for {residue members} $groups {
    set low [tcl::mathfunc::min {*}$members]
    set high [tcl::mathfunc::max {*}$members]
    set count [expr {($high - $low) / $step + 1}]
    if {$horizontal} {
      $grid addGridPatternY $low $count $step
    } else {
      $grid addGridPatternX $low $count $step
    }
    utl::info FLW 210 "$name: [llength $members] block pins off the tracks, $count tracks added from [ord::dbu_to_microns $low] um"
  }
}
