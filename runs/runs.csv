run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
p01_first_synthesis,synthesis,-19,,,,,3635.3
p02_first_placement,3_5_place_dp,-6.2,-6.2,1.3,0.0991,,4015
p03_outline,3_5_place_dp,23.3,0.0,-6.4,0.0986,,4021
p04_supply_pins,3_5_place_dp,24.3,0.0,1.7,0.0984,,4022
p05_flow_stops,1_synth to 3_3_place_gp,,,,,,
t01_first_top_placement,3_5_place_dp,-458.4,-99187.5,14.2,0.0984,,77282
t02_long_nets,3_5_place_dp,-363.5,-20390.0,14.2,0.0996,,77129
t03_bands,3_5_place_dp,-770.0,-602352.5,11.6,,,
p06_entries_32,3_5_place_dp,22.7,0.0,-2.9,0.0996,,5016
t04_top_for_32_entries,3_5_place_dp,-345.2,-21419.3,14.0,0.0998,,96224
p07_registered_broadcasts,3_5_place_dp,116.0,0.0,-4.5,0.0998,,4968
t05_bands_held,3_5_place_dp,37.0,0.0,10.9,0.0969,,98238
p08_mark_register,3_5_place_dp,100.6,0.0,-5.0,,,5115.5
t06_mark_register,3_5_place_dp,-26.3,-166.6,11.1,,,
p09_clock_tree_and_routing,5_2_route,25.5,0.0,10.1,0,1101,5340
t07_clock_trunk,5_1_grt,-50.9,-77.6,9.8,0,147818,99829
p10_pins_on_tracks,6_final,58.4,0.0,8.6,0,0,5340
t08_spine_and_layers,6_final,-57.8,-154.1,9.8,0,0,99837
t09_hub_skew_and_eco,6_final,19.3,0.0,10.4,0,0,99819
s01_partition_signoff,signoff,64.8,0.0,8.4,0,0,5340
s02_top_signoff,signoff,20.9,0.0,10.1,0,0,6808.5
p11_scan_ports,6_final,50.6,0.0,8.1,0,0,5299.8
s03_partition_signoff,signoff,53.4,0.0,6.6,0,0,5299.8
t10_scan_ports_and_port_buffers,6_final,5.9,0.0,10.1,0,0,
t11_eco_margin,6_final,41.6,0.0,10.2,0,0,
t12_top_grid,6_final,40.5,0.0,10.4,0,0,
f03_final_partition,6_final,58.1,0.0,7.5,0,0,
f04_final_top,6_final,25.9,0.0,7.9,0,0,
l01_skid_strip,5_1_grt,40.4,0.0,9.9,0,,
l01_lane_layers,5_1_grt,-66.2,-135.1,9.7,0,,100150
l01_base_top,6_final,36.1,0.0,10.1,0,0,99919
l01_final_top,6_final,44.3,0.0,10.1,0,0,99811
e01_base_partition,6_final,78.6,0.0,8.9,0,0,
e01_final_partition,6_final,64.6,0.0,9.7,0,0,
e01_base_top,6_final,40.4,0.0,8.7,0,0,
e01_final_top,6_final,45.2,0.0,10.1,0,0,
e01_base_top_scan_budgets,6_final,44.3,0.0,8.6,0,0,
e01_final_top_scan_budgets,6_final,43.5,0.0,10.1,0,0,
m01_run2,6_final,-62.7,-62.7,10.1,0,0,
m01_run3,6_final,3.3,0.0,10.1,0,0,
m01_run4,6_final,17.9,0.0,10.1,0,0,
s13_base_partition_signoff,signoff,78.8,0.0,8.8,0,0,5335.0
s14_base_top_signoff,signoff,49.2,0.0,8.9,0,0,7242.5
s15_final_partition_signoff,signoff,64.7,0.0,9.7,0,0,5715.7
s16_final_top_signoff,signoff,46.2,0.0,10.1,0,0,7083.4
s18_base_partition_signoff,signoff,78.8,0.0,8.8,0,0,5335.0
s19_base_top_signoff,signoff,49.2,0.0,8.9,0,0,7242.5
s20_final_partition_signoff,signoff,64.7,0.0,9.7,0,0,5715.7
s21_final_top_signoff,signoff,46.2,0.0,10.1,0,0,7083.4
s22_metal1_top_signoff,signoff,17.8,0.0,10.1,0,0,7083.4
f01_final_top_scan_output_margin,6_final,29.2,0.0,10.1,0,0,
f02_final_scan_output_buffer,6_final,39.5,0.0,10.2,0,0,
f06_base_partition_chain_buffer,6_final,52.4,0.0,6.3,0,0,
f06_base_top_output_hold,6_final,40.8,0.0,10.0,0,0,
f06_final_partition_chain_buffer,6_final,60.5,0.0,7.9,0,0,
f06_final_top_output_hold,6_final,39.0,0.0,10.2,0,0,
s24_base_partition_signoff,signoff,52.8,0.0,5.6,0,0,5351.0
s25_base_top_signoff,signoff,41.3,0.0,10.0,0,0,7084.6
s26_final_partition_signoff,signoff,60.5,0.0,7.8,0,0,5704.8
s27_final_top_signoff,signoff,39.0,0.0,10.2,0,0,7009.8
s28_metal1_top_signoff,signoff,38.6,0.0,10.2,0,0,7009.8
t13_final_top_reset_repair,6_final,44.5,0.0,9.5,0,0,
t13_metal1_top_reset_repair,6_final,44.4,0.0,9.5,0,0,
s29_base_partition_signoff,signoff,52.8,0.0,5.6,0,0,5351.0
s30_base_top_signoff,signoff,41.8,0.0,9.9,0,0,7039.1
s31_final_partition_signoff,signoff,60.5,0.0,7.8,0,0,5704.8
s32_final_top_signoff,signoff,39.6,0.0,10.2,0,0,6969.5
s33_metal1_top_signoff,signoff,39.6,0.0,10.2,0,0,6969.5
s34_base_partition_signoff,signoff,52.8,0.0,5.6,0,0,5351.0
s35_base_top_signoff,signoff,41.8,0.0,9.9,0,0,7039.1
s36_final_partition_signoff,signoff,60.5,0.0,7.8,0,0,5704.8
s37_final_top_signoff,signoff,39.6,0.0,10.2,0,0,6969.5
s38_metal1_top_signoff,signoff,39.6,0.0,10.2,0,0,6969.5
