# TRACKS THROUGH BLOCK PINS
# The register files' M4 pins lie half a pitch off the M4 tracks when a file stands flush with the core's
# south edge, and a partition's pins lie off the top's tracks in the same way. The router finds no clean
# access to a pin between tracks, so each group of such pins gets a pattern of tracks of its own through
# their centres, on the pin's layer and, across it, on the layer above, where the router drops its vias. The
# router still keeps spacing between wires on either pattern.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      dict lappend centres [list [$layer getName] Y span] $y
      dict lappend centres [list [$above getName] X single] $x
    } else {
      dict lappend centres [list [$layer getName] X span] $x
      dict lappend centres [list [$above getName] Y single] $y
    }
  }
}

# A centre within TRACK_TOLERANCE of a track counts as on it. Across the pin, where pins of one edge share
# a column, a single track goes through the column.
set tolerance [ord::microns_to_dbu $::env(TRACK_TOLERANCE)]
dict for {key members} $centres {
  lassign $key name axis kind
  set grid [$block findTrackGrid [$tech findLayer $name]]
  set tracks [expr {$axis eq "Y" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set groups {}
  foreach centre [lsort -integer -unique $members] {
    set residue [expr {($centre - $origin) % $step}]
    if {min($residue, $step - $residue) <= $tolerance} continue
    if {$kind eq "single"} {
      $grid addGridPattern$axis $centre 1 $step
      utl::info FLW 211 "$name: a track added through the pin column at [ord::dbu_to_microns $centre] um"
    } else {
      dict lappend groups $residue $centre
    }
  }
  dict for {residue group} $groups {
    set low [tcl::mathfunc::min {*}$group]
    set count [expr {([tcl::mathfunc::max {*}$group] - $low) / $step + 1}]
    $grid addGridPattern$axis $low $count $step
    utl::info FLW 210 "$name: [llength $group] pin centres off the tracks, $count tracks added from [ord::dbu_to_microns $low] um"
  }
}
