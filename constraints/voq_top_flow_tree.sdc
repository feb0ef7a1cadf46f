# SCAN PATHS AFTER THE CLOCK TREE
# The flow times shift paths with the core clock so that they get hold repair, but shift runs at 10 ns. Once
# the partitions' views carry their own tree, a chain's end and the scan enable reach across the die in more
# than a core cycle, so these paths get the nine core cycles of the shift period for setup. Hold stays at
# the same edge.
set_multicycle_path 9 -setup -from [get_ports scan_en]
set_multicycle_path 8 -hold -from [get_ports scan_en]
set_multicycle_path 9 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 8 -hold -from [get_ports {scan_in[*]}]
set_multicycle_path 9 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 8 -hold -to [get_ports {scan_out[*]}]

# The bound on crossings from the core clock to the fabric clock would otherwise take the scan enable's
# paths to the fabric registers too, ahead of the multicycle above.
set_max_delay 9000 -from [get_ports scan_en] -to [get_clocks fabric_clk]
