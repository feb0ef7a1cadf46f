# SUPPLY CHECKS
# Every supply pin must be on its net, and each net must reach its pins without a floating piece.
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  utl::error FLW 120 "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
