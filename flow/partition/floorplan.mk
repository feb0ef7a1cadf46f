# OUTLINE
# The core is sized for the final revision at 52%, as derived in Layout flow, Outline. A margin of four rows
# keeps rails and straps off the die edge, so the supply pins are the M6 straps alone.
export DIE_AREA  = 0 0 151.2 76.68
export CORE_AREA = 1.08 1.08 150.12 75.6

# MACROS AND ROWS
# Facing pin edges share a channel. Rows keep 1 um from every macro side, and no row piece is shorter than a
# tap span. Row ends snap inwards to the site grid, so a channel is 0.2 um wider than one row piece and two halos.
export MACRO_CHANNEL     = 16.2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAP_DISTANCE      = 25
export MIN_ROW_WIDTH     = 14

# PINS
export PIN_LAYER_WEST_EAST   = M4
export PIN_LAYER_NORTH_SOUTH = M5
export SCAN_PIN_SPAN         = 4

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SPARE CELLS
# A cluster of twenty cells on a staggered grid, so that every row site outside the macro channels lies within
# the reach of a cluster, as derived in the specification, section Spare cells. A macro's pin side keeps a
# whole channel, whose sites lie within the longer channel reach.
export SPARE_MIX            = TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2xp5_ASAP7_75t_L 4 \
  NOR2xp33_ASAP7_75t_L 4 AOI21xp5_ASAP7_75t_L 1 OAI21xp5_ASAP7_75t_L 1 AOI22xp5_ASAP7_75t_L 1 OAI22xp5_ASAP7_75t_L 1 \
  AO22x1_ASAP7_75t_L 1 XOR2xp5_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 1
export SPARE_TIE_LOW        = TIELOx1_ASAP7_75t_L
export SPARE_REACH          = 20
export SPARE_PITCH_X        = 40
export SPARE_PITCH_Y        = 20
export SPARE_SAMPLE         = 1
export SPARE_CHANNEL        = $(MACRO_CHANNEL)
export SPARE_CHANNEL_REACH  = 42
export SPARE_BLOCK_CHANNELS = 0

# HOOKS
export POST_FLOORPLAN_TCL   = $(PARTITION_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(PARTITION_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/check_macros.tcl
export TAPCELL_TCL          = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL              = $(PARTITION_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_DIR)/check_supplies.tcl
