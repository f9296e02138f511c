include = "signoff/llr_cluster.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/llr_cluster/synth/llr_cluster.v"
odb = "build/llr_cluster/6_final.odb"
gds = "build/llr_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "llr_slice"
lef = "build/llr_slice/views/llr_slice.lef"
gds = "build/llr_slice/6_final.gds"
lib = { slow = "build/llr_slice/views/llr_slice_ss.lib", typical = "build/llr_slice/views/llr_slice_tt.lib", fast = "build/llr_slice/views/llr_slice_ff.lib" }
report = "build/signoff/llr_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=workload"
