# WIRE PARASITICS AND CONSTRAINTS AFTER THE TREE
# Once the tree stands, the port budgets, the scan ports' among them, count from its mean arrival. Without
# this the scan inputs were timed against an ideal clock at every later stage, and hold repair padded them
# by the tree's latency.
if {[llength [get_cells -quiet {clkbuf_* clock_trunk_*}]]} {
  set ::clock_tree_built 1
}
source $::env(COMMON_DIR)/parasitics.tcl
