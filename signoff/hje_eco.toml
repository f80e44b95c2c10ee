include = "signoff/hje_eco.limits.toml"
name = "hje_eco"
design = "designs/hje.json"

# The layout stage judged; trial runs of a few checks take an earlier one with -D stage=NAME.
[vars]
stage = "final"

[files]
synth = "build/hje/synth/netlist.v"
def = "build/hje_eco/$stage/hje.def"
gds = "build/hje_eco/$stage/hje.gds"

# The revision starts from the base's final top. Its logic, clock tree, ports and outline
# stay; only buffers and sizes may change, and the result pins move north.
[frozen]
start = "build/hje/final/hje.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the ECO revision moves only the result pins and buffers their routes, on the base's netlist, clock tree and outline"

# At most a tenth of the base top's 41,507 placed cells in release 1.1 (final cells, fill and
# taps counted on neither side) may be added or moved; release 1.0's base placed 48,689.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 4150

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hje_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_eco_shift.sdc"]

# Queue register files and the slices' table macros, simulated by our own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Hardened slice, from its own build
[[macro]]
name = "hje_slice"
lef = "build/hje_slice/abstract/hje_slice.lef"
gds = "build/hje_slice/final/hje_slice.gds"
lib = { slow = "build/hje_slice/abstract/hje_slice_slow.lib", typical = "build/hje_slice/abstract/hje_slice_typical.lib", fast = "build/hje_slice/abstract/hje_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched at placement and again by clock leaf after the clock tree, so the scan ports are wired only in the layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken only by the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets directly as data"

# Handshakes between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_req*", "u_apb.snapshot_start*"]
reason = "four-phase request levels from the APB side, each through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_ack*", "u_apb.need*", "u_apb.core_ready*", "u_counters.snapshot_ack*"]
reason = "acknowledge, need and ready levels from the core, each through a two-flop synchronizer into pclk"

# Data held by those handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_*"]
reason = "the transfer register loads only while the handshake is idle and holds while req is up, and the core captures it on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot*"]
reason = "the counter snapshot loads only on the synchronized snapshot request, and APB reads it only once the synchronized ack shows the handshake idle"
