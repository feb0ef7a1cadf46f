# SCAN ENABLE IN THE FLOW
# Layout times shift and capture in one session: releasing the enable leaves the scan paths timed, so that they get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

