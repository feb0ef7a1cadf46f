# SCAN ENABLE IN THE FLOW
# Layout times shift and capture in one session: releasing the enable leaves the scan paths timed, so that they get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# BASE REVISION MARK BIT
# The partitions tie the mark bit low, which their timing views cannot show; the flow holds it so that
# the top's decision ports have no open end.
set_case_analysis 0 [get_pins {u_pipe*/dec_data[10]}]
