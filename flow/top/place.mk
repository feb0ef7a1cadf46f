# SCAN
# The RTL runs the partitions' four chains through the pipes, and the top's own chains, one for each clock,
# take the next two scan ports.
export SCAN_CHAINS = 4
export SCAN_BAND   = 5

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55
export LONG_NET_LAYERS        = M4-M7
export LONG_NET_SPAN          = 100

# HOOKS
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(TOP_DIR)/long_nets.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/check_constraints.tcl
export PRE_RESIZE_TCL                = $(TOP_DIR)/release.tcl
export POST_RESIZE_TCL               = $(TOP_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_DIR)/check_placement.tcl
