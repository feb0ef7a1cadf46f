# SCAN CHAINS
# Chains 0 to 3 run through the partitions and chain 4 through the top's core registers, all on the core
# clock; chain 5 holds the fabric registers.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_in[*]}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[5]}]
