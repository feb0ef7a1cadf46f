# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_eco.odb 5_route_before_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The layout leaves as DEF for the extraction with via resistance (flow/common/extract.tcl), whose
# figures match sign-off's. ASAP7 has one set of extraction rules, so both corners read the same file.
proc extract {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  file mkdir $::env(LOG_DIR)
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env LEFS=$lefs DEF=$def SPEF=$spef RCX_RULES=$::env(RCX_RULES) RC_SETTINGS=$::env(PLATFORM_DIR)/setRC.tcl \
    openroad -no_splash -threads 4 -exit $::env(COMMON_DIR)/extract.tcl > $::env(LOG_DIR)/$name.extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

extract 5_route_before_eco
report_worst_slack -max
report_worst_slack -min
report_tns

# One round of repair: setup to the margin, hold, legalizing the new and resized cells alone, and routing
# again the nets that they touch.
proc repair_round {margin} {
  set block [ord::get_db_block]

  # CELLS BEFORE THE REPAIR
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  # Inputs get their buffers ahead of setup repair, which then counts them, and again after it, since
  # it may take some out.
  source $::env(TOP_DIR)/port_buffers.tcl
  repair_timing -setup -setup_margin $margin -skip_cell_moves
  source $::env(TOP_DIR)/port_buffers.tcl
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves

  # Cells that the repair left alone are locked, so that legalizing moves only the new and resized ones.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 230 "[llength $changed] cells new or changed by the repair"

  # ROUTES OF THE CHANGED NETS
  set nets {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 231 "[dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}

repair_round $::env(ECO_SETUP_MARGIN)

# SECOND ROUND
# Wires of the new cells can leave a path short again. The routed result is extracted anew, and a second
# round with twice the margin runs only where setup still misses.
extract 5_route_first_round
set worst [worst_slack -max]
utl::info FLW 232 "worst setup slack after the first round [format %.1f $worst] ps"
if {$worst < 0} {
  repair_round [expr {2 * $::env(ECO_SETUP_MARGIN)}]
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
