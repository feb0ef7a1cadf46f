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

# Feed points of the IR-drop check: bumps on a 40 um pitch for each rail, the two rails offset by
# half a pitch, each 16 um pad feeding the M9 straps of its rail that it covers. The sources lines
# are written by scripts/power_sources.tcl (make power-sources).
[power]
sources.VDD = [["M9", 23.280, 14.000], ["M9", 23.280, 20.000], ["M9", 23.280, 26.000], ["M9", 53.280, 14.000], ["M9", 53.280, 20.000], ["M9", 53.280, 26.000], ["M9", 98.280, 14.000], ["M9", 98.280, 20.000], ["M9", 98.280, 26.000], ["M9", 143.280, 14.000], ["M9", 143.280, 20.000], ["M9", 143.280, 26.000], ["M9", 173.280, 14.000], ["M9", 173.280, 20.000], ["M9", 173.280, 26.000], ["M9", 23.280, 54.000], ["M9", 23.280, 60.000], ["M9", 23.280, 66.000], ["M9", 53.280, 54.000], ["M9", 53.280, 60.000], ["M9", 53.280, 66.000], ["M9", 98.280, 54.000], ["M9", 98.280, 60.000], ["M9", 98.280, 66.000], ["M9", 143.280, 54.000], ["M9", 143.280, 60.000], ["M9", 143.280, 66.000], ["M9", 173.280, 54.000], ["M9", 173.280, 60.000], ["M9", 173.280, 66.000], ["M9", 23.280, 94.000], ["M9", 23.280, 100.000], ["M9", 23.280, 106.000], ["M9", 53.280, 94.000], ["M9", 53.280, 100.000], ["M9", 53.280, 106.000], ["M9", 98.280, 94.000], ["M9", 98.280, 100.000], ["M9", 98.280, 106.000], ["M9", 143.280, 94.000], ["M9", 143.280, 100.000], ["M9", 143.280, 106.000], ["M9", 173.280, 94.000], ["M9", 173.280, 100.000], ["M9", 173.280, 106.000], ["M9", 23.280, 134.000], ["M9", 23.280, 140.000], ["M9", 23.280, 146.000], ["M9", 53.280, 134.000], ["M9", 53.280, 140.000], ["M9", 53.280, 146.000], ["M9", 98.280, 134.000], ["M9", 98.280, 140.000], ["M9", 98.280, 146.000], ["M9", 143.280, 134.000], ["M9", 143.280, 140.000], ["M9", 143.280, 146.000], ["M9", 173.280, 134.000], ["M9", 173.280, 140.000], ["M9", 173.280, 146.000], ["M9", 23.280, 174.000], ["M9", 23.280, 180.000], ["M9", 23.280, 186.000], ["M9", 53.280, 174.000], ["M9", 53.280, 180.000], ["M9", 53.280, 186.000], ["M9", 98.280, 174.000], ["M9", 98.280, 180.000], ["M9", 98.280, 186.000], ["M9", 143.280, 174.000], ["M9", 143.280, 180.000], ["M9", 143.280, 186.000], ["M9", 173.280, 174.000], ["M9", 173.280, 180.000], ["M9", 173.280, 186.000], ["M9", 23.280, 214.000], ["M9", 23.280, 220.000], ["M9", 23.280, 226.000], ["M9", 53.280, 214.000], ["M9", 53.280, 220.000], ["M9", 53.280, 226.000], ["M9", 98.280, 214.000], ["M9", 98.280, 220.000], ["M9", 98.280, 226.000], ["M9", 143.280, 214.000], ["M9", 143.280, 220.000], ["M9", 143.280, 226.000], ["M9", 173.280, 214.000], ["M9", 173.280, 220.000], ["M9", 173.280, 226.000], ["M9", 23.280, 254.000], ["M9", 23.280, 260.000], ["M9", 23.280, 266.000], ["M9", 53.280, 254.000], ["M9", 53.280, 260.000], ["M9", 53.280, 266.000], ["M9", 98.280, 254.000], ["M9", 98.280, 260.000], ["M9", 98.280, 266.000], ["M9", 143.280, 254.000], ["M9", 143.280, 260.000], ["M9", 143.280, 266.000], ["M9", 173.280, 254.000], ["M9", 173.280, 260.000], ["M9", 173.280, 266.000], ["M9", 23.280, 294.000], ["M9", 23.280, 300.000], ["M9", 23.280, 306.000], ["M9", 53.280, 294.000], ["M9", 53.280, 300.000], ["M9", 53.280, 306.000], ["M9", 98.280, 294.000], ["M9", 98.280, 300.000], ["M9", 98.280, 306.000], ["M9", 143.280, 294.000], ["M9", 143.280, 300.000], ["M9", 143.280, 306.000], ["M9", 173.280, 294.000], ["M9", 173.280, 300.000], ["M9", 173.280, 306.000], ["M9", 23.280, 334.000], ["M9", 23.280, 340.000], ["M9", 23.280, 346.000], ["M9", 53.280, 334.000], ["M9", 53.280, 340.000], ["M9", 53.280, 346.000], ["M9", 98.280, 334.000], ["M9", 98.280, 340.000], ["M9", 98.280, 346.000], ["M9", 143.280, 334.000], ["M9", 143.280, 340.000], ["M9", 143.280, 346.000], ["M9", 173.280, 334.000], ["M9", 173.280, 340.000], ["M9", 173.280, 346.000], ["M9", 23.280, 374.000], ["M9", 23.280, 380.000], ["M9", 23.280, 386.000], ["M9", 53.280, 374.000], ["M9", 53.280, 380.000], ["M9", 53.280, 386.000], ["M9", 98.280, 374.000], ["M9", 98.280, 380.000], ["M9", 98.280, 386.000], ["M9", 143.280, 374.000], ["M9", 143.280, 380.000], ["M9", 143.280, 386.000], ["M9", 173.280, 374.000], ["M9", 173.280, 380.000], ["M9", 173.280, 386.000], ["M9", 23.280, 414.000], ["M9", 23.280, 420.000], ["M9", 23.280, 426.000], ["M9", 53.280, 414.000], ["M9", 53.280, 420.000], ["M9", 53.280, 426.000], ["M9", 98.280, 414.000], ["M9", 98.280, 420.000], ["M9", 98.280, 426.000], ["M9", 143.280, 414.000], ["M9", 143.280, 420.000], ["M9", 143.280, 426.000], ["M9", 173.280, 414.000], ["M9", 173.280, 420.000], ["M9", 173.280, 426.000], ["M9", 23.280, 454.000], ["M9", 23.280, 460.000], ["M9", 23.280, 466.000], ["M9", 53.280, 454.000], ["M9", 53.280, 460.000], ["M9", 53.280, 466.000], ["M9", 98.280, 454.000], ["M9", 98.280, 460.000], ["M9", 98.280, 466.000], ["M9", 143.280, 454.000], ["M9", 143.280, 460.000], ["M9", 143.280, 466.000], ["M9", 173.280, 454.000], ["M9", 173.280, 460.000], ["M9", 173.280, 466.000], ["M9", 23.280, 494.000], ["M9", 23.280, 500.000], ["M9", 23.280, 506.000], ["M9", 53.280, 494.000], ["M9", 53.280, 500.000], ["M9", 53.280, 506.000], ["M9", 98.280, 494.000], ["M9", 98.280, 500.000], ["M9", 98.280, 506.000], ["M9", 143.280, 494.000], ["M9", 143.280, 500.000], ["M9", 143.280, 506.000], ["M9", 173.280, 494.000], ["M9", 173.280, 500.000], ["M9", 173.280, 506.000], ["M9", 23.280, 534.000], ["M9", 23.280, 540.000], ["M9", 23.280, 546.000], ["M9", 53.280, 534.000], ["M9", 53.280, 540.000], ["M9", 53.280, 546.000], ["M9", 98.280, 534.000], ["M9", 98.280, 540.000], ["M9", 98.280, 546.000], ["M9", 143.280, 534.000], ["M9", 143.280, 540.000], ["M9", 143.280, 546.000], ["M9", 173.280, 534.000], ["M9", 173.280, 540.000], ["M9", 173.280, 546.000], ["M9", 23.280, 574.000], ["M9", 23.280, 580.000], ["M9", 23.280, 586.000], ["M9", 53.280, 574.000], ["M9", 53.280, 580.000], ["M9", 53.280, 586.000], ["M9", 98.280, 574.000], ["M9", 98.280, 580.000], ["M9", 98.280, 586.000], ["M9", 143.280, 574.000], ["M9", 143.280, 580.000], ["M9", 143.280, 586.000], ["M9", 173.280, 574.000], ["M9", 173.280, 580.000], ["M9", 173.280, 586.000], ["M9", 23.280, 614.000], ["M9", 23.280, 620.000], ["M9", 23.280, 626.000], ["M9", 53.280, 614.000], ["M9", 53.280, 620.000], ["M9", 53.280, 626.000], ["M9", 98.280, 614.000], ["M9", 98.280, 620.000], ["M9", 98.280, 626.000], ["M9", 143.280, 614.000], ["M9", 143.280, 620.000], ["M9", 143.280, 626.000], ["M9", 173.280, 614.000], ["M9", 173.280, 620.000], ["M9", 173.280, 626.000], ["M9", 23.280, 654.000], ["M9", 23.280, 660.000], ["M9", 23.280, 666.000], ["M9", 53.280, 654.000], ["M9", 53.280, 660.000], ["M9", 53.280, 666.000], ["M9", 98.280, 654.000], ["M9", 98.280, 660.000], ["M9", 98.280, 666.000], ["M9", 143.280, 654.000], ["M9", 143.280, 660.000], ["M9", 143.280, 666.000], ["M9", 173.280, 654.000], ["M9", 173.280, 660.000], ["M9", 173.280, 666.000], ["M9", 23.280, 694.000], ["M9", 23.280, 700.000], ["M9", 23.280, 706.000], ["M9", 53.280, 694.000], ["M9", 53.280, 700.000], ["M9", 53.280, 706.000], ["M9", 98.280, 694.000], ["M9", 98.280, 700.000], ["M9", 98.280, 706.000], ["M9", 143.280, 694.000], ["M9", 143.280, 700.000], ["M9", 143.280, 706.000], ["M9", 173.280, 694.000], ["M9", 173.280, 700.000], ["M9", 173.280, 706.000], ["M9", 23.280, 734.000], ["M9", 23.280, 740.000], ["M9", 23.280, 746.000], ["M9", 53.280, 734.000], ["M9", 53.280, 740.000], ["M9", 53.280, 746.000], ["M9", 98.280, 734.000], ["M9", 98.280, 740.000], ["M9", 98.280, 746.000], ["M9", 143.280, 734.000], ["M9", 143.280, 740.000], ["M9", 143.280, 746.000], ["M9", 173.280, 734.000], ["M9", 173.280, 740.000], ["M9", 173.280, 746.000]]
sources.VSS = [["M9", 35.080, 34.000], ["M9", 35.080, 40.000], ["M9", 35.080, 46.000], ["M9", 80.080, 34.000], ["M9", 80.080, 40.000], ["M9", 80.080, 46.000], ["M9", 125.080, 34.000], ["M9", 125.080, 40.000], ["M9", 125.080, 46.000], ["M9", 155.080, 34.000], ["M9", 155.080, 40.000], ["M9", 155.080, 46.000], ["M9", 35.080, 74.000], ["M9", 35.080, 80.000], ["M9", 35.080, 86.000], ["M9", 80.080, 74.000], ["M9", 80.080, 80.000], ["M9", 80.080, 86.000], ["M9", 125.080, 74.000], ["M9", 125.080, 80.000], ["M9", 125.080, 86.000], ["M9", 155.080, 74.000], ["M9", 155.080, 80.000], ["M9", 155.080, 86.000], ["M9", 35.080, 114.000], ["M9", 35.080, 120.000], ["M9", 35.080, 126.000], ["M9", 80.080, 114.000], ["M9", 80.080, 120.000], ["M9", 80.080, 126.000], ["M9", 125.080, 114.000], ["M9", 125.080, 120.000], ["M9", 125.080, 126.000], ["M9", 155.080, 114.000], ["M9", 155.080, 120.000], ["M9", 155.080, 126.000], ["M9", 35.080, 154.000], ["M9", 35.080, 160.000], ["M9", 35.080, 166.000], ["M9", 80.080, 154.000], ["M9", 80.080, 160.000], ["M9", 80.080, 166.000], ["M9", 125.080, 154.000], ["M9", 125.080, 160.000], ["M9", 125.080, 166.000], ["M9", 155.080, 154.000], ["M9", 155.080, 160.000], ["M9", 155.080, 166.000], ["M9", 35.080, 194.000], ["M9", 35.080, 200.000], ["M9", 35.080, 206.000], ["M9", 80.080, 194.000], ["M9", 80.080, 200.000], ["M9", 80.080, 206.000], ["M9", 125.080, 194.000], ["M9", 125.080, 200.000], ["M9", 125.080, 206.000], ["M9", 155.080, 194.000], ["M9", 155.080, 200.000], ["M9", 155.080, 206.000], ["M9", 35.080, 234.000], ["M9", 35.080, 240.000], ["M9", 35.080, 246.000], ["M9", 80.080, 234.000], ["M9", 80.080, 240.000], ["M9", 80.080, 246.000], ["M9", 125.080, 234.000], ["M9", 125.080, 240.000], ["M9", 125.080, 246.000], ["M9", 155.080, 234.000], ["M9", 155.080, 240.000], ["M9", 155.080, 246.000], ["M9", 35.080, 274.000], ["M9", 35.080, 280.000], ["M9", 35.080, 286.000], ["M9", 80.080, 274.000], ["M9", 80.080, 280.000], ["M9", 80.080, 286.000], ["M9", 125.080, 274.000], ["M9", 125.080, 280.000], ["M9", 125.080, 286.000], ["M9", 155.080, 274.000], ["M9", 155.080, 280.000], ["M9", 155.080, 286.000], ["M9", 35.080, 314.000], ["M9", 35.080, 320.000], ["M9", 35.080, 326.000], ["M9", 80.080, 314.000], ["M9", 80.080, 320.000], ["M9", 80.080, 326.000], ["M9", 125.080, 314.000], ["M9", 125.080, 320.000], ["M9", 125.080, 326.000], ["M9", 155.080, 314.000], ["M9", 155.080, 320.000], ["M9", 155.080, 326.000], ["M9", 35.080, 354.000], ["M9", 35.080, 360.000], ["M9", 35.080, 366.000], ["M9", 80.080, 354.000], ["M9", 80.080, 360.000], ["M9", 80.080, 366.000], ["M9", 125.080, 354.000], ["M9", 125.080, 360.000], ["M9", 125.080, 366.000], ["M9", 155.080, 354.000], ["M9", 155.080, 360.000], ["M9", 155.080, 366.000], ["M9", 35.080, 394.000], ["M9", 35.080, 400.000], ["M9", 35.080, 406.000], ["M9", 80.080, 394.000], ["M9", 80.080, 400.000], ["M9", 80.080, 406.000], ["M9", 125.080, 394.000], ["M9", 125.080, 400.000], ["M9", 125.080, 406.000], ["M9", 155.080, 394.000], ["M9", 155.080, 400.000], ["M9", 155.080, 406.000], ["M9", 35.080, 434.000], ["M9", 35.080, 440.000], ["M9", 35.080, 446.000], ["M9", 80.080, 434.000], ["M9", 80.080, 440.000], ["M9", 80.080, 446.000], ["M9", 125.080, 434.000], ["M9", 125.080, 440.000], ["M9", 125.080, 446.000], ["M9", 155.080, 434.000], ["M9", 155.080, 440.000], ["M9", 155.080, 446.000], ["M9", 35.080, 474.000], ["M9", 35.080, 480.000], ["M9", 35.080, 486.000], ["M9", 80.080, 474.000], ["M9", 80.080, 480.000], ["M9", 80.080, 486.000], ["M9", 125.080, 474.000], ["M9", 125.080, 480.000], ["M9", 125.080, 486.000], ["M9", 155.080, 474.000], ["M9", 155.080, 480.000], ["M9", 155.080, 486.000], ["M9", 35.080, 514.000], ["M9", 35.080, 520.000], ["M9", 35.080, 526.000], ["M9", 80.080, 514.000], ["M9", 80.080, 520.000], ["M9", 80.080, 526.000], ["M9", 125.080, 514.000], ["M9", 125.080, 520.000], ["M9", 125.080, 526.000], ["M9", 155.080, 514.000], ["M9", 155.080, 520.000], ["M9", 155.080, 526.000], ["M9", 35.080, 554.000], ["M9", 35.080, 560.000], ["M9", 35.080, 566.000], ["M9", 80.080, 554.000], ["M9", 80.080, 560.000], ["M9", 80.080, 566.000], ["M9", 125.080, 554.000], ["M9", 125.080, 560.000], ["M9", 125.080, 566.000], ["M9", 155.080, 554.000], ["M9", 155.080, 560.000], ["M9", 155.080, 566.000], ["M9", 35.080, 594.000], ["M9", 35.080, 600.000], ["M9", 35.080, 606.000], ["M9", 80.080, 594.000], ["M9", 80.080, 600.000], ["M9", 80.080, 606.000], ["M9", 125.080, 594.000], ["M9", 125.080, 600.000], ["M9", 125.080, 606.000], ["M9", 155.080, 594.000], ["M9", 155.080, 600.000], ["M9", 155.080, 606.000], ["M9", 35.080, 634.000], ["M9", 35.080, 640.000], ["M9", 35.080, 646.000], ["M9", 80.080, 634.000], ["M9", 80.080, 640.000], ["M9", 80.080, 646.000], ["M9", 125.080, 634.000], ["M9", 125.080, 640.000], ["M9", 125.080, 646.000], ["M9", 155.080, 634.000], ["M9", 155.080, 640.000], ["M9", 155.080, 646.000], ["M9", 35.080, 674.000], ["M9", 35.080, 680.000], ["M9", 35.080, 686.000], ["M9", 80.080, 674.000], ["M9", 80.080, 680.000], ["M9", 80.080, 686.000], ["M9", 125.080, 674.000], ["M9", 125.080, 680.000], ["M9", 125.080, 686.000], ["M9", 155.080, 674.000], ["M9", 155.080, 680.000], ["M9", 155.080, 686.000], ["M9", 35.080, 714.000], ["M9", 35.080, 720.000], ["M9", 35.080, 726.000], ["M9", 80.080, 714.000], ["M9", 80.080, 720.000], ["M9", 80.080, 726.000], ["M9", 125.080, 714.000], ["M9", 125.080, 720.000], ["M9", 125.080, 726.000], ["M9", 155.080, 714.000], ["M9", 155.080, 720.000], ["M9", 155.080, 726.000]]
