# Callicarpa-HJE join slice, four-way derivative: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                       # twice the slice's estimate of 24,000, which was made at four ways

[limits]
ir_drop_pct = 2.0                   # the slice's share of the 3% per rail; the top has 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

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

# Outline derived for 52% utilization of the core less macros: 195.70 x 114.48 um
[[goal]]
figure = "die_area_um2"
max = 22410
