include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
export CLOCK_PORT             = core_clk
export CLOCK_MAX_SKEW         = 20
export CLOCK_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CLOCK_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE     = 24
export CLOCK_CLUSTER_DIAMETER = 30
export CLOCK_GATE_MASTER      = ICGx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(COMMON_DIR)/clock_tree.tcl

# REPAIR AFTER THE TREE
# The flow forgets SDC_FILE by then, so the repair hook reads it under a name of its own. Every later stage
# reads the constraints against the built tree.
export LAYER_PARASITICS_FILE  = $(COMMON_DIR)/parasitics_tree.tcl
export TIMING_SDC_FILE       := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/clock_tree_repair.tcl
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100
# The top's port-buffer hook serves the partition too, after the repair that follows the tree.
export CTS_PORT_BUFFER_TCL    = $(abspath $(PARTITION_DIR)/../top/port_buffers.tcl)
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_L

# ROUTING
# The register files' pins lie on the M4 tracks (see macros.tcl) and are reached along them alone.
export PRE_GLOBAL_ROUTE_TCL         = $(PARTITION_DIR)/pin_access.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# STREAM
# The register file has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*
