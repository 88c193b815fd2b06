kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 1.2, fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Outline fixed at RTL freeze: 116.26 x 173.31 um die from 52% start utilization, 1.5:1 core
[[goal]]
figure = "die_area_um2"
min = 20100
max = 20200
