# STAGE TIMING
# The stage's database with propagated clocks, at each corner, with the scan enable held low as in the
# functional mode. Global routes give the parasitics where they exist, the extracted SPEF after the final
# stage, from the extraction with via resistance where it was run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_vias.spef
if {![file exists $spef]} {
  set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_corners.rpt w]
foreach mode {flow func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach scene {slow fast} {
    puts $out [format "%-5s %-5s setup wns %8.1f ps tns %10.1f ps   hold wns %8.1f ps tns %10.1f ps" $mode $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
close $out

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_corners.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_corners.rpt
report_clock_skew >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_corners.rpt
report_clock_min_period >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_corners.rpt
report_design_area >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_corners.rpt
