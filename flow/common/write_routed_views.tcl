# PARTITION VIEWS AFTER THE TREE
# One corner a session, as for the placed views. The clocks are propagated, so each arc holds the tree's
# latency, and the constraints are read with the tree in place so that port budgets follow it.
set ::env(CORNERS) $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_STAGE)_vias.spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE)_vias.spef
} elseif {[file exists $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(VIEW_CORNER) $::env(VIEW_FOLDER)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FOLDER)/$::env(DESIGN_NAME).lef
}
