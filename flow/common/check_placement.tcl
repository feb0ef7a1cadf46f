# PLACEMENT CHECK
source $::env(COMMON_DIR)/check_macros.tcl
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  utl::error FLW 160 "illegal placement: $violations"
}
