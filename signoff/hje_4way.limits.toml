# Callicarpa-HJE engine top, four-way derivative: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                       # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 1.0                   # the top's share of the 3% per rail; a slice has 2%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Ingest ports
[[timing.port]]
name = ["s_axis_r_*", "s_axis_s_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Result port
[[timing.port]]
name = "m_axis_res_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# APB ports
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in both modes: drivers, loads, and the rest at half a period
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_slice_tuples_per_kcycle"
min = 1000

# Outline from four derived slices in two columns and rows above the band: 399.50 x 316.44 um
[[goal]]
figure = "die_area_um2"
max = 126430
