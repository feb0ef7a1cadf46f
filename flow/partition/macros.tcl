# MACROS
# All six register files stand on the south edge. The four counter banks form two mirrored pairs in the
# middle, pin edges facing across a channel, and the two age files form one such pair at the west edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel $::env(MACRO_CHANNEL)

set banks {}
set ages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] ne $::env(MACRO_MASTER)} {
    utl::error FLW 110 "[$inst getName] is a [$master getName], which the floorplan has no place for"
  }
  if {[string match $::env(BANK_MACROS) [$inst getName]]} {
    lappend banks [$inst getName]
  } elseif {[string match $::env(AGE_MACROS) [$inst getName]]} {
    lappend ages [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set ages [lsort -dictionary $ages]
if {[llength $banks] != 4 || [llength $ages] != 2} {
  utl::error FLW 111 "expected 4 counter banks and 2 age files, found [llength $banks] and [llength $ages]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]

# HEIGHT ON THE PIN TRACKS
# Flush with the core's south edge the files' M4 pins lie half a pitch off the M4 tracks, and the router then
# reaches them only through vias that crowd the files' own supply strips. The files therefore stand the least
# distance above the edge that puts every pin on a track (24 nm here), far less than a row, so no row opens below.
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set shape [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  break
}
set pin_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
set tracks [[$block findTrackGrid [$shape getTechLayer]] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set residue [expr {([$core yMin] + $pin_centre - [lindex $tracks 0]) % $pitch}]
set bottom [ord::dbu_to_microns [expr {[$core yMin] + ($residue ? $pitch - $residue : 0)}]]

# The macro's pins are on its west edge in R0, and MY turns them east.
proc place_pair {first second left site macro_width channel bottom} {
  set core [[ord::get_db_block] getCoreArea]
  set origin [ord::dbu_to_microns [$core xMin]]
  set first_left [expr {ceil($left / $site) * $site}]
  set second_left [expr {ceil(($first_left + $macro_width + $channel) / $site) * $site}]
  place_macro -macro_name $first -location [list [expr {$origin + $first_left}] $bottom] -orientation MY -exact
  place_macro -macro_name $second -location [list [expr {$origin + $second_left}] $bottom] -orientation R0 -exact
  return [expr {$second_left + $macro_width}]
}

set ages_end [place_pair {*}$ages 0 $site $macro_width $channel $bottom]

# The two inner banks stand back to back, and the rows between the age pair and the banks are as wide as a channel.
set banks_width [expr {4 * $macro_width + 2 * $channel}]
set banks_left [expr {max(($width - $banks_width) / 2, $ages_end + $channel)}]
set middle [place_pair {*}[lrange $banks 0 1] $banks_left $site $macro_width $channel $bottom]

# A file is not a whole number of sites wide, so the inner banks cannot abut on the site grid. The snap alone left
# their M1 to M3 obstructions 10 nm apart, under the 18 nm spacing, so the second pair starts a spacing further on.
set tech [[ord::get_db] getTech]
set spacing [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap name {M1 M2 M3} {[$tech findLayer $name] getSpacing}]]]
set middle [expr {$middle + $spacing}]
place_pair {*}[lrange $banks 2 3] $middle $site $macro_width $channel $bottom

foreach name [concat $ages $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}
