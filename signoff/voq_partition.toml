include = "signoff/voq_partition.limits.toml"
name = "voq_partition-$revision"
design = "designs/voq_partition.json"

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
