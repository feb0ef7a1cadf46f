# CONSTRAINT CHECK
# The constraints are read once more, and any name in them that matches nothing stops the flow.
utl::redirectStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  utl::error FLW 131 "constraints name objects that the design lacks"
}
