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
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]

# The macro's pins are on its west edge in R0, and MY turns them east.
proc place_pair {first second left site macro_width channel} {
  set core [[ord::get_db_block] getCoreArea]
  set origin [ord::dbu_to_microns [$core xMin]]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set second_left [expr {$left + $macro_width + $channel}]
  place_macro -macro_name $first -location [list [expr {$origin + ceil($left / $site) * $site}] $bottom] -orientation MY -exact
  place_macro -macro_name $second -location [list [expr {$origin + ceil($second_left / $site) * $site}] $bottom] -orientation R0 -exact
  return [expr {$second_left + $macro_width}]
}

set ages_end [place_pair {*}$ages 0 $site $macro_width $channel]

# The two inner banks stand back to back, and the rows between the age pair and the banks are as wide as a channel.
set banks_width [expr {4 * $macro_width + 2 * $channel}]
set banks_left [expr {max(($width - $banks_width) / 2, $ages_end + $channel)}]
set middle [place_pair {*}[lrange $banks 0 1] $banks_left $site $macro_width $channel]
place_pair {*}[lrange $banks 2 3] $middle $site $macro_width $channel

foreach name [concat $ages $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}
