kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ch_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.06]

[[timing.port]]
name = "pc*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 1.2

[[goal]]
figure = "bench_weight_gbps"
min = 194.56

# Outline frozen at RTL freeze: the L-shaped die's bounding box, 992.088 x 258.12 um
[[goal]]
figure = "die_area_um2"
max = 256078
