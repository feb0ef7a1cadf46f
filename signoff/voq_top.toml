include = "signoff/voq_top.limits.toml"
name = "voq_top-$revision"
design = "designs/voq_top.json"

[vars]
revision = "base"
views = "views"

[files]
synth = "build/flow/voq_top/synth/voq_top.v"
def = "build/flow/voq_top_eco/results/asap7/voq_top/base/6_final.def"
gds = "build/flow/voq_top_eco/results/asap7/voq_top/base/6_final.gds"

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
lef = "build/flow/voq_partition/$views/voq_partition.lef"
lib = { slow = "build/flow/voq_partition/$views/voq_partition_slow.lib", typical = "build/flow/voq_partition/$views/voq_partition_typical.lib", fast = "build/flow/voq_partition/$views/voq_partition_fast.lib" }
gds = "build/flow/voq_partition/results/asap7/voq_partition/base/6_final.gds"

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous fabric reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_rst_top_n"]
reason = "test-mode bypass of the core reset synchronizer; test_mode is held low in the functional mode, so the pin reaches this register only through the two synchronizer stages there"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_block.acknowledge", "u_register_block.reset_flag"]
reason = "the four-phase handshake's request and acknowledge levels and the stretched core reset flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_address", "u_ahb_slave.request_pipe", "u_ahb_slave.request_index"]
reason = "held by the AHB slave while its request is high; the register block takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.response_error", "u_register_block.response_data"]
reason = "held by the register block while its acknowledge is high; the slave takes them after the synchronized acknowledge"
