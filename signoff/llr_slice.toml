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

[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[16]", "cfg_req_wdata[17]", "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "the slice's writable registers are 16 bits wide at most (RETRY_TIMEOUT, route entries), so the upper half of the configuration write data is read by no register, as the interface manual's register table gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=workload"

# port budgets of the slice, derived for every placement and orientation under
# Slice port budgets in the constraints manual
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["eg_credit"]
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["cfg_req_*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["txl_*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["eg_valid", "eg_first", "eg_last", "eg_cfg", "eg_uplinks*", "eg_data*"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["cfg_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.21]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
