include = "signoff/voq_top.limits.toml"
name = "voq_top-$revision"
design = "designs/voq_top.json"

[vars]
revision = "base"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
