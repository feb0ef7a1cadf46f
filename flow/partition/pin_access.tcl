# M5 OVER THE REGISTER FILES' PINS
# The files' M4 supply strips end 24 nm inside their pins, and the M4 of a via dropped on a pin reaches into that
# gap. An M5 blockage over each pin column, one M5 pitch deep into the file, keeps vias off the pins, so the router
# leaves every pin along its M4 track and climbs a track further out.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
  set columns {}
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$pin getBBox]
    dict lappend columns [list [$layer getRoutingLevel] [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
  }
  dict for {column extents} $columns {
    lassign $column level left right
    set above [$tech findRoutingLayer [expr {$level + 1}]]
    set pitch [$above getPitch]
    if {$left < $middle} {
      set right [expr {$right + $pitch}]
    } else {
      set left [expr {$left - $pitch}]
    }
    odb::dbObstruction_create $block $above $left [tcl::mathfunc::min {*}$extents] $right [tcl::mathfunc::max {*}$extents]
    incr count
  }
}
utl::info FLW 212 "$count pin columns of blocks kept free of vias"
