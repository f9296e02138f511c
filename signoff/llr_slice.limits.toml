kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

[power]
macro_mw.fakeram_256x128 = 4.0

# outline fixed at RTL freeze: 224.64 x 112.32 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
min = 25231.0
max = 25232.2

[[goal]]
figure = "die_width_um"
min = 224.63
max = 224.65

[[goal]]
figure = "die_height_um"
min = 112.31
max = 112.33
