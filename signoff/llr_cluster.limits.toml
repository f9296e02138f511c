kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.311]

[[timing.port]]
name = ["txl_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_port_rate_gbps"
min = 126.0

[[goal]]
figure = "bench_max_fwd_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_nak_latency_cycles"
max = 9
