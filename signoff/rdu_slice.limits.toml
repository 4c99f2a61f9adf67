# rdu_slice: the reduction engine's slice partition, from its specification
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the estimate of 25,000 cells

[limits]
ir_drop_pct = 0.5              # the slice's share of 3 % per rail; the top has 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # estimate for an abstract SRAM model

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at the freeze: 70.416 x 146.88 um, the slice's 52 % starting utilization
[[goal]]
figure = "die_area_um2"
max = 10343.0
