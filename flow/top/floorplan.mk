# OUTLINE
# Eight partitions stand in one column between the south and north bands, with a west margin for the
# arrival buffers and an east spine, as derived in Layout flow, Top floorplan. The north band, 59.4 um
# deep, is what lies above pipe 0.
export DIE_AREA  = 0 0 204.12 766.26
export CORE_AREA = 1.08 1.08 203.04 765.18

export SOUTH_BAND        = 8.1
export SKID_STRIP        = 5.4
export PARTITION_CHANNEL = 11.88
export WEST_MARGIN       = 15.12

# ROWS
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAP_DISTANCE      = 25
export MIN_ROW_WIDTH     = 14

# PINS
export PIN_LAYER_WEST_EAST   = M4
export PIN_LAYER_NORTH_SOUTH = M5
export SCAN_PIN_SPAN         = 6

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SPARE CELLS
# The same clusters and reach as in the partition, over the top's own rows: bands, spine and west margin. The
# channels between partitions carry their buses and are kept out.
export SPARE_MIX            = TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2xp5_ASAP7_75t_L 4 \
  NOR2xp33_ASAP7_75t_L 4 AOI21xp5_ASAP7_75t_L 1 OAI21xp5_ASAP7_75t_L 1 AOI22xp5_ASAP7_75t_L 1 OAI22xp5_ASAP7_75t_L 1 \
  AO22x1_ASAP7_75t_L 1 XOR2xp5_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 1
export SPARE_TIE_LOW        = TIELOx1_ASAP7_75t_L
export SPARE_REACH          = 20
export SPARE_PITCH_X        = 40
export SPARE_PITCH_Y        = 20
export SPARE_SAMPLE         = 1
export SPARE_CHANNEL        = 0
export SPARE_BLOCK_CHANNELS = 1

# HOOKS
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/floorplan.tcl
export TAPCELL_TCL          = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL              = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_DIR)/check_supplies.tcl

# SCAN
# The reset synchronizers stay plain flops, since test mode passes the reset pins around them.
export SCAN_EXCLUDE = u_core_reset_sync.*
