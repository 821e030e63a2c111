kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.15, 1.15]
against = "pin"

[[timing.port]]
name = "timebase_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "mark_t*"
modes = ["func"]
output_ns = [-0.05, 1.0]

[[goal]]
figure = "bench_edge_load_pct"
min = 86.8

[[goal]]
figure = "bench_lost_edges"
max = 0
