kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ch_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.06]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 3.5

# Outline frozen at RTL freeze: 113.94 x 84.78 um, the partition at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 9660
