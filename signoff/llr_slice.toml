include = "signoff/llr_slice.limits.toml"
design = "designs/llr_slice.json"
patience = 3

[files]
synth = "build/llr_slice/synth/llr_slice.v"
odb = "build/llr_slice/6_final.odb"
gds = "build/llr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=workload"
