export DESIGN_NAME     = voq_top
export DESIGN_NICKNAME = voq_top
export PLATFORM        = asap7

export TOP_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(TOP_DIR)/../common)

# PARTITIONS
# The placed partition's LEF and its timing views, one a corner, lie in PARTITION_VIEWS from the make command line.
export PARTITION_MASTER     = voq_partition
export MACRO_ORIENTATIONS   = R0
export MACROS_ON_SOUTH_EDGE = 0
export ADDITIONAL_LEFS      = $(PARTITION_VIEWS)/$(PARTITION_MASTER).lef

# CORNERS
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MASTER)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MASTER)_fast.lib

# SETTINGS BY STAGE
export POST_SYNTH_TCL        = $(COMMON_DIR)/check_sdc.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl
export SKIP_REPORT_METRICS   = 1
export OR_SEED               = 1

# Every input keeps a buffer of its own, which setup repair may take out. Placement repair and the ECO
# give one back to each input that has lost it.
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L
include $(TOP_DIR)/floorplan.mk
include $(TOP_DIR)/place.mk
