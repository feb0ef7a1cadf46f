# CONSTRAINT CHECK
# Unconstrained endpoints, inputs or outputs without a budget, unclocked registers and loops stop the flow.
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
if {[string trim $messages] ne ""} {
  puts $messages
  utl::error FLW 132 "check_setup found gaps in the constraints"
}
