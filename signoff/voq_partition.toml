include = "signoff/voq_partition.limits.toml"
name = "voq_partition-$revision"
design = "designs/voq_partition.json"

[vars]
revision = "base"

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
