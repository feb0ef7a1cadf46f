include = "signoff/voq_top.limits.toml"
name = "voq_top-$revision"
design = "designs/voq_top.json"

[vars]
revision = "base"

[[mode]]
name = "func"
sdc = ["constraints/voq_top_func.sdc", "constraints/voq_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top_shift.sdc", "constraints/voq_top_scan.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "voq_partition"
lef = "build/flow/voq_partition/views/voq_partition.lef"
lib = { slow = "build/flow/voq_partition/views/voq_partition_slow.lib", typical = "build/flow/voq_partition/views/voq_partition_typical.lib", fast = "build/flow/voq_partition/views/voq_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only the upper bit of HTRANS is decoded"

# Shift-mode port budgets, the functional ones at the shift clock; scan ports in both modes
[[timing.port]]
name = "arr*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dec*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dep*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "crd*"
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "ahb*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
