# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
if {[llength [get_ports -quiet scan_in*]]} {
  read_sdc $::env(SCAN_SDC_FILE)
}
if {[info exists ::env(TREE_SDC_FILE)]} {
  read_sdc $::env(TREE_SDC_FILE)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design_helper
repair_timing_helper

# Repair may fold an input's own buffer into the logic behind it. A level that names a port-buffer hook
# gets those buffers back before legalizing.
if {[info exists ::env(CTS_PORT_BUFFER_TCL)]} {
  source $::env(CTS_PORT_BUFFER_TCL)
}
detailed_placement
check_placement -verbose

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
