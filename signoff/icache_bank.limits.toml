kind = "block"
kit = "asap7"
cells = 38000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 0.4

[[goal]]
figure = "die_area_um2"
max = 27751
