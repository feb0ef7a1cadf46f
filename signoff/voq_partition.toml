include = "signoff/voq_partition.limits.toml"
name = "voq_partition-$revision"
design = "designs/voq_partition.json"

[vars]
revision = "base"

[files]
synth = "build/flow/voq_partition/synth/voq_partition.v"
def = "build/flow/voq_partition/results/asap7/voq_partition/base/6_final.def"
gds = "build/flow/voq_partition/results/asap7/voq_partition/base/6_final.gds"

# Port budgets of the partition, from the top's budgets and wires
[[mode]]
name = "func"
sdc = ["constraints/voq_partition_func.sdc", "constraints/voq_partition_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_partition_shift.sdc", "constraints/voq_partition_scan.sdc"]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "arr*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dep_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dep_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dep_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cong_level*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "occ_free*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "occ_add*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "occ_sub*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "reg*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "pipe_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "init_done"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]


# Feed points of the IR-drop check: the via stacks at which the top's M7 straps cross the
# partition's M6 supply pins in the top's routed layout, in partition coordinates. The sources
# lines are written by scripts/power_sources.tcl (make power-sources).
[power]
sources.VDD = [["M6", 3.564, 1.977], ["M6", 3.564, 7.377], ["M6", 3.564, 12.777], ["M6", 3.564, 18.177], ["M6", 3.564, 23.577], ["M6", 3.564, 28.977], ["M6", 3.564, 34.377], ["M6", 3.564, 39.777], ["M6", 3.564, 45.177], ["M6", 3.564, 50.577], ["M6", 3.564, 55.977], ["M6", 3.564, 61.377], ["M6", 3.564, 66.777], ["M6", 3.564, 72.177], ["M6", 8.964, 1.977], ["M6", 8.964, 7.377], ["M6", 8.964, 12.777], ["M6", 8.964, 18.177], ["M6", 8.964, 23.577], ["M6", 8.964, 28.977], ["M6", 8.964, 34.377], ["M6", 8.964, 39.777], ["M6", 8.964, 45.177], ["M6", 8.964, 50.577], ["M6", 8.964, 55.977], ["M6", 8.964, 61.377], ["M6", 8.964, 66.777], ["M6", 8.964, 72.177], ["M6", 14.364, 1.977], ["M6", 14.364, 7.377], ["M6", 14.364, 12.777], ["M6", 14.364, 18.177], ["M6", 14.364, 23.577], ["M6", 14.364, 28.977], ["M6", 14.364, 34.377], ["M6", 14.364, 39.777], ["M6", 14.364, 45.177], ["M6", 14.364, 50.577], ["M6", 14.364, 55.977], ["M6", 14.364, 61.377], ["M6", 14.364, 66.777], ["M6", 14.364, 72.177], ["M6", 19.764, 1.977], ["M6", 19.764, 7.377], ["M6", 19.764, 12.777], ["M6", 19.764, 18.177], ["M6", 19.764, 23.577], ["M6", 19.764, 28.977], ["M6", 19.764, 34.377], ["M6", 19.764, 39.777], ["M6", 19.764, 45.177], ["M6", 19.764, 50.577], ["M6", 19.764, 55.977], ["M6", 19.764, 61.377], ["M6", 19.764, 66.777], ["M6", 19.764, 72.177], ["M6", 25.164, 1.977], ["M6", 25.164, 7.377], ["M6", 25.164, 12.777], ["M6", 25.164, 18.177], ["M6", 25.164, 23.577], ["M6", 25.164, 28.977], ["M6", 25.164, 34.377], ["M6", 25.164, 39.777], ["M6", 25.164, 45.177], ["M6", 25.164, 50.577], ["M6", 25.164, 55.977], ["M6", 25.164, 61.377], ["M6", 25.164, 66.777], ["M6", 25.164, 72.177], ["M6", 30.564, 1.977], ["M6", 30.564, 7.377], ["M6", 30.564, 12.777], ["M6", 30.564, 18.177], ["M6", 30.564, 23.577], ["M6", 30.564, 28.977], ["M6", 30.564, 34.377], ["M6", 30.564, 39.777], ["M6", 30.564, 45.177], ["M6", 30.564, 50.577], ["M6", 30.564, 55.977], ["M6", 30.564, 61.377], ["M6", 30.564, 66.777], ["M6", 30.564, 72.177], ["M6", 35.964, 1.977], ["M6", 35.964, 7.377], ["M6", 35.964, 12.777], ["M6", 35.964, 18.177], ["M6", 35.964, 23.577], ["M6", 35.964, 28.977], ["M6", 35.964, 34.377], ["M6", 35.964, 39.777], ["M6", 35.964, 45.177], ["M6", 35.964, 50.577], ["M6", 35.964, 55.977], ["M6", 35.964, 61.377], ["M6", 35.964, 66.777], ["M6", 35.964, 72.177], ["M6", 41.364, 1.977], ["M6", 41.364, 7.377], ["M6", 41.364, 12.777], ["M6", 41.364, 18.177], ["M6", 41.364, 23.577], ["M6", 41.364, 28.977], ["M6", 41.364, 34.377], ["M6", 41.364, 39.777], ["M6", 41.364, 45.177], ["M6", 41.364, 50.577], ["M6", 41.364, 55.977], ["M6", 41.364, 61.377], ["M6", 41.364, 66.777], ["M6", 41.364, 72.177], ["M6", 46.764, 1.977], ["M6", 46.764, 7.377], ["M6", 46.764, 12.777], ["M6", 46.764, 18.177], ["M6", 46.764, 23.577], ["M6", 46.764, 28.977], ["M6", 46.764, 34.377], ["M6", 46.764, 39.777], ["M6", 46.764, 45.177], ["M6", 46.764, 50.577], ["M6", 46.764, 55.977], ["M6", 46.764, 61.377], ["M6", 46.764, 66.777], ["M6", 46.764, 72.177], ["M6", 52.164, 1.977], ["M6", 52.164, 7.377], ["M6", 52.164, 12.777], ["M6", 52.164, 18.177], ["M6", 52.164, 23.577], ["M6", 52.164, 28.977], ["M6", 52.164, 34.377], ["M6", 52.164, 39.777], ["M6", 52.164, 45.177], ["M6", 52.164, 50.577], ["M6", 52.164, 55.977], ["M6", 52.164, 61.377], ["M6", 52.164, 66.777], ["M6", 52.164, 72.177], ["M6", 57.564, 1.977], ["M6", 57.564, 7.377], ["M6", 57.564, 12.777], ["M6", 57.564, 18.177], ["M6", 57.564, 23.577], ["M6", 57.564, 28.977], ["M6", 57.564, 34.377], ["M6", 57.564, 39.777], ["M6", 57.564, 45.177], ["M6", 57.564, 50.577], ["M6", 57.564, 55.977], ["M6", 57.564, 61.377], ["M6", 57.564, 66.777], ["M6", 57.564, 72.177], ["M6", 62.964, 1.977], ["M6", 62.964, 7.377], ["M6", 62.964, 12.777], ["M6", 62.964, 18.177], ["M6", 62.964, 23.577], ["M6", 62.964, 28.977], ["M6", 62.964, 34.377], ["M6", 62.964, 39.777], ["M6", 62.964, 45.177], ["M6", 62.964, 50.577], ["M6", 62.964, 55.977], ["M6", 62.964, 61.377], ["M6", 62.964, 66.777], ["M6", 62.964, 72.177], ["M6", 68.364, 1.977], ["M6", 68.364, 7.377], ["M6", 68.364, 12.777], ["M6", 68.364, 18.177], ["M6", 68.364, 23.577], ["M6", 68.364, 28.977], ["M6", 68.364, 34.377], ["M6", 68.364, 39.777], ["M6", 68.364, 45.177], ["M6", 68.364, 50.577], ["M6", 68.364, 55.977], ["M6", 68.364, 61.377], ["M6", 68.364, 66.777], ["M6", 68.364, 72.177], ["M6", 73.764, 1.977], ["M6", 73.764, 7.377], ["M6", 73.764, 12.777], ["M6", 73.764, 18.177], ["M6", 73.764, 23.577], ["M6", 73.764, 28.977], ["M6", 73.764, 34.377], ["M6", 73.764, 39.777], ["M6", 73.764, 45.177], ["M6", 73.764, 50.577], ["M6", 73.764, 55.977], ["M6", 73.764, 61.377], ["M6", 73.764, 66.777], ["M6", 73.764, 72.177], ["M6", 79.164, 1.977], ["M6", 79.164, 7.377], ["M6", 79.164, 12.777], ["M6", 79.164, 18.177], ["M6", 79.164, 23.577], ["M6", 79.164, 28.977], ["M6", 79.164, 34.377], ["M6", 79.164, 39.777], ["M6", 79.164, 45.177], ["M6", 79.164, 50.577], ["M6", 79.164, 55.977], ["M6", 79.164, 61.377], ["M6", 79.164, 66.777], ["M6", 79.164, 72.177], ["M6", 84.564, 1.977], ["M6", 84.564, 7.377], ["M6", 84.564, 12.777], ["M6", 84.564, 18.177], ["M6", 84.564, 23.577], ["M6", 84.564, 28.977], ["M6", 84.564, 34.377], ["M6", 84.564, 39.777], ["M6", 84.564, 45.177], ["M6", 84.564, 50.577], ["M6", 84.564, 55.977], ["M6", 84.564, 61.377], ["M6", 84.564, 66.777], ["M6", 84.564, 72.177], ["M6", 89.964, 1.977], ["M6", 89.964, 7.377], ["M6", 89.964, 12.777], ["M6", 89.964, 18.177], ["M6", 89.964, 23.577], ["M6", 89.964, 28.977], ["M6", 89.964, 34.377], ["M6", 89.964, 39.777], ["M6", 89.964, 45.177], ["M6", 89.964, 50.577], ["M6", 89.964, 55.977], ["M6", 89.964, 61.377], ["M6", 89.964, 66.777], ["M6", 89.964, 72.177], ["M6", 95.364, 1.977], ["M6", 95.364, 7.377], ["M6", 95.364, 12.777], ["M6", 95.364, 18.177], ["M6", 95.364, 23.577], ["M6", 95.364, 28.977], ["M6", 95.364, 34.377], ["M6", 95.364, 39.777], ["M6", 95.364, 45.177], ["M6", 95.364, 50.577], ["M6", 95.364, 55.977], ["M6", 95.364, 61.377], ["M6", 95.364, 66.777], ["M6", 95.364, 72.177], ["M6", 100.764, 1.977], ["M6", 100.764, 7.377], ["M6", 100.764, 12.777], ["M6", 100.764, 18.177], ["M6", 100.764, 23.577], ["M6", 100.764, 28.977], ["M6", 100.764, 34.377], ["M6", 100.764, 39.777], ["M6", 100.764, 45.177], ["M6", 100.764, 50.577], ["M6", 100.764, 55.977], ["M6", 100.764, 61.377], ["M6", 100.764, 66.777], ["M6", 100.764, 72.177], ["M6", 106.164, 1.977], ["M6", 106.164, 7.377], ["M6", 106.164, 12.777], ["M6", 106.164, 18.177], ["M6", 106.164, 23.577], ["M6", 106.164, 28.977], ["M6", 106.164, 34.377], ["M6", 106.164, 39.777], ["M6", 106.164, 45.177], ["M6", 106.164, 50.577], ["M6", 106.164, 55.977], ["M6", 106.164, 61.377], ["M6", 106.164, 66.777], ["M6", 106.164, 72.177], ["M6", 111.564, 1.977], ["M6", 111.564, 7.377], ["M6", 111.564, 12.777], ["M6", 111.564, 18.177], ["M6", 111.564, 23.577], ["M6", 111.564, 28.977], ["M6", 111.564, 34.377], ["M6", 111.564, 39.777], ["M6", 111.564, 45.177], ["M6", 111.564, 50.577], ["M6", 111.564, 55.977], ["M6", 111.564, 61.377], ["M6", 111.564, 66.777], ["M6", 111.564, 72.177], ["M6", 116.964, 1.977], ["M6", 116.964, 7.377], ["M6", 116.964, 12.777], ["M6", 116.964, 18.177], ["M6", 116.964, 23.577], ["M6", 116.964, 28.977], ["M6", 116.964, 34.377], ["M6", 116.964, 39.777], ["M6", 116.964, 45.177], ["M6", 116.964, 50.577], ["M6", 116.964, 55.977], ["M6", 116.964, 61.377], ["M6", 116.964, 66.777], ["M6", 116.964, 72.177], ["M6", 122.364, 1.977], ["M6", 122.364, 7.377], ["M6", 122.364, 12.777], ["M6", 122.364, 18.177], ["M6", 122.364, 23.577], ["M6", 122.364, 28.977], ["M6", 122.364, 34.377], ["M6", 122.364, 39.777], ["M6", 122.364, 45.177], ["M6", 122.364, 50.577], ["M6", 122.364, 55.977], ["M6", 122.364, 61.377], ["M6", 122.364, 66.777], ["M6", 122.364, 72.177], ["M6", 127.764, 1.977], ["M6", 127.764, 7.377], ["M6", 127.764, 12.777], ["M6", 127.764, 18.177], ["M6", 127.764, 23.577], ["M6", 127.764, 28.977], ["M6", 127.764, 34.377], ["M6", 127.764, 39.777], ["M6", 127.764, 45.177], ["M6", 127.764, 50.577], ["M6", 127.764, 55.977], ["M6", 127.764, 61.377], ["M6", 127.764, 66.777], ["M6", 127.764, 72.177], ["M6", 133.164, 1.977], ["M6", 133.164, 7.377], ["M6", 133.164, 12.777], ["M6", 133.164, 18.177], ["M6", 133.164, 23.577], ["M6", 133.164, 28.977], ["M6", 133.164, 34.377], ["M6", 133.164, 39.777], ["M6", 133.164, 45.177], ["M6", 133.164, 50.577], ["M6", 133.164, 55.977], ["M6", 133.164, 61.377], ["M6", 133.164, 66.777], ["M6", 133.164, 72.177], ["M6", 138.564, 1.977], ["M6", 138.564, 7.377], ["M6", 138.564, 12.777], ["M6", 138.564, 18.177], ["M6", 138.564, 23.577], ["M6", 138.564, 28.977], ["M6", 138.564, 34.377], ["M6", 138.564, 39.777], ["M6", 138.564, 45.177], ["M6", 138.564, 50.577], ["M6", 138.564, 55.977], ["M6", 138.564, 61.377], ["M6", 138.564, 66.777], ["M6", 138.564, 72.177], ["M6", 143.964, 1.977], ["M6", 143.964, 7.377], ["M6", 143.964, 12.777], ["M6", 143.964, 18.177], ["M6", 143.964, 23.577], ["M6", 143.964, 28.977], ["M6", 143.964, 34.377], ["M6", 143.964, 39.777], ["M6", 143.964, 45.177], ["M6", 143.964, 50.577], ["M6", 143.964, 55.977], ["M6", 143.964, 61.377], ["M6", 143.964, 66.777], ["M6", 143.964, 72.177], ["M6", 149.364, 1.977], ["M6", 149.364, 7.377], ["M6", 149.364, 12.777], ["M6", 149.364, 18.177], ["M6", 149.364, 23.577], ["M6", 149.364, 28.977], ["M6", 149.364, 34.377], ["M6", 149.364, 39.777], ["M6", 149.364, 45.177], ["M6", 149.364, 50.577], ["M6", 149.364, 55.977], ["M6", 149.364, 61.377], ["M6", 149.364, 66.777], ["M6", 149.364, 72.177]]
sources.VSS = [["M6", 2.700, 1.593], ["M6", 2.700, 6.993], ["M6", 2.700, 12.393], ["M6", 2.700, 17.793], ["M6", 2.700, 23.193], ["M6", 2.700, 28.593], ["M6", 2.700, 33.993], ["M6", 2.700, 39.393], ["M6", 2.700, 44.793], ["M6", 2.700, 50.193], ["M6", 2.700, 55.593], ["M6", 2.700, 60.993], ["M6", 2.700, 66.393], ["M6", 2.700, 71.793], ["M6", 8.100, 1.593], ["M6", 8.100, 6.993], ["M6", 8.100, 12.393], ["M6", 8.100, 17.793], ["M6", 8.100, 23.193], ["M6", 8.100, 28.593], ["M6", 8.100, 33.993], ["M6", 8.100, 39.393], ["M6", 8.100, 44.793], ["M6", 8.100, 50.193], ["M6", 8.100, 55.593], ["M6", 8.100, 60.993], ["M6", 8.100, 66.393], ["M6", 8.100, 71.793], ["M6", 13.500, 1.593], ["M6", 13.500, 6.993], ["M6", 13.500, 12.393], ["M6", 13.500, 17.793], ["M6", 13.500, 23.193], ["M6", 13.500, 28.593], ["M6", 13.500, 33.993], ["M6", 13.500, 39.393], ["M6", 13.500, 44.793], ["M6", 13.500, 50.193], ["M6", 13.500, 55.593], ["M6", 13.500, 60.993], ["M6", 13.500, 66.393], ["M6", 13.500, 71.793], ["M6", 18.900, 1.593], ["M6", 18.900, 6.993], ["M6", 18.900, 12.393], ["M6", 18.900, 17.793], ["M6", 18.900, 23.193], ["M6", 18.900, 28.593], ["M6", 18.900, 33.993], ["M6", 18.900, 39.393], ["M6", 18.900, 44.793], ["M6", 18.900, 50.193], ["M6", 18.900, 55.593], ["M6", 18.900, 60.993], ["M6", 18.900, 66.393], ["M6", 18.900, 71.793], ["M6", 24.300, 1.593], ["M6", 24.300, 6.993], ["M6", 24.300, 12.393], ["M6", 24.300, 17.793], ["M6", 24.300, 23.193], ["M6", 24.300, 28.593], ["M6", 24.300, 33.993], ["M6", 24.300, 39.393], ["M6", 24.300, 44.793], ["M6", 24.300, 50.193], ["M6", 24.300, 55.593], ["M6", 24.300, 60.993], ["M6", 24.300, 66.393], ["M6", 24.300, 71.793], ["M6", 29.700, 1.593], ["M6", 29.700, 6.993], ["M6", 29.700, 12.393], ["M6", 29.700, 17.793], ["M6", 29.700, 23.193], ["M6", 29.700, 28.593], ["M6", 29.700, 33.993], ["M6", 29.700, 39.393], ["M6", 29.700, 44.793], ["M6", 29.700, 50.193], ["M6", 29.700, 55.593], ["M6", 29.700, 60.993], ["M6", 29.700, 66.393], ["M6", 29.700, 71.793], ["M6", 35.100, 1.593], ["M6", 35.100, 6.993], ["M6", 35.100, 12.393], ["M6", 35.100, 17.793], ["M6", 35.100, 23.193], ["M6", 35.100, 28.593], ["M6", 35.100, 33.993], ["M6", 35.100, 39.393], ["M6", 35.100, 44.793], ["M6", 35.100, 50.193], ["M6", 35.100, 55.593], ["M6", 35.100, 60.993], ["M6", 35.100, 66.393], ["M6", 35.100, 71.793], ["M6", 40.500, 1.593], ["M6", 40.500, 6.993], ["M6", 40.500, 12.393], ["M6", 40.500, 17.793], ["M6", 40.500, 23.193], ["M6", 40.500, 28.593], ["M6", 40.500, 33.993], ["M6", 40.500, 39.393], ["M6", 40.500, 44.793], ["M6", 40.500, 50.193], ["M6", 40.500, 55.593], ["M6", 40.500, 60.993], ["M6", 40.500, 66.393], ["M6", 40.500, 71.793], ["M6", 45.900, 1.593], ["M6", 45.900, 6.993], ["M6", 45.900, 12.393], ["M6", 45.900, 17.793], ["M6", 45.900, 23.193], ["M6", 45.900, 28.593], ["M6", 45.900, 33.993], ["M6", 45.900, 39.393], ["M6", 45.900, 44.793], ["M6", 45.900, 50.193], ["M6", 45.900, 55.593], ["M6", 45.900, 60.993], ["M6", 45.900, 66.393], ["M6", 45.900, 71.793], ["M6", 51.300, 1.593], ["M6", 51.300, 6.993], ["M6", 51.300, 12.393], ["M6", 51.300, 17.793], ["M6", 51.300, 23.193], ["M6", 51.300, 28.593], ["M6", 51.300, 33.993], ["M6", 51.300, 39.393], ["M6", 51.300, 44.793], ["M6", 51.300, 50.193], ["M6", 51.300, 55.593], ["M6", 51.300, 60.993], ["M6", 51.300, 66.393], ["M6", 51.300, 71.793], ["M6", 56.700, 1.593], ["M6", 56.700, 6.993], ["M6", 56.700, 12.393], ["M6", 56.700, 17.793], ["M6", 56.700, 23.193], ["M6", 56.700, 28.593], ["M6", 56.700, 33.993], ["M6", 56.700, 39.393], ["M6", 56.700, 44.793], ["M6", 56.700, 50.193], ["M6", 56.700, 55.593], ["M6", 56.700, 60.993], ["M6", 56.700, 66.393], ["M6", 56.700, 71.793], ["M6", 62.100, 1.593], ["M6", 62.100, 6.993], ["M6", 62.100, 12.393], ["M6", 62.100, 17.793], ["M6", 62.100, 23.193], ["M6", 62.100, 28.593], ["M6", 62.100, 33.993], ["M6", 62.100, 39.393], ["M6", 62.100, 44.793], ["M6", 62.100, 50.193], ["M6", 62.100, 55.593], ["M6", 62.100, 60.993], ["M6", 62.100, 66.393], ["M6", 62.100, 71.793], ["M6", 67.500, 1.593], ["M6", 67.500, 6.993], ["M6", 67.500, 12.393], ["M6", 67.500, 17.793], ["M6", 67.500, 23.193], ["M6", 67.500, 28.593], ["M6", 67.500, 33.993], ["M6", 67.500, 39.393], ["M6", 67.500, 44.793], ["M6", 67.500, 50.193], ["M6", 67.500, 55.593], ["M6", 67.500, 60.993], ["M6", 67.500, 66.393], ["M6", 67.500, 71.793], ["M6", 72.900, 1.593], ["M6", 72.900, 6.993], ["M6", 72.900, 12.393], ["M6", 72.900, 17.793], ["M6", 72.900, 23.193], ["M6", 72.900, 28.593], ["M6", 72.900, 33.993], ["M6", 72.900, 39.393], ["M6", 72.900, 44.793], ["M6", 72.900, 50.193], ["M6", 72.900, 55.593], ["M6", 72.900, 60.993], ["M6", 72.900, 66.393], ["M6", 72.900, 71.793], ["M6", 78.300, 1.593], ["M6", 78.300, 6.993], ["M6", 78.300, 12.393], ["M6", 78.300, 17.793], ["M6", 78.300, 23.193], ["M6", 78.300, 28.593], ["M6", 78.300, 33.993], ["M6", 78.300, 39.393], ["M6", 78.300, 44.793], ["M6", 78.300, 50.193], ["M6", 78.300, 55.593], ["M6", 78.300, 60.993], ["M6", 78.300, 66.393], ["M6", 78.300, 71.793], ["M6", 83.700, 1.593], ["M6", 83.700, 6.993], ["M6", 83.700, 12.393], ["M6", 83.700, 17.793], ["M6", 83.700, 23.193], ["M6", 83.700, 28.593], ["M6", 83.700, 33.993], ["M6", 83.700, 39.393], ["M6", 83.700, 44.793], ["M6", 83.700, 50.193], ["M6", 83.700, 55.593], ["M6", 83.700, 60.993], ["M6", 83.700, 66.393], ["M6", 83.700, 71.793], ["M6", 89.100, 1.593], ["M6", 89.100, 6.993], ["M6", 89.100, 12.393], ["M6", 89.100, 17.793], ["M6", 89.100, 23.193], ["M6", 89.100, 28.593], ["M6", 89.100, 33.993], ["M6", 89.100, 39.393], ["M6", 89.100, 44.793], ["M6", 89.100, 50.193], ["M6", 89.100, 55.593], ["M6", 89.100, 60.993], ["M6", 89.100, 66.393], ["M6", 89.100, 71.793], ["M6", 94.500, 1.593], ["M6", 94.500, 6.993], ["M6", 94.500, 12.393], ["M6", 94.500, 17.793], ["M6", 94.500, 23.193], ["M6", 94.500, 28.593], ["M6", 94.500, 33.993], ["M6", 94.500, 39.393], ["M6", 94.500, 44.793], ["M6", 94.500, 50.193], ["M6", 94.500, 55.593], ["M6", 94.500, 60.993], ["M6", 94.500, 66.393], ["M6", 94.500, 71.793], ["M6", 99.900, 1.593], ["M6", 99.900, 6.993], ["M6", 99.900, 12.393], ["M6", 99.900, 17.793], ["M6", 99.900, 23.193], ["M6", 99.900, 28.593], ["M6", 99.900, 33.993], ["M6", 99.900, 39.393], ["M6", 99.900, 44.793], ["M6", 99.900, 50.193], ["M6", 99.900, 55.593], ["M6", 99.900, 60.993], ["M6", 99.900, 66.393], ["M6", 99.900, 71.793], ["M6", 105.300, 1.593], ["M6", 105.300, 6.993], ["M6", 105.300, 12.393], ["M6", 105.300, 17.793], ["M6", 105.300, 23.193], ["M6", 105.300, 28.593], ["M6", 105.300, 33.993], ["M6", 105.300, 39.393], ["M6", 105.300, 44.793], ["M6", 105.300, 50.193], ["M6", 105.300, 55.593], ["M6", 105.300, 60.993], ["M6", 105.300, 66.393], ["M6", 105.300, 71.793], ["M6", 110.700, 1.593], ["M6", 110.700, 6.993], ["M6", 110.700, 12.393], ["M6", 110.700, 17.793], ["M6", 110.700, 23.193], ["M6", 110.700, 28.593], ["M6", 110.700, 33.993], ["M6", 110.700, 39.393], ["M6", 110.700, 44.793], ["M6", 110.700, 50.193], ["M6", 110.700, 55.593], ["M6", 110.700, 60.993], ["M6", 110.700, 66.393], ["M6", 110.700, 71.793], ["M6", 116.100, 1.593], ["M6", 116.100, 6.993], ["M6", 116.100, 12.393], ["M6", 116.100, 17.793], ["M6", 116.100, 23.193], ["M6", 116.100, 28.593], ["M6", 116.100, 33.993], ["M6", 116.100, 39.393], ["M6", 116.100, 44.793], ["M6", 116.100, 50.193], ["M6", 116.100, 55.593], ["M6", 116.100, 60.993], ["M6", 116.100, 66.393], ["M6", 116.100, 71.793], ["M6", 121.500, 1.593], ["M6", 121.500, 6.993], ["M6", 121.500, 12.393], ["M6", 121.500, 17.793], ["M6", 121.500, 23.193], ["M6", 121.500, 28.593], ["M6", 121.500, 33.993], ["M6", 121.500, 39.393], ["M6", 121.500, 44.793], ["M6", 121.500, 50.193], ["M6", 121.500, 55.593], ["M6", 121.500, 60.993], ["M6", 121.500, 66.393], ["M6", 121.500, 71.793], ["M6", 126.900, 1.593], ["M6", 126.900, 6.993], ["M6", 126.900, 12.393], ["M6", 126.900, 17.793], ["M6", 126.900, 23.193], ["M6", 126.900, 28.593], ["M6", 126.900, 33.993], ["M6", 126.900, 39.393], ["M6", 126.900, 44.793], ["M6", 126.900, 50.193], ["M6", 126.900, 55.593], ["M6", 126.900, 60.993], ["M6", 126.900, 66.393], ["M6", 126.900, 71.793], ["M6", 132.300, 1.593], ["M6", 132.300, 6.993], ["M6", 132.300, 12.393], ["M6", 132.300, 17.793], ["M6", 132.300, 23.193], ["M6", 132.300, 28.593], ["M6", 132.300, 33.993], ["M6", 132.300, 39.393], ["M6", 132.300, 44.793], ["M6", 132.300, 50.193], ["M6", 132.300, 55.593], ["M6", 132.300, 60.993], ["M6", 132.300, 66.393], ["M6", 132.300, 71.793], ["M6", 137.700, 1.593], ["M6", 137.700, 6.993], ["M6", 137.700, 12.393], ["M6", 137.700, 17.793], ["M6", 137.700, 23.193], ["M6", 137.700, 28.593], ["M6", 137.700, 33.993], ["M6", 137.700, 39.393], ["M6", 137.700, 44.793], ["M6", 137.700, 50.193], ["M6", 137.700, 55.593], ["M6", 137.700, 60.993], ["M6", 137.700, 66.393], ["M6", 137.700, 71.793], ["M6", 143.100, 1.593], ["M6", 143.100, 6.993], ["M6", 143.100, 12.393], ["M6", 143.100, 17.793], ["M6", 143.100, 23.193], ["M6", 143.100, 28.593], ["M6", 143.100, 33.993], ["M6", 143.100, 39.393], ["M6", 143.100, 44.793], ["M6", 143.100, 50.193], ["M6", 143.100, 55.593], ["M6", 143.100, 60.993], ["M6", 143.100, 66.393], ["M6", 143.100, 71.793], ["M6", 148.500, 1.593], ["M6", 148.500, 6.993], ["M6", 148.500, 12.393], ["M6", 148.500, 17.793], ["M6", 148.500, 23.193], ["M6", 148.500, 28.593], ["M6", 148.500, 33.993], ["M6", 148.500, 39.393], ["M6", 148.500, 44.793], ["M6", 148.500, 50.193], ["M6", 148.500, 55.593], ["M6", 148.500, 60.993], ["M6", 148.500, 66.393], ["M6", 148.500, 71.793]]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide for every partition register, and none of the partition's writable registers is wider than 4 bits"
