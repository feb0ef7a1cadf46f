name,figure,value
voq_partition-base,bench_decision_latency_cycles,6
voq_partition-base,bench_decisions_per_cycle,8
voq_partition-base,bench_departures_per_cycle,8
voq_partition-base,bench_occupancy_lag_cycles,5
voq_partition-base,cell_area_um2,3665.65
voq_partition-base,core_area_um2,11106.5
voq_partition-base,die_area_um2,11594
voq_partition-base,excepted_endpoints,0
voq_partition-base,exceptions,2
voq_partition-base,hold_slack_ns,0.005607
voq_partition-base,period_ns,1.111
voq_partition-base,power_mw,41.9987
voq_partition-base,setup_slack_ns,0.052778
voq_partition-base,synth_cells,19959
voq_partition-base,timed_endpoints,17798
voq_partition-base,wire_length_um,198953
voq_partition-final,bench_decision_latency_cycles,6
voq_partition-final,bench_decisions_per_cycle,8
voq_partition-final,bench_departures_per_cycle,8
voq_partition-final,bench_occupancy_lag_cycles,5
voq_partition-final,cell_area_um2,4019.43
voq_partition-final,core_area_um2,11106.5
voq_partition-final,die_area_um2,11594
voq_partition-final,excepted_endpoints,0
voq_partition-final,exceptions,2
voq_partition-final,hold_slack_ns,0.007792
voq_partition-final,period_ns,1.111
voq_partition-final,power_mw,38.856
voq_partition-final,setup_slack_ns,0.060536
voq_partition-final,synth_cells,22226
voq_partition-final,timed_endpoints,19768
voq_partition-final,wire_length_um,223295
voq_top-base,bench_decision_latency_cycles,6
voq_top-base,bench_decisions_per_cycle,8
voq_top-base,bench_departures_per_cycle,8
voq_top-base,bench_occupancy_lag_cycles,5
voq_top-base,cell_area_um2,7039.12
voq_top-base,core_area_um2,154318
voq_top-base,die_area_um2,156409
voq_top-base,excepted_endpoints,358
voq_top-base,exceptions,16
voq_top-base,hold_slack_ns,0.009906
voq_top-base,max_delays_ns,1
voq_top-base,period_ns,1.111
voq_top-base,power_mw,353.657
voq_top-base,setup_slack_ns,0.041757
voq_top-base,synth_cells,26702
voq_top-base,timed_endpoints,20425
voq_top-base,wire_length_um,846442
voq_top-final,bench_decision_latency_cycles,6
voq_top-final,bench_decisions_per_cycle,8
voq_top-final,bench_departures_per_cycle,8
voq_top-final,bench_occupancy_lag_cycles,5
voq_top-final,cell_area_um2,6969.46
voq_top-final,core_area_um2,154318
voq_top-final,die_area_um2,156409
voq_top-final,excepted_endpoints,358
voq_top-final,exceptions,16
voq_top-final,hold_slack_ns,0.010201
voq_top-final,max_delays_ns,1
voq_top-final,period_ns,1.111
voq_top-final,power_mw,325.681
voq_top-final,setup_slack_ns,0.03957
voq_top-final,synth_cells,26929
voq_top-final,timed_endpoints,20681
voq_top-final,wire_length_um,856803
voq_top-metal1,bench_decision_latency_cycles,6
voq_top-metal1,bench_decisions_per_cycle,8
voq_top-metal1,bench_departures_per_cycle,8
voq_top-metal1,bench_occupancy_lag_cycles,5
voq_top-metal1,cell_area_um2,6969.46
voq_top-metal1,core_area_um2,154318
voq_top-metal1,die_area_um2,156409
voq_top-metal1,excepted_endpoints,358
voq_top-metal1,exceptions,16
voq_top-metal1,hold_slack_ns,0.010201
voq_top-metal1,max_delays_ns,1
voq_top-metal1,period_ns,1.111
voq_top-metal1,power_mw,325.681
voq_top-metal1,setup_slack_ns,0.03957
voq_top-metal1,synth_cells,26752
voq_top-metal1,timed_endpoints,20681
voq_top-metal1,wire_length_um,857357
