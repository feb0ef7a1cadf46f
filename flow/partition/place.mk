# SCAN
export SCAN_CHAINS = 4
export SCAN_BAND   = 5
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_L

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62

# HOOKS
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_DIR)/check_placement.tcl
