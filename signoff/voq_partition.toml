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
