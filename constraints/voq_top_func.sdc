# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# TEST CONTROLS
# Functional mode holds scan shift and test mode off, so the reset synchronizer and clock gates work as in the mission.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macro has a typical view only, so it takes 10% both ways in place of 5%. It is there only
# when the partitions are read flat; their timing views already hold its derated delays.
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS, CORE CLOCK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# arrivals, west edge
set_input_delay {*}$core -max 445 [get_ports {arr*_valid arr*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {arr*_valid arr*_data[*]}]
set_output_delay {*}$core -max 445 [get_ports {arr*_ready}]
set_output_delay {*}$core -min 0 [get_ports {arr*_ready}]

# decisions, east edge
set_output_delay {*}$core -max 445 [get_ports {dec*_valid dec*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec*_valid dec*_data[*]}]

# departures, north edge
set_input_delay {*}$core -max 555 [get_ports {dep*_valid dep*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {dep*_valid dep*_data[*]}]
set_output_delay {*}$core -max 555 [get_ports {dep*_ready}]
set_output_delay {*}$core -min 0 [get_ports {dep*_ready}]

# fabric credits, north edge
set_input_delay {*}$core -max 610 [get_ports {crd_valid crd_dest[*] crd_count[*]}]
set_input_delay {*}$core -min 0 [get_ports {crd_valid crd_dest[*] crd_count[*]}]

# PORT BUDGETS, FABRIC CLOCK
set fabric [at_mean_arrival fabric_clk]

# AHB-Lite slave, south edge
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# ASYNCHRONOUS CORE RESET
set_input_delay {*}$core 0 [get_ports core_rst_n]
# The pin feeds only its own two-flop synchronizer, so its arrival needs a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer's first stage settles the asynchronous pin, so hold at that stage has no meaning.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK DOMAIN CROSSINGS
# Each crossing is a two-flop synchronizer or data held stable while a synchronized level qualifies it, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same reason as above, in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Synchronizers and held data see no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
