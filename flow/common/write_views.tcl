# PARTITION VIEWS
# One corner a session, since a session with several corners gives the fast view the slow clock-to-output.
# The constraints have no driving cells, which the model would count into every arc.
set ::env(CORNERS) $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(VIEW_CORNER) $::env(VIEW_FOLDER)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FOLDER)/$::env(DESIGN_NAME).lef
}
