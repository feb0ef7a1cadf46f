# PLACED DATABASE
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)

# ESTIMATE
# Wires are estimated from the placement with the platform's values, the clock on M5 as in the flow.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
