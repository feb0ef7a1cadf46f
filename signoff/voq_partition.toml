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
sources.VDD = [["M6", 9.344, 1.977], ["M6", 9.344, 7.377], ["M6", 9.344, 12.777], ["M6", 9.344, 18.177], ["M6", 9.344, 23.577], ["M6", 9.344, 28.977], ["M6", 9.344, 34.377], ["M6", 9.344, 39.777], ["M6", 9.344, 45.177], ["M6", 9.344, 50.577], ["M6", 9.344, 55.977], ["M6", 9.344, 61.377], ["M6", 9.344, 66.777], ["M6", 9.344, 72.177], ["M6", 20.144, 1.977], ["M6", 20.144, 7.377], ["M6", 20.144, 12.777], ["M6", 20.144, 18.177], ["M6", 20.144, 23.577], ["M6", 20.144, 28.977], ["M6", 20.144, 34.377], ["M6", 20.144, 39.777], ["M6", 20.144, 45.177], ["M6", 20.144, 50.577], ["M6", 20.144, 55.977], ["M6", 20.144, 61.377], ["M6", 20.144, 66.777], ["M6", 20.144, 72.177], ["M6", 30.944, 1.977], ["M6", 30.944, 7.377], ["M6", 30.944, 12.777], ["M6", 30.944, 18.177], ["M6", 30.944, 23.577], ["M6", 30.944, 28.977], ["M6", 30.944, 34.377], ["M6", 30.944, 39.777], ["M6", 30.944, 45.177], ["M6", 30.944, 50.577], ["M6", 30.944, 55.977], ["M6", 30.944, 61.377], ["M6", 30.944, 66.777], ["M6", 30.944, 72.177], ["M6", 41.744, 1.977], ["M6", 41.744, 7.377], ["M6", 41.744, 12.777], ["M6", 41.744, 18.177], ["M6", 41.744, 23.577], ["M6", 41.744, 28.977], ["M6", 41.744, 34.377], ["M6", 41.744, 39.777], ["M6", 41.744, 45.177], ["M6", 41.744, 50.577], ["M6", 41.744, 55.977], ["M6", 41.744, 61.377], ["M6", 41.744, 66.777], ["M6", 41.744, 72.177], ["M6", 52.544, 1.977], ["M6", 52.544, 7.377], ["M6", 52.544, 12.777], ["M6", 52.544, 18.177], ["M6", 52.544, 23.577], ["M6", 52.544, 28.977], ["M6", 52.544, 34.377], ["M6", 52.544, 39.777], ["M6", 52.544, 45.177], ["M6", 52.544, 50.577], ["M6", 52.544, 55.977], ["M6", 52.544, 61.377], ["M6", 52.544, 66.777], ["M6", 52.544, 72.177], ["M6", 63.344, 1.977], ["M6", 63.344, 7.377], ["M6", 63.344, 12.777], ["M6", 63.344, 18.177], ["M6", 63.344, 23.577], ["M6", 63.344, 28.977], ["M6", 63.344, 34.377], ["M6", 63.344, 39.777], ["M6", 63.344, 45.177], ["M6", 63.344, 50.577], ["M6", 63.344, 55.977], ["M6", 63.344, 61.377], ["M6", 63.344, 66.777], ["M6", 63.344, 72.177], ["M6", 74.144, 1.977], ["M6", 74.144, 7.377], ["M6", 74.144, 12.777], ["M6", 74.144, 18.177], ["M6", 74.144, 23.577], ["M6", 74.144, 28.977], ["M6", 74.144, 34.377], ["M6", 74.144, 39.777], ["M6", 74.144, 45.177], ["M6", 74.144, 50.577], ["M6", 74.144, 55.977], ["M6", 74.144, 61.377], ["M6", 74.144, 66.777], ["M6", 74.144, 72.177], ["M6", 84.944, 1.977], ["M6", 84.944, 7.377], ["M6", 84.944, 12.777], ["M6", 84.944, 18.177], ["M6", 84.944, 23.577], ["M6", 84.944, 28.977], ["M6", 84.944, 34.377], ["M6", 84.944, 39.777], ["M6", 84.944, 45.177], ["M6", 84.944, 50.577], ["M6", 84.944, 55.977], ["M6", 84.944, 61.377], ["M6", 84.944, 66.777], ["M6", 84.944, 72.177], ["M6", 95.744, 1.977], ["M6", 95.744, 7.377], ["M6", 95.744, 12.777], ["M6", 95.744, 18.177], ["M6", 95.744, 23.577], ["M6", 95.744, 28.977], ["M6", 95.744, 34.377], ["M6", 95.744, 39.777], ["M6", 95.744, 45.177], ["M6", 95.744, 50.577], ["M6", 95.744, 55.977], ["M6", 95.744, 61.377], ["M6", 95.744, 66.777], ["M6", 95.744, 72.177], ["M6", 106.544, 1.977], ["M6", 106.544, 7.377], ["M6", 106.544, 12.777], ["M6", 106.544, 18.177], ["M6", 106.544, 23.577], ["M6", 106.544, 28.977], ["M6", 106.544, 34.377], ["M6", 106.544, 39.777], ["M6", 106.544, 45.177], ["M6", 106.544, 50.577], ["M6", 106.544, 55.977], ["M6", 106.544, 61.377], ["M6", 106.544, 66.777], ["M6", 106.544, 72.177], ["M6", 117.344, 1.977], ["M6", 117.344, 7.377], ["M6", 117.344, 12.777], ["M6", 117.344, 18.177], ["M6", 117.344, 23.577], ["M6", 117.344, 28.977], ["M6", 117.344, 34.377], ["M6", 117.344, 39.777], ["M6", 117.344, 45.177], ["M6", 117.344, 50.577], ["M6", 117.344, 55.977], ["M6", 117.344, 61.377], ["M6", 117.344, 66.777], ["M6", 117.344, 72.177], ["M6", 128.144, 1.977], ["M6", 128.144, 7.377], ["M6", 128.144, 12.777], ["M6", 128.144, 18.177], ["M6", 128.144, 23.577], ["M6", 128.144, 28.977], ["M6", 128.144, 34.377], ["M6", 128.144, 39.777], ["M6", 128.144, 45.177], ["M6", 128.144, 50.577], ["M6", 128.144, 55.977], ["M6", 128.144, 61.377], ["M6", 128.144, 66.777], ["M6", 128.144, 72.177], ["M6", 138.944, 1.977], ["M6", 138.944, 7.377], ["M6", 138.944, 12.777], ["M6", 138.944, 18.177], ["M6", 138.944, 23.577], ["M6", 138.944, 28.977], ["M6", 138.944, 34.377], ["M6", 138.944, 39.777], ["M6", 138.944, 45.177], ["M6", 138.944, 50.577], ["M6", 138.944, 55.977], ["M6", 138.944, 61.377], ["M6", 138.944, 66.777], ["M6", 138.944, 72.177], ["M6", 149.744, 1.977], ["M6", 149.744, 7.377], ["M6", 149.744, 12.777], ["M6", 149.744, 18.177], ["M6", 149.744, 23.577], ["M6", 149.744, 28.977], ["M6", 149.744, 34.377], ["M6", 149.744, 39.777], ["M6", 149.744, 45.177], ["M6", 149.744, 50.577], ["M6", 149.744, 55.977], ["M6", 149.744, 61.377], ["M6", 149.744, 66.777], ["M6", 149.744, 72.177]]
sources.VSS = [["M6", 8.480, 1.593], ["M6", 8.480, 6.993], ["M6", 8.480, 12.393], ["M6", 8.480, 17.793], ["M6", 8.480, 23.193], ["M6", 8.480, 28.593], ["M6", 8.480, 33.993], ["M6", 8.480, 39.393], ["M6", 8.480, 44.793], ["M6", 8.480, 50.193], ["M6", 8.480, 55.593], ["M6", 8.480, 60.993], ["M6", 8.480, 66.393], ["M6", 8.480, 71.793], ["M6", 19.280, 1.593], ["M6", 19.280, 6.993], ["M6", 19.280, 12.393], ["M6", 19.280, 17.793], ["M6", 19.280, 23.193], ["M6", 19.280, 28.593], ["M6", 19.280, 33.993], ["M6", 19.280, 39.393], ["M6", 19.280, 44.793], ["M6", 19.280, 50.193], ["M6", 19.280, 55.593], ["M6", 19.280, 60.993], ["M6", 19.280, 66.393], ["M6", 19.280, 71.793], ["M6", 30.080, 1.593], ["M6", 30.080, 6.993], ["M6", 30.080, 12.393], ["M6", 30.080, 17.793], ["M6", 30.080, 23.193], ["M6", 30.080, 28.593], ["M6", 30.080, 33.993], ["M6", 30.080, 39.393], ["M6", 30.080, 44.793], ["M6", 30.080, 50.193], ["M6", 30.080, 55.593], ["M6", 30.080, 60.993], ["M6", 30.080, 66.393], ["M6", 30.080, 71.793], ["M6", 40.880, 1.593], ["M6", 40.880, 6.993], ["M6", 40.880, 12.393], ["M6", 40.880, 17.793], ["M6", 40.880, 23.193], ["M6", 40.880, 28.593], ["M6", 40.880, 33.993], ["M6", 40.880, 39.393], ["M6", 40.880, 44.793], ["M6", 40.880, 50.193], ["M6", 40.880, 55.593], ["M6", 40.880, 60.993], ["M6", 40.880, 66.393], ["M6", 40.880, 71.793], ["M6", 51.680, 1.593], ["M6", 51.680, 6.993], ["M6", 51.680, 12.393], ["M6", 51.680, 17.793], ["M6", 51.680, 23.193], ["M6", 51.680, 28.593], ["M6", 51.680, 33.993], ["M6", 51.680, 39.393], ["M6", 51.680, 44.793], ["M6", 51.680, 50.193], ["M6", 51.680, 55.593], ["M6", 51.680, 60.993], ["M6", 51.680, 66.393], ["M6", 51.680, 71.793], ["M6", 62.480, 1.593], ["M6", 62.480, 6.993], ["M6", 62.480, 12.393], ["M6", 62.480, 17.793], ["M6", 62.480, 23.193], ["M6", 62.480, 28.593], ["M6", 62.480, 33.993], ["M6", 62.480, 39.393], ["M6", 62.480, 44.793], ["M6", 62.480, 50.193], ["M6", 62.480, 55.593], ["M6", 62.480, 60.993], ["M6", 62.480, 66.393], ["M6", 62.480, 71.793], ["M6", 73.280, 1.593], ["M6", 73.280, 6.993], ["M6", 73.280, 12.393], ["M6", 73.280, 17.793], ["M6", 73.280, 23.193], ["M6", 73.280, 28.593], ["M6", 73.280, 33.993], ["M6", 73.280, 39.393], ["M6", 73.280, 44.793], ["M6", 73.280, 50.193], ["M6", 73.280, 55.593], ["M6", 73.280, 60.993], ["M6", 73.280, 66.393], ["M6", 73.280, 71.793], ["M6", 84.080, 1.593], ["M6", 84.080, 6.993], ["M6", 84.080, 12.393], ["M6", 84.080, 17.793], ["M6", 84.080, 23.193], ["M6", 84.080, 28.593], ["M6", 84.080, 33.993], ["M6", 84.080, 39.393], ["M6", 84.080, 44.793], ["M6", 84.080, 50.193], ["M6", 84.080, 55.593], ["M6", 84.080, 60.993], ["M6", 84.080, 66.393], ["M6", 84.080, 71.793], ["M6", 94.880, 1.593], ["M6", 94.880, 6.993], ["M6", 94.880, 12.393], ["M6", 94.880, 17.793], ["M6", 94.880, 23.193], ["M6", 94.880, 28.593], ["M6", 94.880, 33.993], ["M6", 94.880, 39.393], ["M6", 94.880, 44.793], ["M6", 94.880, 50.193], ["M6", 94.880, 55.593], ["M6", 94.880, 60.993], ["M6", 94.880, 66.393], ["M6", 94.880, 71.793], ["M6", 105.680, 1.593], ["M6", 105.680, 6.993], ["M6", 105.680, 12.393], ["M6", 105.680, 17.793], ["M6", 105.680, 23.193], ["M6", 105.680, 28.593], ["M6", 105.680, 33.993], ["M6", 105.680, 39.393], ["M6", 105.680, 44.793], ["M6", 105.680, 50.193], ["M6", 105.680, 55.593], ["M6", 105.680, 60.993], ["M6", 105.680, 66.393], ["M6", 105.680, 71.793], ["M6", 116.480, 1.593], ["M6", 116.480, 6.993], ["M6", 116.480, 12.393], ["M6", 116.480, 17.793], ["M6", 116.480, 23.193], ["M6", 116.480, 28.593], ["M6", 116.480, 33.993], ["M6", 116.480, 39.393], ["M6", 116.480, 44.793], ["M6", 116.480, 50.193], ["M6", 116.480, 55.593], ["M6", 116.480, 60.993], ["M6", 116.480, 66.393], ["M6", 116.480, 71.793], ["M6", 127.280, 1.593], ["M6", 127.280, 6.993], ["M6", 127.280, 12.393], ["M6", 127.280, 17.793], ["M6", 127.280, 23.193], ["M6", 127.280, 28.593], ["M6", 127.280, 33.993], ["M6", 127.280, 39.393], ["M6", 127.280, 44.793], ["M6", 127.280, 50.193], ["M6", 127.280, 55.593], ["M6", 127.280, 60.993], ["M6", 127.280, 66.393], ["M6", 127.280, 71.793], ["M6", 138.080, 1.593], ["M6", 138.080, 6.993], ["M6", 138.080, 12.393], ["M6", 138.080, 17.793], ["M6", 138.080, 23.193], ["M6", 138.080, 28.593], ["M6", 138.080, 33.993], ["M6", 138.080, 39.393], ["M6", 138.080, 44.793], ["M6", 138.080, 50.193], ["M6", 138.080, 55.593], ["M6", 138.080, 60.993], ["M6", 138.080, 66.393], ["M6", 138.080, 71.793], ["M6", 148.880, 1.593], ["M6", 148.880, 6.993], ["M6", 148.880, 12.393], ["M6", 148.880, 17.793], ["M6", 148.880, 23.193], ["M6", 148.880, 28.593], ["M6", 148.880, 33.993], ["M6", 148.880, 39.393], ["M6", 148.880, 44.793], ["M6", 148.880, 50.193], ["M6", 148.880, 55.593], ["M6", 148.880, 60.993], ["M6", 148.880, 66.393], ["M6", 148.880, 71.793]]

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
