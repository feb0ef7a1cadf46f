# SETUP REPAIR AT PLACEMENT
# Repair after the tree of each partition net has been built again on the final placement. The long wires
# need sized repeaters, which repair for slew and length alone does not choose. The clock tree step repairs
# again with real latencies.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

source $::env(TOP_DIR)/port_buffers.tcl
