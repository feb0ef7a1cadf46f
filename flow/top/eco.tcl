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

# HOLD BUFFERS ON THE OUTPUTS
# Hold repair after global routing buffers output ports against estimated clock arrivals, and the routed
# layout can meet their hold without some of those buffers. They are taken out from the port back, as long
# as the port's extracted hold slack keeps the margin, because their delay counts fully against the
# output's setup budget when the top is timed flat. The nets that keep the ports are returned.
proc remove_output_hold_buffers {margin} {
  set block [ord::get_db_block]
  set removed {}
  set nets {}
  foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {$slack eq "INF" || $slack < $margin} {
      continue
    }
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set end {}
    set chain {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$net getITermCount] + [$net getBTermCount] != 2} {
        break
      }
      set inst [$driver getInst]
      if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        break
      }
      set input [get_pins [$inst getName]/A]
      if {$end eq ""} {
        set end [get_pins [$inst getName]/Y]
      }
      set saved [expr {max([get_property $end arrival_min_rise] - [get_property $input arrival_min_rise], \
                           [get_property $end arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {$slack - $saved < $margin} {
        break
      }
      set slack [expr {$slack - $saved}]
      lappend chain $inst
      set end $input
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain]} {
      lappend removed {*}[lmap inst $chain {$inst getName}]
      lappend nets [get_full_name $port]
      utl::info FLW 233 "[get_full_name $port]: [llength $chain] hold buffers out, hold slack about [format %.1f $slack] ps"
    }
  }
  # Called with no instance, the command takes out every buffer, so the count is checked.
  if {[llength $removed]} {
    set count [llength [$block getInsts]]
    remove_buffers {*}[get_cells $removed]
    if {$count - [llength [$block getInsts]] != [llength $removed]} {
      utl::error FLW 234 "[llength $removed] hold buffers were to be taken out, [expr {$count - [llength [$block getInsts]]}] went"
    }
  }
  return [lmap name $nets {[$block findBTerm $name] getNet}]
}

# One round of repair: setup to the margin, hold, legalizing the new and resized cells alone, and routing
# again the nets that they touch.
proc repair_round {margin {output_hold_margin {}}} {
  set block [ord::get_db_block]

  # CELLS BEFORE THE REPAIR
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  set port_nets {}
  if {$output_hold_margin ne ""} {
    set port_nets [remove_output_hold_buffers $output_hold_margin]
  }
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
  foreach net $port_nets {
    dict set nets [$net getName] $net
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

repair_round $::env(ECO_SETUP_MARGIN) $::env(ECO_OUTPUT_HOLD_MARGIN)

# SECOND ROUND
# Wires of the new cells can leave a path short again. The routed result is extracted anew, and a second
# round with twice the margin runs only where setup still misses.
extract 5_route_first_round
set worst [worst_slack -max]
set worst_hold [worst_slack -min]
utl::info FLW 232 "worst setup and hold slack after the first round [format %.1f $worst] and [format %.1f $worst_hold] ps"
if {$worst < 0 || $worst_hold < 0} {
  repair_round [expr {2 * $::env(ECO_SETUP_MARGIN)}]
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
