# PLACED TIMING
# The placed database with the flow's constraints, the scan enable then held low as in the functional mode.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt
set out [open $report w]

proc slack_text {value} {
  format %.1f $value
}

# SUMMARY
puts $out "setup wns [slack_text [worst_slack -max]] ps, tns [slack_text [total_negative_slack -max]] ps"
puts $out "hold wns [slack_text [worst_slack -min]] ps, tns [slack_text [total_negative_slack -min]] ps"
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts $out "setup failing endpoints [llength $failing]"

# WORST PATHS
puts $out "\nworst 10 setup paths"
puts $out [format "%-8s %-8s %-7s %-60s %s" slack arrival stages startpoint endpoint]
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $end slack] $end]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  set end [lindex $entry 1]
  set stages [expr {[llength [get_property $end points]] / 2}]
  puts $out [format "%-8s %-8s %-7s %-60s %s" [slack_text [get_property $end slack]] \
    [slack_text [get_property $end arrival]] $stages \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# FAILING ENDPOINTS BY REGISTER
puts $out "\nfailing setup endpoints by register"
set groups {}
foreach end $failing {
  set name [regsub -all {\\?\[[0-9]+\\?\]} [get_full_name [get_property $end endpoint]] {[*]}]
  set slack [get_property $end slack]
  if {[dict exists $groups $name]} {
    lassign [dict get $groups $name] least count
    dict set groups $name [list [expr {min($least, $slack)}] [incr count]]
  } else {
    dict set groups $name [list $slack 1]
  }
}
foreach {name value} [lsort -stride 2 -real -index {1 0} $groups] {
  puts $out [format "%-8s %-5s %s" [slack_text [lindex $value 0]] [lindex $value 1] $name]
}
close $out

# PATH DETAIL
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area >> $report
