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

# The fabric reset is released synchronously, so it has the AHB-Lite budget
[[timing.port]]
name = "fabric_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]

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

# Feed points of the IR-drop check: bumps on a 40 um pitch for each rail, the two rails alternating
# along shared rows, each 16 um pad feeding the M9 straps of its rail that it covers. The sources
# lines are written by scripts/power_sources.tcl (make power-sources).
[power]
sources.VDD = [["M9", 23.280, 14.000], ["M9", 23.280, 20.000], ["M9", 23.280, 26.000], ["M9", 53.280, 14.000], ["M9", 53.280, 20.000], ["M9", 53.280, 26.000], ["M9", 98.280, 14.000], ["M9", 98.280, 20.000], ["M9", 98.280, 26.000], ["M9", 143.280, 14.000], ["M9", 143.280, 20.000], ["M9", 143.280, 26.000], ["M9", 173.280, 14.000], ["M9", 173.280, 20.000], ["M9", 173.280, 26.000], ["M9", 23.280, 54.000], ["M9", 23.280, 60.000], ["M9", 23.280, 66.000], ["M9", 53.280, 54.000], ["M9", 53.280, 60.000], ["M9", 53.280, 66.000], ["M9", 98.280, 54.000], ["M9", 98.280, 60.000], ["M9", 98.280, 66.000], ["M9", 143.280, 54.000], ["M9", 143.280, 60.000], ["M9", 143.280, 66.000], ["M9", 173.280, 54.000], ["M9", 173.280, 60.000], ["M9", 173.280, 66.000], ["M9", 23.280, 94.000], ["M9", 23.280, 100.000], ["M9", 23.280, 106.000], ["M9", 53.280, 94.000], ["M9", 53.280, 100.000], ["M9", 53.280, 106.000], ["M9", 98.280, 94.000], ["M9", 98.280, 100.000], ["M9", 98.280, 106.000], ["M9", 143.280, 94.000], ["M9", 143.280, 100.000], ["M9", 143.280, 106.000], ["M9", 173.280, 94.000], ["M9", 173.280, 100.000], ["M9", 173.280, 106.000], ["M9", 23.280, 134.000], ["M9", 23.280, 140.000], ["M9", 23.280, 146.000], ["M9", 53.280, 134.000], ["M9", 53.280, 140.000], ["M9", 53.280, 146.000], ["M9", 98.280, 134.000], ["M9", 98.280, 140.000], ["M9", 98.280, 146.000], ["M9", 143.280, 134.000], ["M9", 143.280, 140.000], ["M9", 143.280, 146.000], ["M9", 173.280, 134.000], ["M9", 173.280, 140.000], ["M9", 173.280, 146.000], ["M9", 23.280, 174.000], ["M9", 23.280, 180.000], ["M9", 23.280, 186.000], ["M9", 53.280, 174.000], ["M9", 53.280, 180.000], ["M9", 53.280, 186.000], ["M9", 98.280, 174.000], ["M9", 98.280, 180.000], ["M9", 98.280, 186.000], ["M9", 143.280, 174.000], ["M9", 143.280, 180.000], ["M9", 143.280, 186.000], ["M9", 173.280, 174.000], ["M9", 173.280, 180.000], ["M9", 173.280, 186.000], ["M9", 23.280, 214.000], ["M9", 23.280, 220.000], ["M9", 23.280, 226.000], ["M9", 53.280, 214.000], ["M9", 53.280, 220.000], ["M9", 53.280, 226.000], ["M9", 98.280, 214.000], ["M9", 98.280, 220.000], ["M9", 98.280, 226.000], ["M9", 143.280, 214.000], ["M9", 143.280, 220.000], ["M9", 143.280, 226.000], ["M9", 173.280, 214.000], ["M9", 173.280, 220.000], ["M9", 173.280, 226.000], ["M9", 23.280, 254.000], ["M9", 23.280, 260.000], ["M9", 23.280, 266.000], ["M9", 53.280, 254.000], ["M9", 53.280, 260.000], ["M9", 53.280, 266.000], ["M9", 98.280, 254.000], ["M9", 98.280, 260.000], ["M9", 98.280, 266.000], ["M9", 143.280, 254.000], ["M9", 143.280, 260.000], ["M9", 143.280, 266.000], ["M9", 173.280, 254.000], ["M9", 173.280, 260.000], ["M9", 173.280, 266.000], ["M9", 23.280, 294.000], ["M9", 23.280, 300.000], ["M9", 23.280, 306.000], ["M9", 53.280, 294.000], ["M9", 53.280, 300.000], ["M9", 53.280, 306.000], ["M9", 98.280, 294.000], ["M9", 98.280, 300.000], ["M9", 98.280, 306.000], ["M9", 143.280, 294.000], ["M9", 143.280, 300.000], ["M9", 143.280, 306.000], ["M9", 173.280, 294.000], ["M9", 173.280, 300.000], ["M9", 173.280, 306.000], ["M9", 23.280, 334.000], ["M9", 23.280, 340.000], ["M9", 23.280, 346.000], ["M9", 53.280, 334.000], ["M9", 53.280, 340.000], ["M9", 53.280, 346.000], ["M9", 98.280, 334.000], ["M9", 98.280, 340.000], ["M9", 98.280, 346.000], ["M9", 143.280, 334.000], ["M9", 143.280, 340.000], ["M9", 143.280, 346.000], ["M9", 173.280, 334.000], ["M9", 173.280, 340.000], ["M9", 173.280, 346.000], ["M9", 23.280, 374.000], ["M9", 23.280, 380.000], ["M9", 23.280, 386.000], ["M9", 53.280, 374.000], ["M9", 53.280, 380.000], ["M9", 53.280, 386.000], ["M9", 98.280, 374.000], ["M9", 98.280, 380.000], ["M9", 98.280, 386.000], ["M9", 143.280, 374.000], ["M9", 143.280, 380.000], ["M9", 143.280, 386.000], ["M9", 173.280, 374.000], ["M9", 173.280, 380.000], ["M9", 173.280, 386.000], ["M9", 23.280, 414.000], ["M9", 23.280, 420.000], ["M9", 23.280, 426.000], ["M9", 53.280, 414.000], ["M9", 53.280, 420.000], ["M9", 53.280, 426.000], ["M9", 98.280, 414.000], ["M9", 98.280, 420.000], ["M9", 98.280, 426.000], ["M9", 143.280, 414.000], ["M9", 143.280, 420.000], ["M9", 143.280, 426.000], ["M9", 173.280, 414.000], ["M9", 173.280, 420.000], ["M9", 173.280, 426.000], ["M9", 23.280, 454.000], ["M9", 23.280, 460.000], ["M9", 23.280, 466.000], ["M9", 53.280, 454.000], ["M9", 53.280, 460.000], ["M9", 53.280, 466.000], ["M9", 98.280, 454.000], ["M9", 98.280, 460.000], ["M9", 98.280, 466.000], ["M9", 143.280, 454.000], ["M9", 143.280, 460.000], ["M9", 143.280, 466.000], ["M9", 173.280, 454.000], ["M9", 173.280, 460.000], ["M9", 173.280, 466.000], ["M9", 23.280, 494.000], ["M9", 23.280, 500.000], ["M9", 23.280, 506.000], ["M9", 53.280, 494.000], ["M9", 53.280, 500.000], ["M9", 53.280, 506.000], ["M9", 98.280, 494.000], ["M9", 98.280, 500.000], ["M9", 98.280, 506.000], ["M9", 143.280, 494.000], ["M9", 143.280, 500.000], ["M9", 143.280, 506.000], ["M9", 173.280, 494.000], ["M9", 173.280, 500.000], ["M9", 173.280, 506.000], ["M9", 23.280, 534.000], ["M9", 23.280, 540.000], ["M9", 23.280, 546.000], ["M9", 53.280, 534.000], ["M9", 53.280, 540.000], ["M9", 53.280, 546.000], ["M9", 98.280, 534.000], ["M9", 98.280, 540.000], ["M9", 98.280, 546.000], ["M9", 143.280, 534.000], ["M9", 143.280, 540.000], ["M9", 143.280, 546.000], ["M9", 173.280, 534.000], ["M9", 173.280, 540.000], ["M9", 173.280, 546.000], ["M9", 23.280, 574.000], ["M9", 23.280, 580.000], ["M9", 23.280, 586.000], ["M9", 53.280, 574.000], ["M9", 53.280, 580.000], ["M9", 53.280, 586.000], ["M9", 98.280, 574.000], ["M9", 98.280, 580.000], ["M9", 98.280, 586.000], ["M9", 143.280, 574.000], ["M9", 143.280, 580.000], ["M9", 143.280, 586.000], ["M9", 173.280, 574.000], ["M9", 173.280, 580.000], ["M9", 173.280, 586.000], ["M9", 23.280, 614.000], ["M9", 23.280, 620.000], ["M9", 23.280, 626.000], ["M9", 53.280, 614.000], ["M9", 53.280, 620.000], ["M9", 53.280, 626.000], ["M9", 98.280, 614.000], ["M9", 98.280, 620.000], ["M9", 98.280, 626.000], ["M9", 143.280, 614.000], ["M9", 143.280, 620.000], ["M9", 143.280, 626.000], ["M9", 173.280, 614.000], ["M9", 173.280, 620.000], ["M9", 173.280, 626.000], ["M9", 23.280, 654.000], ["M9", 23.280, 660.000], ["M9", 23.280, 666.000], ["M9", 53.280, 654.000], ["M9", 53.280, 660.000], ["M9", 53.280, 666.000], ["M9", 98.280, 654.000], ["M9", 98.280, 660.000], ["M9", 98.280, 666.000], ["M9", 143.280, 654.000], ["M9", 143.280, 660.000], ["M9", 143.280, 666.000], ["M9", 173.280, 654.000], ["M9", 173.280, 660.000], ["M9", 173.280, 666.000], ["M9", 23.280, 694.000], ["M9", 23.280, 700.000], ["M9", 23.280, 706.000], ["M9", 53.280, 694.000], ["M9", 53.280, 700.000], ["M9", 53.280, 706.000], ["M9", 98.280, 694.000], ["M9", 98.280, 700.000], ["M9", 98.280, 706.000], ["M9", 143.280, 694.000], ["M9", 143.280, 700.000], ["M9", 143.280, 706.000], ["M9", 173.280, 694.000], ["M9", 173.280, 700.000], ["M9", 173.280, 706.000], ["M9", 23.280, 734.000], ["M9", 23.280, 740.000], ["M9", 23.280, 746.000], ["M9", 53.280, 734.000], ["M9", 53.280, 740.000], ["M9", 53.280, 746.000], ["M9", 98.280, 734.000], ["M9", 98.280, 740.000], ["M9", 98.280, 746.000], ["M9", 143.280, 734.000], ["M9", 143.280, 740.000], ["M9", 143.280, 746.000], ["M9", 173.280, 734.000], ["M9", 173.280, 740.000], ["M9", 173.280, 746.000]]
sources.VSS = [["M9", 35.080, 14.000], ["M9", 35.080, 20.000], ["M9", 35.080, 26.000], ["M9", 80.080, 14.000], ["M9", 80.080, 20.000], ["M9", 80.080, 26.000], ["M9", 125.080, 14.000], ["M9", 125.080, 20.000], ["M9", 125.080, 26.000], ["M9", 155.080, 14.000], ["M9", 155.080, 20.000], ["M9", 155.080, 26.000], ["M9", 35.080, 54.000], ["M9", 35.080, 60.000], ["M9", 35.080, 66.000], ["M9", 80.080, 54.000], ["M9", 80.080, 60.000], ["M9", 80.080, 66.000], ["M9", 125.080, 54.000], ["M9", 125.080, 60.000], ["M9", 125.080, 66.000], ["M9", 155.080, 54.000], ["M9", 155.080, 60.000], ["M9", 155.080, 66.000], ["M9", 35.080, 94.000], ["M9", 35.080, 100.000], ["M9", 35.080, 106.000], ["M9", 80.080, 94.000], ["M9", 80.080, 100.000], ["M9", 80.080, 106.000], ["M9", 125.080, 94.000], ["M9", 125.080, 100.000], ["M9", 125.080, 106.000], ["M9", 155.080, 94.000], ["M9", 155.080, 100.000], ["M9", 155.080, 106.000], ["M9", 35.080, 134.000], ["M9", 35.080, 140.000], ["M9", 35.080, 146.000], ["M9", 80.080, 134.000], ["M9", 80.080, 140.000], ["M9", 80.080, 146.000], ["M9", 125.080, 134.000], ["M9", 125.080, 140.000], ["M9", 125.080, 146.000], ["M9", 155.080, 134.000], ["M9", 155.080, 140.000], ["M9", 155.080, 146.000], ["M9", 35.080, 174.000], ["M9", 35.080, 180.000], ["M9", 35.080, 186.000], ["M9", 80.080, 174.000], ["M9", 80.080, 180.000], ["M9", 80.080, 186.000], ["M9", 125.080, 174.000], ["M9", 125.080, 180.000], ["M9", 125.080, 186.000], ["M9", 155.080, 174.000], ["M9", 155.080, 180.000], ["M9", 155.080, 186.000], ["M9", 35.080, 214.000], ["M9", 35.080, 220.000], ["M9", 35.080, 226.000], ["M9", 80.080, 214.000], ["M9", 80.080, 220.000], ["M9", 80.080, 226.000], ["M9", 125.080, 214.000], ["M9", 125.080, 220.000], ["M9", 125.080, 226.000], ["M9", 155.080, 214.000], ["M9", 155.080, 220.000], ["M9", 155.080, 226.000], ["M9", 35.080, 254.000], ["M9", 35.080, 260.000], ["M9", 35.080, 266.000], ["M9", 80.080, 254.000], ["M9", 80.080, 260.000], ["M9", 80.080, 266.000], ["M9", 125.080, 254.000], ["M9", 125.080, 260.000], ["M9", 125.080, 266.000], ["M9", 155.080, 254.000], ["M9", 155.080, 260.000], ["M9", 155.080, 266.000], ["M9", 35.080, 294.000], ["M9", 35.080, 300.000], ["M9", 35.080, 306.000], ["M9", 80.080, 294.000], ["M9", 80.080, 300.000], ["M9", 80.080, 306.000], ["M9", 125.080, 294.000], ["M9", 125.080, 300.000], ["M9", 125.080, 306.000], ["M9", 155.080, 294.000], ["M9", 155.080, 300.000], ["M9", 155.080, 306.000], ["M9", 35.080, 334.000], ["M9", 35.080, 340.000], ["M9", 35.080, 346.000], ["M9", 80.080, 334.000], ["M9", 80.080, 340.000], ["M9", 80.080, 346.000], ["M9", 125.080, 334.000], ["M9", 125.080, 340.000], ["M9", 125.080, 346.000], ["M9", 155.080, 334.000], ["M9", 155.080, 340.000], ["M9", 155.080, 346.000], ["M9", 35.080, 374.000], ["M9", 35.080, 380.000], ["M9", 35.080, 386.000], ["M9", 80.080, 374.000], ["M9", 80.080, 380.000], ["M9", 80.080, 386.000], ["M9", 125.080, 374.000], ["M9", 125.080, 380.000], ["M9", 125.080, 386.000], ["M9", 155.080, 374.000], ["M9", 155.080, 380.000], ["M9", 155.080, 386.000], ["M9", 35.080, 414.000], ["M9", 35.080, 420.000], ["M9", 35.080, 426.000], ["M9", 80.080, 414.000], ["M9", 80.080, 420.000], ["M9", 80.080, 426.000], ["M9", 125.080, 414.000], ["M9", 125.080, 420.000], ["M9", 125.080, 426.000], ["M9", 155.080, 414.000], ["M9", 155.080, 420.000], ["M9", 155.080, 426.000], ["M9", 35.080, 454.000], ["M9", 35.080, 460.000], ["M9", 35.080, 466.000], ["M9", 80.080, 454.000], ["M9", 80.080, 460.000], ["M9", 80.080, 466.000], ["M9", 125.080, 454.000], ["M9", 125.080, 460.000], ["M9", 125.080, 466.000], ["M9", 155.080, 454.000], ["M9", 155.080, 460.000], ["M9", 155.080, 466.000], ["M9", 35.080, 494.000], ["M9", 35.080, 500.000], ["M9", 35.080, 506.000], ["M9", 80.080, 494.000], ["M9", 80.080, 500.000], ["M9", 80.080, 506.000], ["M9", 125.080, 494.000], ["M9", 125.080, 500.000], ["M9", 125.080, 506.000], ["M9", 155.080, 494.000], ["M9", 155.080, 500.000], ["M9", 155.080, 506.000], ["M9", 35.080, 534.000], ["M9", 35.080, 540.000], ["M9", 35.080, 546.000], ["M9", 80.080, 534.000], ["M9", 80.080, 540.000], ["M9", 80.080, 546.000], ["M9", 125.080, 534.000], ["M9", 125.080, 540.000], ["M9", 125.080, 546.000], ["M9", 155.080, 534.000], ["M9", 155.080, 540.000], ["M9", 155.080, 546.000], ["M9", 35.080, 574.000], ["M9", 35.080, 580.000], ["M9", 35.080, 586.000], ["M9", 80.080, 574.000], ["M9", 80.080, 580.000], ["M9", 80.080, 586.000], ["M9", 125.080, 574.000], ["M9", 125.080, 580.000], ["M9", 125.080, 586.000], ["M9", 155.080, 574.000], ["M9", 155.080, 580.000], ["M9", 155.080, 586.000], ["M9", 35.080, 614.000], ["M9", 35.080, 620.000], ["M9", 35.080, 626.000], ["M9", 80.080, 614.000], ["M9", 80.080, 620.000], ["M9", 80.080, 626.000], ["M9", 125.080, 614.000], ["M9", 125.080, 620.000], ["M9", 125.080, 626.000], ["M9", 155.080, 614.000], ["M9", 155.080, 620.000], ["M9", 155.080, 626.000], ["M9", 35.080, 654.000], ["M9", 35.080, 660.000], ["M9", 35.080, 666.000], ["M9", 80.080, 654.000], ["M9", 80.080, 660.000], ["M9", 80.080, 666.000], ["M9", 125.080, 654.000], ["M9", 125.080, 660.000], ["M9", 125.080, 666.000], ["M9", 155.080, 654.000], ["M9", 155.080, 660.000], ["M9", 155.080, 666.000], ["M9", 35.080, 694.000], ["M9", 35.080, 700.000], ["M9", 35.080, 706.000], ["M9", 80.080, 694.000], ["M9", 80.080, 700.000], ["M9", 80.080, 706.000], ["M9", 125.080, 694.000], ["M9", 125.080, 700.000], ["M9", 125.080, 706.000], ["M9", 155.080, 694.000], ["M9", 155.080, 700.000], ["M9", 155.080, 706.000], ["M9", 35.080, 734.000], ["M9", 35.080, 740.000], ["M9", 35.080, 746.000], ["M9", 80.080, 734.000], ["M9", 80.080, 740.000], ["M9", 80.080, 746.000], ["M9", 125.080, 734.000], ["M9", 125.080, 740.000], ["M9", 125.080, 746.000], ["M9", 155.080, 734.000], ["M9", 155.080, 740.000], ["M9", 155.080, 746.000]]
