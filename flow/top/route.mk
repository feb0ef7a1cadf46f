include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TRUNK AND TREE
export CLOCK_PORT             = core_clk
export OTHER_CLOCK_PORTS      = fabric_clk
export EAST_SPINE             = 35.64
export TRUNK_BUFFER           = BUFx16f_ASAP7_75t_L
export TRUNK_SEGMENT          = 100
export CLOCK_MAX_SKEW         = 30
export CLOCK_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE     = 24
export CLOCK_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL            = $(TOP_DIR)/clock_trunk.tcl

# USEFUL SKEW
# Registers named by the pattern get SKEW_STAGES buffers ahead of their clock pins (see clock_trunk.tcl).
export SKEW_REGISTERS         = ^u_occupancy_hub\.(added|removed)\[([5-9]|10)\]
export SKEW_STAGES            = 2
export SKEW_BUFFER            = BUFx4_ASAP7_75t_L

# REPAIR AFTER THE TREE
# The flow forgets SDC_FILE by then, so the repair hook reads it under a name of its own. Every later stage
# reads the constraints against the built tree.
export LAYER_PARASITICS_FILE  = $(COMMON_DIR)/parasitics_tree.tcl
export TIMING_SDC_FILE       := $(SDC_FILE)
export TREE_SDC_FILE          = $(abspath $(TOP_DIR)/../../constraints/voq_top_flow_tree.sdc)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/clock_tree_repair.tcl
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100

# REPAIR ON THE ROUTED TOP
# Setup is repaired on the layout as sign-off extracts it, vias included (flow/common/extract.tcl), with a
# margin for the wires of the new cells, which are routed after it. Hold keeps a smaller margin than before
# routing, since the parasitics are now extracted. At 10 ps the repair added 448 buffers for ends that met
# hold by 9.8 ps.
export ECO_SETUP_MARGIN       = 40
export ECO_HOLD_MARGIN        = 5
export ECO_OUTPUT_HOLD_MARGIN = 40

# ROUTING
# Global routing counts fewer tracks in the east spine and in the north band's first rows (see spine_capacity.tcl).
export TRACK_TOLERANCE        = 0.006
export SPINE_LAYERS           = M5 M7
export SPINE_ADJUSTMENT       = 0.33
export NORTH_BAND             = 59.4
export NORTH_STRIP            = 10.8
export NORTH_STRIP_LAYERS     = M6
export NORTH_STRIP_ADJUSTMENT = 0.33
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/spine_capacity.tcl

# FINISH AND STREAM
# The partitions' own layout is merged into the top's GDS. The register files inside them have none.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/grid_rc.tcl
export ADDITIONAL_GDS       = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY      = fake.*
