# Four-way derivative of the engine top: the same module and constraints as hje, on the four-way slice
include = "signoff/hje_4way.limits.toml"
design = "designs/hje_4way.json"

# The layout stage judged; trial runs of a few checks take an earlier one with -D stage=NAME.
[vars]
stage = "final"

[files]
synth = "build/hje_4way/synth/netlist.v"
def = "build/hje_4way/$stage/hje.def"
gds = "build/hje_4way/$stage/hje.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hje_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_shift.sdc"]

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
lef = "build/hje_4way_slice/abstract/hje_slice.lef"
gds = "build/hje_4way_slice/final/hje_slice.gds"
lib = { slow = "build/hje_4way_slice/abstract/hje_slice_slow.lib", typical = "build/hje_4way_slice/abstract/hje_slice_typical.lib", fast = "build/hje_4way_slice/abstract/hje_slice_fast.lib" }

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
