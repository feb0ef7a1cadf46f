# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Functional mode holds the scan shift enable, and so the clock gates' test enable, low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macro has a typical view only, so it takes 10% both ways in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# arrivals, west edge
set_input_delay {*}$outside -max 500 [get_ports {arr_valid arr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {arr_valid arr_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports arr_ready]
set_output_delay {*}$outside -min 0 [get_ports arr_ready]

# decisions, east edge
set_output_delay {*}$outside -max 500 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data[*]}]

# departures from the skid buffer
set_input_delay {*}$outside -max 450 [get_ports {dep_valid dep_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dep_valid dep_data[*]}]
set_output_delay {*}$outside -max 600 [get_ports dep_ready]
set_output_delay {*}$outside -min 0 [get_ports dep_ready]

# congestion levels and shared occupancy
set_input_delay {*}$outside -max 700 [get_ports {cong_level[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cong_level[*]}]
set_input_delay {*}$outside -max 700 [get_ports {occ_free[*]}]
set_input_delay {*}$outside -min 0 [get_ports {occ_free[*]}]
set_output_delay {*}$outside -max 650 [get_ports {occ_add[*] occ_sub[*]}]
set_output_delay {*}$outside -min 0 [get_ports {occ_add[*] occ_sub[*]}]

# register bus
set_input_delay {*}$outside -max 500 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 600 [get_ports {reg_ack reg_error reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_error reg_rdata[*]}]

# reset, pipe number and status
set_input_delay {*}$outside -max 250 [get_ports {core_rst_n pipe_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n pipe_id[*]}]
set_output_delay {*}$outside -max 600 [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]
