# SCAN ENABLE AFTER THE CLOCK TREE
# The flow times the scan enable with the core clock so that its paths get hold repair, but shift runs at
# 10 ns, and once the partitions' views carry their own tree the enable reaches across the die in more than a
# core cycle. Its paths get the nine core cycles of the shift period for setup; hold stays at the same edge.
# The scan ports keep their functional budgets, which sign-off times in the functional mode too: relaxed
# here, a chain's output from pipe 6 was left 3.6 ps from its 500 ps budget.
set_multicycle_path 9 -setup -from [get_ports scan_en]
set_multicycle_path 8 -hold -from [get_ports scan_en]

# The bound on crossings from the core clock to the fabric clock would otherwise take the scan enable's
# paths to the fabric registers too, ahead of the multicycle above.
set_max_delay 9000 -from [get_ports scan_en] -to [get_clocks fabric_clk]

# ARRIVAL VALID INPUTS
# Each partition takes arrK_valid through a port buffer and one gate into its first register. The port
# budgets count from the mean clock arrival of the registers, which is 263 ps at FF over the top's own
# registers but 233 ps over the whole design with the partitions' registers, so the top read these paths'
# hold 30 ps better than flat timing did (-0.2 ps on pipe 2 with extracted vias). Repair treats these
# inputs as changing 40 ps before the budget's edge.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min -40 [get_ports {arr*_valid}]
