# WIRE PARASITICS
# The platform's clock wire (51 ohm/um) is far above that of M5, on which the tree is routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# SCAN PORT CONSTRAINTS
# The scan ports exist from synthesis on, and every step of the layout reads their budgets again.
if {[llength [get_ports -quiet scan_in*]]} {
  utl::redirectStringBegin
  read_sdc $::env(SCAN_SDC_FILE)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    utl::error FLW 130 "scan constraints name objects that the design lacks"
  }
}
