# Four-way derivative of the slice: the same module and constraints as hje_slice, built with HJE_WAYS = 4
include = "signoff/hje_4way_slice.limits.toml"
design = "designs/hje_4way_slice.json"

# The layout stage judged; trial runs of a few checks take an earlier one with -D stage=NAME.
[vars]
stage = "final"

[files]
synth = "build/hje_4way_slice/synth/netlist.v"
def = "build/hje_4way_slice/$stage/hje_slice.def"
gds = "build/hje_4way_slice/$stage/hje_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hje_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_slice_shift.sdc"]

# Table macros, simulated by our own model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The slice is tested inside the engine, so the bench also needs the queues' register files.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Port budgets against the top's floorplan (derived in constraints/hje_slice_func.sdc)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched at placement and again by clock leaf after the clock tree, so the scan ports are wired only in the layout"
