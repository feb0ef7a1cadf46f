# MACRO CHECK
# Every macro must be fixed, inside the core, on the site grid, turned as MACRO_ORIENTATIONS allows, and clear
# of every other macro. Where MACROS_ON_SOUTH_EDGE is 1 it must also stand on the core's south edge, or so little
# above it that no row fits below (the register files stand 24 nm up, to put their pins on the M4 tracks).
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 150 "$name is not fixed"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    utl::error FLW 151 "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 152 "$name is not inside the core"
  }
  set gap [expr {[$box yMin] - [$core yMin]}]
  if {$::env(MACROS_ON_SOUTH_EDGE) && ($gap < 0 || $gap >= $row_height)} {
    utl::error FLW 156 "$name is not on the core's south edge"
  }
  if {([$box xMin] - [$core xMin]) % $site} {
    utl::error FLW 153 "$name is off the site grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 154 "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
utl::info FLW 155 "[llength $macros] macros are legal"
