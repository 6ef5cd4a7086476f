kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "bench_header_latency_cycles"
max = 16
