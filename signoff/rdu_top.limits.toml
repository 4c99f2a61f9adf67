# rdu_top: the reduction engine's top level, from its specification
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the estimate of 17,000 cells of its own

[limits]
ir_drop_pct = 2.5              # the top's share of 3 % per rail; the slice has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["link_ready", "grad_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["grad_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_sparse_entries_per_cycle"
min = 7.0

[[goal]]
figure = "bench_merge_elements_per_cycle"
min = 16.0

[[goal]]
figure = "bench_drain_elements_per_cycle"
min = 16.0

# outline at the freeze: 179.712 x 328.32 um, four slices at 52 % starting
# utilization, a 30.24 um spine, one-band channels and the pin margins
[[goal]]
figure = "die_area_um2"
max = 59004.0
