# TAPS AND ENDCAPS
# Row pieces shorter than MIN_ROW_WIDTH beside a macro would get no tap cell, so they are dropped.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(MIN_ROW_WIDTH)

# SPARE CELLS
source $::env(COMMON_DIR)/spares.tcl
