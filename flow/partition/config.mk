export DESIGN_NAME     = voq_partition
export DESIGN_NICKNAME = voq_partition
export PLATFORM        = asap7

export PARTITION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR    := $(abspath $(PARTITION_DIR)/../common)

# MACROS
export MACRO_MASTER         = fakeregfile_128x64
export BANK_MACROS          = *counter_bank*
export AGE_MACROS           = *_age*
export MACRO_ORIENTATIONS   = R0 MY
export MACROS_ON_SOUTH_EDGE = 1
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib

# CORNERS
# LVT comes first, so that flops and clock buffers are LVT. SLVT is left to repair where timing needs it.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view is written for the top's power and early checks alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SETTINGS BY STAGE
# The netlist, SDC_FILE and SCAN_SDC_FILE come from the make command line.
export POST_SYNTH_TCL        = $(COMMON_DIR)/check_sdc.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl
export SKIP_REPORT_METRICS   = 1
export OR_SEED               = 1
include $(PARTITION_DIR)/floorplan.mk
include $(PARTITION_DIR)/place.mk
