# ENDPOINT SLACKS
# Setup slack of every endpoint at the slow corner and hold slack at the fast one, in the functional mode,
# with the stage's extracted parasitics, one line an endpoint, for a comparison of two layouts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_vias.spef
set_case_analysis 0 [get_ports scan_en]

# Both layouts are timed as sign-off times them, without the setup reserve that layout keeps on the
# register block's response registers.
unset_clock_uncertainty -setup [get_pins {u_register_block.response_*/CLK}]

set out [open $::env(ENDPOINT_REPORT) w]
foreach {check scene} {max slow min fast} {
  puts $out "CHECK $check $scene"
  close $out
  report_checks -path_delay $check -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -format end \
    >> $::env(ENDPOINT_REPORT)
  set out [open $::env(ENDPOINT_REPORT) a]
}
close $out
