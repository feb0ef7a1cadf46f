# SCAN ENABLE IN THE FLOW
# Layout times shift and capture in one session: releasing the enable leaves the scan paths timed, so that they get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]


# NORTH INPUT HOLD MARGIN
# Layout repairs the departure and credit inputs to 25 ps more hold than their budget asks. The skid
# buffers and the credit tracker are clocked late of the registers' mean, and flat timing, whose mean
# counts every partition register too, found those inputs up to 11.2 ps short of hold at the fast corner.
set_input_delay {*}[at_mean_arrival core_clk] -min -25 [get_ports {dep*_valid dep*_data[*] crd_valid crd_dest[*] crd_count[*]}]

# MARGIN FOR METAL FIXES ON THE REGISTER RESPONSE
# A change of the register map lands on the register block's response registers, and a fix made with spare
# cells costs up to about 85 ps there, so layout repairs their D paths to that much more setup than the
# clock's uncertainty asks. Sign-off's constraints do not carry it.
set_clock_uncertainty -setup 115 [get_pins {u_register_block.response_*/CLK}]
