source $::env(TOP_DIR)/pins.tcl
source $::env(TOP_DIR)/regions.tcl
source $::env(COMMON_DIR)/check_macros.tcl
