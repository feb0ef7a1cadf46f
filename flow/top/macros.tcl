# PARTITIONS
# The eight partitions stand in one column, all R0, pipe 0 at the north and pipe 7 at the south, with
# their west edges at the west margin and equal channels between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[ord::dbu_to_microns [$core xMin]] + $::env(WEST_MARGIN)}]
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + $::env(SOUTH_BAND)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> pipe
    lappend partitions [list $pipe $inst]
  }
}
set partitions [lsort -integer -decreasing -index 0 $partitions]
foreach entry $partitions {
  lassign $entry pipe inst
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set bottom [expr {$bottom + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $::env(PARTITION_CHANNEL)}]
}
