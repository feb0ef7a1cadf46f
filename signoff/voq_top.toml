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
reason = "loaded by the AHB slave only at the edge that raises its request and never reset, so they hold from before the register block can see the request until it has seen the request fall, a fabric reset included; the register block takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.response_error", "u_register_block.response_data"]
reason = "written by the register block only before it raises its acknowledge and never reset, so they hold until the slave has taken them, a core reset included; the slave takes them after the synchronized acknowledge"

# Feed points of the IR-drop check: bumps on a 40 um pitch for each rail, the two rails alternating
# along shared rows, each 16 um pad feeding the M9 straps of its rail that it covers. The sources
# lines are written by scripts/power_sources.tcl (make power-sources).
[power]
sources.VDD = [["M9", 24.080, 14.000], ["M9", 24.080, 20.000], ["M9", 24.080, 26.000], ["M9", 18.080, 14.000], ["M9", 18.080, 20.000], ["M9", 18.080, 26.000], ["M9", 66.080, 14.000], ["M9", 66.080, 20.000], ["M9", 66.080, 26.000], ["M9", 60.080, 14.000], ["M9", 60.080, 20.000], ["M9", 60.080, 26.000], ["M9", 54.080, 14.000], ["M9", 54.080, 20.000], ["M9", 54.080, 26.000], ["M9", 102.080, 14.000], ["M9", 102.080, 20.000], ["M9", 102.080, 26.000], ["M9", 96.080, 14.000], ["M9", 96.080, 20.000], ["M9", 96.080, 26.000], ["M9", 144.080, 14.000], ["M9", 144.080, 20.000], ["M9", 144.080, 26.000], ["M9", 138.080, 14.000], ["M9", 138.080, 20.000], ["M9", 138.080, 26.000], ["M9", 186.080, 14.000], ["M9", 186.080, 20.000], ["M9", 186.080, 26.000], ["M9", 180.080, 14.000], ["M9", 180.080, 20.000], ["M9", 180.080, 26.000], ["M9", 174.080, 14.000], ["M9", 174.080, 20.000], ["M9", 174.080, 26.000], ["M9", 24.080, 54.000], ["M9", 24.080, 60.000], ["M9", 24.080, 66.000], ["M9", 18.080, 54.000], ["M9", 18.080, 60.000], ["M9", 18.080, 66.000], ["M9", 66.080, 54.000], ["M9", 66.080, 60.000], ["M9", 66.080, 66.000], ["M9", 60.080, 54.000], ["M9", 60.080, 60.000], ["M9", 60.080, 66.000], ["M9", 54.080, 54.000], ["M9", 54.080, 60.000], ["M9", 54.080, 66.000], ["M9", 102.080, 54.000], ["M9", 102.080, 60.000], ["M9", 102.080, 66.000], ["M9", 96.080, 54.000], ["M9", 96.080, 60.000], ["M9", 96.080, 66.000], ["M9", 144.080, 54.000], ["M9", 144.080, 60.000], ["M9", 144.080, 66.000], ["M9", 138.080, 54.000], ["M9", 138.080, 60.000], ["M9", 138.080, 66.000], ["M9", 186.080, 54.000], ["M9", 186.080, 60.000], ["M9", 186.080, 66.000], ["M9", 180.080, 54.000], ["M9", 180.080, 60.000], ["M9", 180.080, 66.000], ["M9", 174.080, 54.000], ["M9", 174.080, 60.000], ["M9", 174.080, 66.000], ["M9", 24.080, 94.000], ["M9", 24.080, 100.000], ["M9", 24.080, 106.000], ["M9", 18.080, 94.000], ["M9", 18.080, 100.000], ["M9", 18.080, 106.000], ["M9", 66.080, 94.000], ["M9", 66.080, 100.000], ["M9", 66.080, 106.000], ["M9", 60.080, 94.000], ["M9", 60.080, 100.000], ["M9", 60.080, 106.000], ["M9", 54.080, 94.000], ["M9", 54.080, 100.000], ["M9", 54.080, 106.000], ["M9", 102.080, 94.000], ["M9", 102.080, 100.000], ["M9", 102.080, 106.000], ["M9", 96.080, 94.000], ["M9", 96.080, 100.000], ["M9", 96.080, 106.000], ["M9", 144.080, 94.000], ["M9", 144.080, 100.000], ["M9", 144.080, 106.000], ["M9", 138.080, 94.000], ["M9", 138.080, 100.000], ["M9", 138.080, 106.000], ["M9", 186.080, 94.000], ["M9", 186.080, 100.000], ["M9", 186.080, 106.000], ["M9", 180.080, 94.000], ["M9", 180.080, 100.000], ["M9", 180.080, 106.000], ["M9", 174.080, 94.000], ["M9", 174.080, 100.000], ["M9", 174.080, 106.000], ["M9", 24.080, 134.000], ["M9", 24.080, 140.000], ["M9", 24.080, 146.000], ["M9", 18.080, 134.000], ["M9", 18.080, 140.000], ["M9", 18.080, 146.000], ["M9", 66.080, 134.000], ["M9", 66.080, 140.000], ["M9", 66.080, 146.000], ["M9", 60.080, 134.000], ["M9", 60.080, 140.000], ["M9", 60.080, 146.000], ["M9", 54.080, 134.000], ["M9", 54.080, 140.000], ["M9", 54.080, 146.000], ["M9", 102.080, 134.000], ["M9", 102.080, 140.000], ["M9", 102.080, 146.000], ["M9", 96.080, 134.000], ["M9", 96.080, 140.000], ["M9", 96.080, 146.000], ["M9", 144.080, 134.000], ["M9", 144.080, 140.000], ["M9", 144.080, 146.000], ["M9", 138.080, 134.000], ["M9", 138.080, 140.000], ["M9", 138.080, 146.000], ["M9", 186.080, 134.000], ["M9", 186.080, 140.000], ["M9", 186.080, 146.000], ["M9", 180.080, 134.000], ["M9", 180.080, 140.000], ["M9", 180.080, 146.000], ["M9", 174.080, 134.000], ["M9", 174.080, 140.000], ["M9", 174.080, 146.000], ["M9", 24.080, 174.000], ["M9", 24.080, 180.000], ["M9", 24.080, 186.000], ["M9", 18.080, 174.000], ["M9", 18.080, 180.000], ["M9", 18.080, 186.000], ["M9", 66.080, 174.000], ["M9", 66.080, 180.000], ["M9", 66.080, 186.000], ["M9", 60.080, 174.000], ["M9", 60.080, 180.000], ["M9", 60.080, 186.000], ["M9", 54.080, 174.000], ["M9", 54.080, 180.000], ["M9", 54.080, 186.000], ["M9", 102.080, 174.000], ["M9", 102.080, 180.000], ["M9", 102.080, 186.000], ["M9", 96.080, 174.000], ["M9", 96.080, 180.000], ["M9", 96.080, 186.000], ["M9", 144.080, 174.000], ["M9", 144.080, 180.000], ["M9", 144.080, 186.000], ["M9", 138.080, 174.000], ["M9", 138.080, 180.000], ["M9", 138.080, 186.000], ["M9", 186.080, 174.000], ["M9", 186.080, 180.000], ["M9", 186.080, 186.000], ["M9", 180.080, 174.000], ["M9", 180.080, 180.000], ["M9", 180.080, 186.000], ["M9", 174.080, 174.000], ["M9", 174.080, 180.000], ["M9", 174.080, 186.000], ["M9", 24.080, 214.000], ["M9", 24.080, 220.000], ["M9", 24.080, 226.000], ["M9", 18.080, 214.000], ["M9", 18.080, 220.000], ["M9", 18.080, 226.000], ["M9", 66.080, 214.000], ["M9", 66.080, 220.000], ["M9", 66.080, 226.000], ["M9", 60.080, 214.000], ["M9", 60.080, 220.000], ["M9", 60.080, 226.000], ["M9", 54.080, 214.000], ["M9", 54.080, 220.000], ["M9", 54.080, 226.000], ["M9", 102.080, 214.000], ["M9", 102.080, 220.000], ["M9", 102.080, 226.000], ["M9", 96.080, 214.000], ["M9", 96.080, 220.000], ["M9", 96.080, 226.000], ["M9", 144.080, 214.000], ["M9", 144.080, 220.000], ["M9", 144.080, 226.000], ["M9", 138.080, 214.000], ["M9", 138.080, 220.000], ["M9", 138.080, 226.000], ["M9", 186.080, 214.000], ["M9", 186.080, 220.000], ["M9", 186.080, 226.000], ["M9", 180.080, 214.000], ["M9", 180.080, 220.000], ["M9", 180.080, 226.000], ["M9", 174.080, 214.000], ["M9", 174.080, 220.000], ["M9", 174.080, 226.000], ["M9", 24.080, 254.000], ["M9", 24.080, 260.000], ["M9", 24.080, 266.000], ["M9", 18.080, 254.000], ["M9", 18.080, 260.000], ["M9", 18.080, 266.000], ["M9", 66.080, 254.000], ["M9", 66.080, 260.000], ["M9", 66.080, 266.000], ["M9", 60.080, 254.000], ["M9", 60.080, 260.000], ["M9", 60.080, 266.000], ["M9", 54.080, 254.000], ["M9", 54.080, 260.000], ["M9", 54.080, 266.000], ["M9", 102.080, 254.000], ["M9", 102.080, 260.000], ["M9", 102.080, 266.000], ["M9", 96.080, 254.000], ["M9", 96.080, 260.000], ["M9", 96.080, 266.000], ["M9", 144.080, 254.000], ["M9", 144.080, 260.000], ["M9", 144.080, 266.000], ["M9", 138.080, 254.000], ["M9", 138.080, 260.000], ["M9", 138.080, 266.000], ["M9", 186.080, 254.000], ["M9", 186.080, 260.000], ["M9", 186.080, 266.000], ["M9", 180.080, 254.000], ["M9", 180.080, 260.000], ["M9", 180.080, 266.000], ["M9", 174.080, 254.000], ["M9", 174.080, 260.000], ["M9", 174.080, 266.000], ["M9", 24.080, 294.000], ["M9", 24.080, 300.000], ["M9", 24.080, 306.000], ["M9", 18.080, 294.000], ["M9", 18.080, 300.000], ["M9", 18.080, 306.000], ["M9", 66.080, 294.000], ["M9", 66.080, 300.000], ["M9", 66.080, 306.000], ["M9", 60.080, 294.000], ["M9", 60.080, 300.000], ["M9", 60.080, 306.000], ["M9", 54.080, 294.000], ["M9", 54.080, 300.000], ["M9", 54.080, 306.000], ["M9", 102.080, 294.000], ["M9", 102.080, 300.000], ["M9", 102.080, 306.000], ["M9", 96.080, 294.000], ["M9", 96.080, 300.000], ["M9", 96.080, 306.000], ["M9", 144.080, 294.000], ["M9", 144.080, 300.000], ["M9", 144.080, 306.000], ["M9", 138.080, 294.000], ["M9", 138.080, 300.000], ["M9", 138.080, 306.000], ["M9", 186.080, 294.000], ["M9", 186.080, 300.000], ["M9", 186.080, 306.000], ["M9", 180.080, 294.000], ["M9", 180.080, 300.000], ["M9", 180.080, 306.000], ["M9", 174.080, 294.000], ["M9", 174.080, 300.000], ["M9", 174.080, 306.000], ["M9", 24.080, 334.000], ["M9", 24.080, 340.000], ["M9", 24.080, 346.000], ["M9", 18.080, 334.000], ["M9", 18.080, 340.000], ["M9", 18.080, 346.000], ["M9", 66.080, 334.000], ["M9", 66.080, 340.000], ["M9", 66.080, 346.000], ["M9", 60.080, 334.000], ["M9", 60.080, 340.000], ["M9", 60.080, 346.000], ["M9", 54.080, 334.000], ["M9", 54.080, 340.000], ["M9", 54.080, 346.000], ["M9", 102.080, 334.000], ["M9", 102.080, 340.000], ["M9", 102.080, 346.000], ["M9", 96.080, 334.000], ["M9", 96.080, 340.000], ["M9", 96.080, 346.000], ["M9", 144.080, 334.000], ["M9", 144.080, 340.000], ["M9", 144.080, 346.000], ["M9", 138.080, 334.000], ["M9", 138.080, 340.000], ["M9", 138.080, 346.000], ["M9", 186.080, 334.000], ["M9", 186.080, 340.000], ["M9", 186.080, 346.000], ["M9", 180.080, 334.000], ["M9", 180.080, 340.000], ["M9", 180.080, 346.000], ["M9", 174.080, 334.000], ["M9", 174.080, 340.000], ["M9", 174.080, 346.000], ["M9", 24.080, 374.000], ["M9", 24.080, 380.000], ["M9", 24.080, 386.000], ["M9", 18.080, 374.000], ["M9", 18.080, 380.000], ["M9", 18.080, 386.000], ["M9", 66.080, 374.000], ["M9", 66.080, 380.000], ["M9", 66.080, 386.000], ["M9", 60.080, 374.000], ["M9", 60.080, 380.000], ["M9", 60.080, 386.000], ["M9", 54.080, 374.000], ["M9", 54.080, 380.000], ["M9", 54.080, 386.000], ["M9", 102.080, 374.000], ["M9", 102.080, 380.000], ["M9", 102.080, 386.000], ["M9", 96.080, 374.000], ["M9", 96.080, 380.000], ["M9", 96.080, 386.000], ["M9", 144.080, 374.000], ["M9", 144.080, 380.000], ["M9", 144.080, 386.000], ["M9", 138.080, 374.000], ["M9", 138.080, 380.000], ["M9", 138.080, 386.000], ["M9", 186.080, 374.000], ["M9", 186.080, 380.000], ["M9", 186.080, 386.000], ["M9", 180.080, 374.000], ["M9", 180.080, 380.000], ["M9", 180.080, 386.000], ["M9", 174.080, 374.000], ["M9", 174.080, 380.000], ["M9", 174.080, 386.000], ["M9", 24.080, 414.000], ["M9", 24.080, 420.000], ["M9", 24.080, 426.000], ["M9", 18.080, 414.000], ["M9", 18.080, 420.000], ["M9", 18.080, 426.000], ["M9", 66.080, 414.000], ["M9", 66.080, 420.000], ["M9", 66.080, 426.000], ["M9", 60.080, 414.000], ["M9", 60.080, 420.000], ["M9", 60.080, 426.000], ["M9", 54.080, 414.000], ["M9", 54.080, 420.000], ["M9", 54.080, 426.000], ["M9", 102.080, 414.000], ["M9", 102.080, 420.000], ["M9", 102.080, 426.000], ["M9", 96.080, 414.000], ["M9", 96.080, 420.000], ["M9", 96.080, 426.000], ["M9", 144.080, 414.000], ["M9", 144.080, 420.000], ["M9", 144.080, 426.000], ["M9", 138.080, 414.000], ["M9", 138.080, 420.000], ["M9", 138.080, 426.000], ["M9", 186.080, 414.000], ["M9", 186.080, 420.000], ["M9", 186.080, 426.000], ["M9", 180.080, 414.000], ["M9", 180.080, 420.000], ["M9", 180.080, 426.000], ["M9", 174.080, 414.000], ["M9", 174.080, 420.000], ["M9", 174.080, 426.000], ["M9", 24.080, 454.000], ["M9", 24.080, 460.000], ["M9", 24.080, 466.000], ["M9", 18.080, 454.000], ["M9", 18.080, 460.000], ["M9", 18.080, 466.000], ["M9", 66.080, 454.000], ["M9", 66.080, 460.000], ["M9", 66.080, 466.000], ["M9", 60.080, 454.000], ["M9", 60.080, 460.000], ["M9", 60.080, 466.000], ["M9", 54.080, 454.000], ["M9", 54.080, 460.000], ["M9", 54.080, 466.000], ["M9", 102.080, 454.000], ["M9", 102.080, 460.000], ["M9", 102.080, 466.000], ["M9", 96.080, 454.000], ["M9", 96.080, 460.000], ["M9", 96.080, 466.000], ["M9", 144.080, 454.000], ["M9", 144.080, 460.000], ["M9", 144.080, 466.000], ["M9", 138.080, 454.000], ["M9", 138.080, 460.000], ["M9", 138.080, 466.000], ["M9", 186.080, 454.000], ["M9", 186.080, 460.000], ["M9", 186.080, 466.000], ["M9", 180.080, 454.000], ["M9", 180.080, 460.000], ["M9", 180.080, 466.000], ["M9", 174.080, 454.000], ["M9", 174.080, 460.000], ["M9", 174.080, 466.000], ["M9", 24.080, 494.000], ["M9", 24.080, 500.000], ["M9", 24.080, 506.000], ["M9", 18.080, 494.000], ["M9", 18.080, 500.000], ["M9", 18.080, 506.000], ["M9", 66.080, 494.000], ["M9", 66.080, 500.000], ["M9", 66.080, 506.000], ["M9", 60.080, 494.000], ["M9", 60.080, 500.000], ["M9", 60.080, 506.000], ["M9", 54.080, 494.000], ["M9", 54.080, 500.000], ["M9", 54.080, 506.000], ["M9", 102.080, 494.000], ["M9", 102.080, 500.000], ["M9", 102.080, 506.000], ["M9", 96.080, 494.000], ["M9", 96.080, 500.000], ["M9", 96.080, 506.000], ["M9", 144.080, 494.000], ["M9", 144.080, 500.000], ["M9", 144.080, 506.000], ["M9", 138.080, 494.000], ["M9", 138.080, 500.000], ["M9", 138.080, 506.000], ["M9", 186.080, 494.000], ["M9", 186.080, 500.000], ["M9", 186.080, 506.000], ["M9", 180.080, 494.000], ["M9", 180.080, 500.000], ["M9", 180.080, 506.000], ["M9", 174.080, 494.000], ["M9", 174.080, 500.000], ["M9", 174.080, 506.000], ["M9", 24.080, 534.000], ["M9", 24.080, 540.000], ["M9", 24.080, 546.000], ["M9", 18.080, 534.000], ["M9", 18.080, 540.000], ["M9", 18.080, 546.000], ["M9", 66.080, 534.000], ["M9", 66.080, 540.000], ["M9", 66.080, 546.000], ["M9", 60.080, 534.000], ["M9", 60.080, 540.000], ["M9", 60.080, 546.000], ["M9", 54.080, 534.000], ["M9", 54.080, 540.000], ["M9", 54.080, 546.000], ["M9", 102.080, 534.000], ["M9", 102.080, 540.000], ["M9", 102.080, 546.000], ["M9", 96.080, 534.000], ["M9", 96.080, 540.000], ["M9", 96.080, 546.000], ["M9", 144.080, 534.000], ["M9", 144.080, 540.000], ["M9", 144.080, 546.000], ["M9", 138.080, 534.000], ["M9", 138.080, 540.000], ["M9", 138.080, 546.000], ["M9", 186.080, 534.000], ["M9", 186.080, 540.000], ["M9", 186.080, 546.000], ["M9", 180.080, 534.000], ["M9", 180.080, 540.000], ["M9", 180.080, 546.000], ["M9", 174.080, 534.000], ["M9", 174.080, 540.000], ["M9", 174.080, 546.000], ["M9", 24.080, 574.000], ["M9", 24.080, 580.000], ["M9", 24.080, 586.000], ["M9", 18.080, 574.000], ["M9", 18.080, 580.000], ["M9", 18.080, 586.000], ["M9", 66.080, 574.000], ["M9", 66.080, 580.000], ["M9", 66.080, 586.000], ["M9", 60.080, 574.000], ["M9", 60.080, 580.000], ["M9", 60.080, 586.000], ["M9", 54.080, 574.000], ["M9", 54.080, 580.000], ["M9", 54.080, 586.000], ["M9", 102.080, 574.000], ["M9", 102.080, 580.000], ["M9", 102.080, 586.000], ["M9", 96.080, 574.000], ["M9", 96.080, 580.000], ["M9", 96.080, 586.000], ["M9", 144.080, 574.000], ["M9", 144.080, 580.000], ["M9", 144.080, 586.000], ["M9", 138.080, 574.000], ["M9", 138.080, 580.000], ["M9", 138.080, 586.000], ["M9", 186.080, 574.000], ["M9", 186.080, 580.000], ["M9", 186.080, 586.000], ["M9", 180.080, 574.000], ["M9", 180.080, 580.000], ["M9", 180.080, 586.000], ["M9", 174.080, 574.000], ["M9", 174.080, 580.000], ["M9", 174.080, 586.000], ["M9", 24.080, 614.000], ["M9", 24.080, 620.000], ["M9", 24.080, 626.000], ["M9", 18.080, 614.000], ["M9", 18.080, 620.000], ["M9", 18.080, 626.000], ["M9", 66.080, 614.000], ["M9", 66.080, 620.000], ["M9", 66.080, 626.000], ["M9", 60.080, 614.000], ["M9", 60.080, 620.000], ["M9", 60.080, 626.000], ["M9", 54.080, 614.000], ["M9", 54.080, 620.000], ["M9", 54.080, 626.000], ["M9", 102.080, 614.000], ["M9", 102.080, 620.000], ["M9", 102.080, 626.000], ["M9", 96.080, 614.000], ["M9", 96.080, 620.000], ["M9", 96.080, 626.000], ["M9", 144.080, 614.000], ["M9", 144.080, 620.000], ["M9", 144.080, 626.000], ["M9", 138.080, 614.000], ["M9", 138.080, 620.000], ["M9", 138.080, 626.000], ["M9", 186.080, 614.000], ["M9", 186.080, 620.000], ["M9", 186.080, 626.000], ["M9", 180.080, 614.000], ["M9", 180.080, 620.000], ["M9", 180.080, 626.000], ["M9", 174.080, 614.000], ["M9", 174.080, 620.000], ["M9", 174.080, 626.000], ["M9", 24.080, 654.000], ["M9", 24.080, 660.000], ["M9", 24.080, 666.000], ["M9", 18.080, 654.000], ["M9", 18.080, 660.000], ["M9", 18.080, 666.000], ["M9", 66.080, 654.000], ["M9", 66.080, 660.000], ["M9", 66.080, 666.000], ["M9", 60.080, 654.000], ["M9", 60.080, 660.000], ["M9", 60.080, 666.000], ["M9", 54.080, 654.000], ["M9", 54.080, 660.000], ["M9", 54.080, 666.000], ["M9", 102.080, 654.000], ["M9", 102.080, 660.000], ["M9", 102.080, 666.000], ["M9", 96.080, 654.000], ["M9", 96.080, 660.000], ["M9", 96.080, 666.000], ["M9", 144.080, 654.000], ["M9", 144.080, 660.000], ["M9", 144.080, 666.000], ["M9", 138.080, 654.000], ["M9", 138.080, 660.000], ["M9", 138.080, 666.000], ["M9", 186.080, 654.000], ["M9", 186.080, 660.000], ["M9", 186.080, 666.000], ["M9", 180.080, 654.000], ["M9", 180.080, 660.000], ["M9", 180.080, 666.000], ["M9", 174.080, 654.000], ["M9", 174.080, 660.000], ["M9", 174.080, 666.000], ["M9", 24.080, 694.000], ["M9", 24.080, 700.000], ["M9", 24.080, 706.000], ["M9", 18.080, 694.000], ["M9", 18.080, 700.000], ["M9", 18.080, 706.000], ["M9", 66.080, 694.000], ["M9", 66.080, 700.000], ["M9", 66.080, 706.000], ["M9", 60.080, 694.000], ["M9", 60.080, 700.000], ["M9", 60.080, 706.000], ["M9", 54.080, 694.000], ["M9", 54.080, 700.000], ["M9", 54.080, 706.000], ["M9", 102.080, 694.000], ["M9", 102.080, 700.000], ["M9", 102.080, 706.000], ["M9", 96.080, 694.000], ["M9", 96.080, 700.000], ["M9", 96.080, 706.000], ["M9", 144.080, 694.000], ["M9", 144.080, 700.000], ["M9", 144.080, 706.000], ["M9", 138.080, 694.000], ["M9", 138.080, 700.000], ["M9", 138.080, 706.000], ["M9", 186.080, 694.000], ["M9", 186.080, 700.000], ["M9", 186.080, 706.000], ["M9", 180.080, 694.000], ["M9", 180.080, 700.000], ["M9", 180.080, 706.000], ["M9", 174.080, 694.000], ["M9", 174.080, 700.000], ["M9", 174.080, 706.000], ["M9", 24.080, 734.000], ["M9", 24.080, 740.000], ["M9", 24.080, 746.000], ["M9", 18.080, 734.000], ["M9", 18.080, 740.000], ["M9", 18.080, 746.000], ["M9", 66.080, 734.000], ["M9", 66.080, 740.000], ["M9", 66.080, 746.000], ["M9", 60.080, 734.000], ["M9", 60.080, 740.000], ["M9", 60.080, 746.000], ["M9", 54.080, 734.000], ["M9", 54.080, 740.000], ["M9", 54.080, 746.000], ["M9", 102.080, 734.000], ["M9", 102.080, 740.000], ["M9", 102.080, 746.000], ["M9", 96.080, 734.000], ["M9", 96.080, 740.000], ["M9", 96.080, 746.000], ["M9", 144.080, 734.000], ["M9", 144.080, 740.000], ["M9", 144.080, 746.000], ["M9", 138.080, 734.000], ["M9", 138.080, 740.000], ["M9", 138.080, 746.000], ["M9", 186.080, 734.000], ["M9", 186.080, 740.000], ["M9", 186.080, 746.000], ["M9", 180.080, 734.000], ["M9", 180.080, 740.000], ["M9", 180.080, 746.000], ["M9", 174.080, 734.000], ["M9", 174.080, 740.000], ["M9", 174.080, 746.000]]
sources.VSS = [["M9", 45.080, 14.000], ["M9", 45.080, 20.000], ["M9", 45.080, 26.000], ["M9", 39.080, 14.000], ["M9", 39.080, 20.000], ["M9", 39.080, 26.000], ["M9", 33.080, 14.000], ["M9", 33.080, 20.000], ["M9", 33.080, 26.000], ["M9", 87.080, 14.000], ["M9", 87.080, 20.000], ["M9", 87.080, 26.000], ["M9", 81.080, 14.000], ["M9", 81.080, 20.000], ["M9", 81.080, 26.000], ["M9", 75.080, 14.000], ["M9", 75.080, 20.000], ["M9", 75.080, 26.000], ["M9", 123.080, 14.000], ["M9", 123.080, 20.000], ["M9", 123.080, 26.000], ["M9", 117.080, 14.000], ["M9", 117.080, 20.000], ["M9", 117.080, 26.000], ["M9", 165.080, 14.000], ["M9", 165.080, 20.000], ["M9", 165.080, 26.000], ["M9", 159.080, 14.000], ["M9", 159.080, 20.000], ["M9", 159.080, 26.000], ["M9", 153.080, 14.000], ["M9", 153.080, 20.000], ["M9", 153.080, 26.000], ["M9", 45.080, 54.000], ["M9", 45.080, 60.000], ["M9", 45.080, 66.000], ["M9", 39.080, 54.000], ["M9", 39.080, 60.000], ["M9", 39.080, 66.000], ["M9", 33.080, 54.000], ["M9", 33.080, 60.000], ["M9", 33.080, 66.000], ["M9", 87.080, 54.000], ["M9", 87.080, 60.000], ["M9", 87.080, 66.000], ["M9", 81.080, 54.000], ["M9", 81.080, 60.000], ["M9", 81.080, 66.000], ["M9", 75.080, 54.000], ["M9", 75.080, 60.000], ["M9", 75.080, 66.000], ["M9", 123.080, 54.000], ["M9", 123.080, 60.000], ["M9", 123.080, 66.000], ["M9", 117.080, 54.000], ["M9", 117.080, 60.000], ["M9", 117.080, 66.000], ["M9", 165.080, 54.000], ["M9", 165.080, 60.000], ["M9", 165.080, 66.000], ["M9", 159.080, 54.000], ["M9", 159.080, 60.000], ["M9", 159.080, 66.000], ["M9", 153.080, 54.000], ["M9", 153.080, 60.000], ["M9", 153.080, 66.000], ["M9", 45.080, 94.000], ["M9", 45.080, 100.000], ["M9", 45.080, 106.000], ["M9", 39.080, 94.000], ["M9", 39.080, 100.000], ["M9", 39.080, 106.000], ["M9", 33.080, 94.000], ["M9", 33.080, 100.000], ["M9", 33.080, 106.000], ["M9", 87.080, 94.000], ["M9", 87.080, 100.000], ["M9", 87.080, 106.000], ["M9", 81.080, 94.000], ["M9", 81.080, 100.000], ["M9", 81.080, 106.000], ["M9", 75.080, 94.000], ["M9", 75.080, 100.000], ["M9", 75.080, 106.000], ["M9", 123.080, 94.000], ["M9", 123.080, 100.000], ["M9", 123.080, 106.000], ["M9", 117.080, 94.000], ["M9", 117.080, 100.000], ["M9", 117.080, 106.000], ["M9", 165.080, 94.000], ["M9", 165.080, 100.000], ["M9", 165.080, 106.000], ["M9", 159.080, 94.000], ["M9", 159.080, 100.000], ["M9", 159.080, 106.000], ["M9", 153.080, 94.000], ["M9", 153.080, 100.000], ["M9", 153.080, 106.000], ["M9", 45.080, 134.000], ["M9", 45.080, 140.000], ["M9", 45.080, 146.000], ["M9", 39.080, 134.000], ["M9", 39.080, 140.000], ["M9", 39.080, 146.000], ["M9", 33.080, 134.000], ["M9", 33.080, 140.000], ["M9", 33.080, 146.000], ["M9", 87.080, 134.000], ["M9", 87.080, 140.000], ["M9", 87.080, 146.000], ["M9", 81.080, 134.000], ["M9", 81.080, 140.000], ["M9", 81.080, 146.000], ["M9", 75.080, 134.000], ["M9", 75.080, 140.000], ["M9", 75.080, 146.000], ["M9", 123.080, 134.000], ["M9", 123.080, 140.000], ["M9", 123.080, 146.000], ["M9", 117.080, 134.000], ["M9", 117.080, 140.000], ["M9", 117.080, 146.000], ["M9", 165.080, 134.000], ["M9", 165.080, 140.000], ["M9", 165.080, 146.000], ["M9", 159.080, 134.000], ["M9", 159.080, 140.000], ["M9", 159.080, 146.000], ["M9", 153.080, 134.000], ["M9", 153.080, 140.000], ["M9", 153.080, 146.000], ["M9", 45.080, 174.000], ["M9", 45.080, 180.000], ["M9", 45.080, 186.000], ["M9", 39.080, 174.000], ["M9", 39.080, 180.000], ["M9", 39.080, 186.000], ["M9", 33.080, 174.000], ["M9", 33.080, 180.000], ["M9", 33.080, 186.000], ["M9", 87.080, 174.000], ["M9", 87.080, 180.000], ["M9", 87.080, 186.000], ["M9", 81.080, 174.000], ["M9", 81.080, 180.000], ["M9", 81.080, 186.000], ["M9", 75.080, 174.000], ["M9", 75.080, 180.000], ["M9", 75.080, 186.000], ["M9", 123.080, 174.000], ["M9", 123.080, 180.000], ["M9", 123.080, 186.000], ["M9", 117.080, 174.000], ["M9", 117.080, 180.000], ["M9", 117.080, 186.000], ["M9", 165.080, 174.000], ["M9", 165.080, 180.000], ["M9", 165.080, 186.000], ["M9", 159.080, 174.000], ["M9", 159.080, 180.000], ["M9", 159.080, 186.000], ["M9", 153.080, 174.000], ["M9", 153.080, 180.000], ["M9", 153.080, 186.000], ["M9", 45.080, 214.000], ["M9", 45.080, 220.000], ["M9", 45.080, 226.000], ["M9", 39.080, 214.000], ["M9", 39.080, 220.000], ["M9", 39.080, 226.000], ["M9", 33.080, 214.000], ["M9", 33.080, 220.000], ["M9", 33.080, 226.000], ["M9", 87.080, 214.000], ["M9", 87.080, 220.000], ["M9", 87.080, 226.000], ["M9", 81.080, 214.000], ["M9", 81.080, 220.000], ["M9", 81.080, 226.000], ["M9", 75.080, 214.000], ["M9", 75.080, 220.000], ["M9", 75.080, 226.000], ["M9", 123.080, 214.000], ["M9", 123.080, 220.000], ["M9", 123.080, 226.000], ["M9", 117.080, 214.000], ["M9", 117.080, 220.000], ["M9", 117.080, 226.000], ["M9", 165.080, 214.000], ["M9", 165.080, 220.000], ["M9", 165.080, 226.000], ["M9", 159.080, 214.000], ["M9", 159.080, 220.000], ["M9", 159.080, 226.000], ["M9", 153.080, 214.000], ["M9", 153.080, 220.000], ["M9", 153.080, 226.000], ["M9", 45.080, 254.000], ["M9", 45.080, 260.000], ["M9", 45.080, 266.000], ["M9", 39.080, 254.000], ["M9", 39.080, 260.000], ["M9", 39.080, 266.000], ["M9", 33.080, 254.000], ["M9", 33.080, 260.000], ["M9", 33.080, 266.000], ["M9", 87.080, 254.000], ["M9", 87.080, 260.000], ["M9", 87.080, 266.000], ["M9", 81.080, 254.000], ["M9", 81.080, 260.000], ["M9", 81.080, 266.000], ["M9", 75.080, 254.000], ["M9", 75.080, 260.000], ["M9", 75.080, 266.000], ["M9", 123.080, 254.000], ["M9", 123.080, 260.000], ["M9", 123.080, 266.000], ["M9", 117.080, 254.000], ["M9", 117.080, 260.000], ["M9", 117.080, 266.000], ["M9", 165.080, 254.000], ["M9", 165.080, 260.000], ["M9", 165.080, 266.000], ["M9", 159.080, 254.000], ["M9", 159.080, 260.000], ["M9", 159.080, 266.000], ["M9", 153.080, 254.000], ["M9", 153.080, 260.000], ["M9", 153.080, 266.000], ["M9", 45.080, 294.000], ["M9", 45.080, 300.000], ["M9", 45.080, 306.000], ["M9", 39.080, 294.000], ["M9", 39.080, 300.000], ["M9", 39.080, 306.000], ["M9", 33.080, 294.000], ["M9", 33.080, 300.000], ["M9", 33.080, 306.000], ["M9", 87.080, 294.000], ["M9", 87.080, 300.000], ["M9", 87.080, 306.000], ["M9", 81.080, 294.000], ["M9", 81.080, 300.000], ["M9", 81.080, 306.000], ["M9", 75.080, 294.000], ["M9", 75.080, 300.000], ["M9", 75.080, 306.000], ["M9", 123.080, 294.000], ["M9", 123.080, 300.000], ["M9", 123.080, 306.000], ["M9", 117.080, 294.000], ["M9", 117.080, 300.000], ["M9", 117.080, 306.000], ["M9", 165.080, 294.000], ["M9", 165.080, 300.000], ["M9", 165.080, 306.000], ["M9", 159.080, 294.000], ["M9", 159.080, 300.000], ["M9", 159.080, 306.000], ["M9", 153.080, 294.000], ["M9", 153.080, 300.000], ["M9", 153.080, 306.000], ["M9", 45.080, 334.000], ["M9", 45.080, 340.000], ["M9", 45.080, 346.000], ["M9", 39.080, 334.000], ["M9", 39.080, 340.000], ["M9", 39.080, 346.000], ["M9", 33.080, 334.000], ["M9", 33.080, 340.000], ["M9", 33.080, 346.000], ["M9", 87.080, 334.000], ["M9", 87.080, 340.000], ["M9", 87.080, 346.000], ["M9", 81.080, 334.000], ["M9", 81.080, 340.000], ["M9", 81.080, 346.000], ["M9", 75.080, 334.000], ["M9", 75.080, 340.000], ["M9", 75.080, 346.000], ["M9", 123.080, 334.000], ["M9", 123.080, 340.000], ["M9", 123.080, 346.000], ["M9", 117.080, 334.000], ["M9", 117.080, 340.000], ["M9", 117.080, 346.000], ["M9", 165.080, 334.000], ["M9", 165.080, 340.000], ["M9", 165.080, 346.000], ["M9", 159.080, 334.000], ["M9", 159.080, 340.000], ["M9", 159.080, 346.000], ["M9", 153.080, 334.000], ["M9", 153.080, 340.000], ["M9", 153.080, 346.000], ["M9", 45.080, 374.000], ["M9", 45.080, 380.000], ["M9", 45.080, 386.000], ["M9", 39.080, 374.000], ["M9", 39.080, 380.000], ["M9", 39.080, 386.000], ["M9", 33.080, 374.000], ["M9", 33.080, 380.000], ["M9", 33.080, 386.000], ["M9", 87.080, 374.000], ["M9", 87.080, 380.000], ["M9", 87.080, 386.000], ["M9", 81.080, 374.000], ["M9", 81.080, 380.000], ["M9", 81.080, 386.000], ["M9", 75.080, 374.000], ["M9", 75.080, 380.000], ["M9", 75.080, 386.000], ["M9", 123.080, 374.000], ["M9", 123.080, 380.000], ["M9", 123.080, 386.000], ["M9", 117.080, 374.000], ["M9", 117.080, 380.000], ["M9", 117.080, 386.000], ["M9", 165.080, 374.000], ["M9", 165.080, 380.000], ["M9", 165.080, 386.000], ["M9", 159.080, 374.000], ["M9", 159.080, 380.000], ["M9", 159.080, 386.000], ["M9", 153.080, 374.000], ["M9", 153.080, 380.000], ["M9", 153.080, 386.000], ["M9", 45.080, 414.000], ["M9", 45.080, 420.000], ["M9", 45.080, 426.000], ["M9", 39.080, 414.000], ["M9", 39.080, 420.000], ["M9", 39.080, 426.000], ["M9", 33.080, 414.000], ["M9", 33.080, 420.000], ["M9", 33.080, 426.000], ["M9", 87.080, 414.000], ["M9", 87.080, 420.000], ["M9", 87.080, 426.000], ["M9", 81.080, 414.000], ["M9", 81.080, 420.000], ["M9", 81.080, 426.000], ["M9", 75.080, 414.000], ["M9", 75.080, 420.000], ["M9", 75.080, 426.000], ["M9", 123.080, 414.000], ["M9", 123.080, 420.000], ["M9", 123.080, 426.000], ["M9", 117.080, 414.000], ["M9", 117.080, 420.000], ["M9", 117.080, 426.000], ["M9", 165.080, 414.000], ["M9", 165.080, 420.000], ["M9", 165.080, 426.000], ["M9", 159.080, 414.000], ["M9", 159.080, 420.000], ["M9", 159.080, 426.000], ["M9", 153.080, 414.000], ["M9", 153.080, 420.000], ["M9", 153.080, 426.000], ["M9", 45.080, 454.000], ["M9", 45.080, 460.000], ["M9", 45.080, 466.000], ["M9", 39.080, 454.000], ["M9", 39.080, 460.000], ["M9", 39.080, 466.000], ["M9", 33.080, 454.000], ["M9", 33.080, 460.000], ["M9", 33.080, 466.000], ["M9", 87.080, 454.000], ["M9", 87.080, 460.000], ["M9", 87.080, 466.000], ["M9", 81.080, 454.000], ["M9", 81.080, 460.000], ["M9", 81.080, 466.000], ["M9", 75.080, 454.000], ["M9", 75.080, 460.000], ["M9", 75.080, 466.000], ["M9", 123.080, 454.000], ["M9", 123.080, 460.000], ["M9", 123.080, 466.000], ["M9", 117.080, 454.000], ["M9", 117.080, 460.000], ["M9", 117.080, 466.000], ["M9", 165.080, 454.000], ["M9", 165.080, 460.000], ["M9", 165.080, 466.000], ["M9", 159.080, 454.000], ["M9", 159.080, 460.000], ["M9", 159.080, 466.000], ["M9", 153.080, 454.000], ["M9", 153.080, 460.000], ["M9", 153.080, 466.000], ["M9", 45.080, 494.000], ["M9", 45.080, 500.000], ["M9", 45.080, 506.000], ["M9", 39.080, 494.000], ["M9", 39.080, 500.000], ["M9", 39.080, 506.000], ["M9", 33.080, 494.000], ["M9", 33.080, 500.000], ["M9", 33.080, 506.000], ["M9", 87.080, 494.000], ["M9", 87.080, 500.000], ["M9", 87.080, 506.000], ["M9", 81.080, 494.000], ["M9", 81.080, 500.000], ["M9", 81.080, 506.000], ["M9", 75.080, 494.000], ["M9", 75.080, 500.000], ["M9", 75.080, 506.000], ["M9", 123.080, 494.000], ["M9", 123.080, 500.000], ["M9", 123.080, 506.000], ["M9", 117.080, 494.000], ["M9", 117.080, 500.000], ["M9", 117.080, 506.000], ["M9", 165.080, 494.000], ["M9", 165.080, 500.000], ["M9", 165.080, 506.000], ["M9", 159.080, 494.000], ["M9", 159.080, 500.000], ["M9", 159.080, 506.000], ["M9", 153.080, 494.000], ["M9", 153.080, 500.000], ["M9", 153.080, 506.000], ["M9", 45.080, 534.000], ["M9", 45.080, 540.000], ["M9", 45.080, 546.000], ["M9", 39.080, 534.000], ["M9", 39.080, 540.000], ["M9", 39.080, 546.000], ["M9", 33.080, 534.000], ["M9", 33.080, 540.000], ["M9", 33.080, 546.000], ["M9", 87.080, 534.000], ["M9", 87.080, 540.000], ["M9", 87.080, 546.000], ["M9", 81.080, 534.000], ["M9", 81.080, 540.000], ["M9", 81.080, 546.000], ["M9", 75.080, 534.000], ["M9", 75.080, 540.000], ["M9", 75.080, 546.000], ["M9", 123.080, 534.000], ["M9", 123.080, 540.000], ["M9", 123.080, 546.000], ["M9", 117.080, 534.000], ["M9", 117.080, 540.000], ["M9", 117.080, 546.000], ["M9", 165.080, 534.000], ["M9", 165.080, 540.000], ["M9", 165.080, 546.000], ["M9", 159.080, 534.000], ["M9", 159.080, 540.000], ["M9", 159.080, 546.000], ["M9", 153.080, 534.000], ["M9", 153.080, 540.000], ["M9", 153.080, 546.000], ["M9", 45.080, 574.000], ["M9", 45.080, 580.000], ["M9", 45.080, 586.000], ["M9", 39.080, 574.000], ["M9", 39.080, 580.000], ["M9", 39.080, 586.000], ["M9", 33.080, 574.000], ["M9", 33.080, 580.000], ["M9", 33.080, 586.000], ["M9", 87.080, 574.000], ["M9", 87.080, 580.000], ["M9", 87.080, 586.000], ["M9", 81.080, 574.000], ["M9", 81.080, 580.000], ["M9", 81.080, 586.000], ["M9", 75.080, 574.000], ["M9", 75.080, 580.000], ["M9", 75.080, 586.000], ["M9", 123.080, 574.000], ["M9", 123.080, 580.000], ["M9", 123.080, 586.000], ["M9", 117.080, 574.000], ["M9", 117.080, 580.000], ["M9", 117.080, 586.000], ["M9", 165.080, 574.000], ["M9", 165.080, 580.000], ["M9", 165.080, 586.000], ["M9", 159.080, 574.000], ["M9", 159.080, 580.000], ["M9", 159.080, 586.000], ["M9", 153.080, 574.000], ["M9", 153.080, 580.000], ["M9", 153.080, 586.000], ["M9", 45.080, 614.000], ["M9", 45.080, 620.000], ["M9", 45.080, 626.000], ["M9", 39.080, 614.000], ["M9", 39.080, 620.000], ["M9", 39.080, 626.000], ["M9", 33.080, 614.000], ["M9", 33.080, 620.000], ["M9", 33.080, 626.000], ["M9", 87.080, 614.000], ["M9", 87.080, 620.000], ["M9", 87.080, 626.000], ["M9", 81.080, 614.000], ["M9", 81.080, 620.000], ["M9", 81.080, 626.000], ["M9", 75.080, 614.000], ["M9", 75.080, 620.000], ["M9", 75.080, 626.000], ["M9", 123.080, 614.000], ["M9", 123.080, 620.000], ["M9", 123.080, 626.000], ["M9", 117.080, 614.000], ["M9", 117.080, 620.000], ["M9", 117.080, 626.000], ["M9", 165.080, 614.000], ["M9", 165.080, 620.000], ["M9", 165.080, 626.000], ["M9", 159.080, 614.000], ["M9", 159.080, 620.000], ["M9", 159.080, 626.000], ["M9", 153.080, 614.000], ["M9", 153.080, 620.000], ["M9", 153.080, 626.000], ["M9", 45.080, 654.000], ["M9", 45.080, 660.000], ["M9", 45.080, 666.000], ["M9", 39.080, 654.000], ["M9", 39.080, 660.000], ["M9", 39.080, 666.000], ["M9", 33.080, 654.000], ["M9", 33.080, 660.000], ["M9", 33.080, 666.000], ["M9", 87.080, 654.000], ["M9", 87.080, 660.000], ["M9", 87.080, 666.000], ["M9", 81.080, 654.000], ["M9", 81.080, 660.000], ["M9", 81.080, 666.000], ["M9", 75.080, 654.000], ["M9", 75.080, 660.000], ["M9", 75.080, 666.000], ["M9", 123.080, 654.000], ["M9", 123.080, 660.000], ["M9", 123.080, 666.000], ["M9", 117.080, 654.000], ["M9", 117.080, 660.000], ["M9", 117.080, 666.000], ["M9", 165.080, 654.000], ["M9", 165.080, 660.000], ["M9", 165.080, 666.000], ["M9", 159.080, 654.000], ["M9", 159.080, 660.000], ["M9", 159.080, 666.000], ["M9", 153.080, 654.000], ["M9", 153.080, 660.000], ["M9", 153.080, 666.000], ["M9", 45.080, 694.000], ["M9", 45.080, 700.000], ["M9", 45.080, 706.000], ["M9", 39.080, 694.000], ["M9", 39.080, 700.000], ["M9", 39.080, 706.000], ["M9", 33.080, 694.000], ["M9", 33.080, 700.000], ["M9", 33.080, 706.000], ["M9", 87.080, 694.000], ["M9", 87.080, 700.000], ["M9", 87.080, 706.000], ["M9", 81.080, 694.000], ["M9", 81.080, 700.000], ["M9", 81.080, 706.000], ["M9", 75.080, 694.000], ["M9", 75.080, 700.000], ["M9", 75.080, 706.000], ["M9", 123.080, 694.000], ["M9", 123.080, 700.000], ["M9", 123.080, 706.000], ["M9", 117.080, 694.000], ["M9", 117.080, 700.000], ["M9", 117.080, 706.000], ["M9", 165.080, 694.000], ["M9", 165.080, 700.000], ["M9", 165.080, 706.000], ["M9", 159.080, 694.000], ["M9", 159.080, 700.000], ["M9", 159.080, 706.000], ["M9", 153.080, 694.000], ["M9", 153.080, 700.000], ["M9", 153.080, 706.000], ["M9", 45.080, 734.000], ["M9", 45.080, 740.000], ["M9", 45.080, 746.000], ["M9", 39.080, 734.000], ["M9", 39.080, 740.000], ["M9", 39.080, 746.000], ["M9", 33.080, 734.000], ["M9", 33.080, 740.000], ["M9", 33.080, 746.000], ["M9", 87.080, 734.000], ["M9", 87.080, 740.000], ["M9", 87.080, 746.000], ["M9", 81.080, 734.000], ["M9", 81.080, 740.000], ["M9", 81.080, 746.000], ["M9", 75.080, 734.000], ["M9", 75.080, 740.000], ["M9", 75.080, 746.000], ["M9", 123.080, 734.000], ["M9", 123.080, 740.000], ["M9", 123.080, 746.000], ["M9", 117.080, 734.000], ["M9", 117.080, 740.000], ["M9", 117.080, 746.000], ["M9", 165.080, 734.000], ["M9", 165.080, 740.000], ["M9", 165.080, 746.000], ["M9", 159.080, 734.000], ["M9", 159.080, 740.000], ["M9", 159.080, 746.000], ["M9", 153.080, 734.000], ["M9", 153.080, 740.000], ["M9", 153.080, 746.000]]
