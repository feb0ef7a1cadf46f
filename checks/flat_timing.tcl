# LIBRARIES OF THE CORNER
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# BOTH LEVELS, LINKED AT THE TOP
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design voq_top

# PARASITICS
# The partition's file is read once for each copy, under the copy's instance.
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == voq_partition" *]
if {![llength $partitions]} {
  error "the top holds no partition"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# CONSTRAINTS OF THE MODE
# With a built tree the port budgets count from the registers' mean clock arrival, which
# the constraints find from the parasitics, so those are read first.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
foreach constraints $::env(SDC) {
  read_sdc $constraints
}
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SLACK
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
puts "corner $::env(CORNER), mode $::env(MODE), $::env(PARASITICS) parasitics, $::env(CLOCKS) clocks, [llength $partitions] partitions"
puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_worst $setup_total]
puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold_worst $hold_total]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min

if {$setup_worst < 0 || $hold_worst < 0} {
  puts "FAIL flat timing at $::env(CORNER) in $::env(MODE)"
  exit 1
}
puts "PASS flat timing at $::env(CORNER) in $::env(MODE)"
