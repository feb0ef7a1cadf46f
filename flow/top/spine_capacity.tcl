source $::env(COMMON_DIR)/pin_tracks.tcl

# SPINE AND NORTH BAND CAPACITY
# The long nets run north and south through the east spine on M5 and M7, and drop to the repeaters and the
# spine's logic all along it. Global routing filled the spine's west strip to the adjusted capacity of those
# layers, and the detailed router could not part the wires there, so the spine counts a third fewer of their
# tracks than the rest of the die (a region's adjustment applies on top of the layer's). The partition nets
# that climb to the north band on M7 all turned onto M6 in the band's first rows, which the router could not
# part either, so that strip counts fewer M6 tracks in the same way.
set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

set spine [list [expr {$right - $::env(EAST_SPINE)}] $bottom $right $top]
foreach layer $::env(SPINE_LAYERS) {
  set_global_routing_region_adjustment $spine -layer $layer -adjustment $::env(SPINE_ADJUSTMENT)
}

set band_bottom [expr {$top - $::env(NORTH_BAND)}]
set strip [list $left $band_bottom $right [expr {$band_bottom + $::env(NORTH_STRIP)}]]
foreach layer $::env(NORTH_STRIP_LAYERS) {
  set_global_routing_region_adjustment $strip -layer $layer -adjustment $::env(NORTH_STRIP_ADJUSTMENT)
}
utl::info FLW 213 "spine [join $spine { }] um ($::env(SPINE_LAYERS)) and north strip [join $strip { }] um\
  ($::env(NORTH_STRIP_LAYERS)) adjusted by a further $::env(SPINE_ADJUSTMENT) and $::env(NORTH_STRIP_ADJUSTMENT)"
