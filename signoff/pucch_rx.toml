# Sign-off configuration of the flat level pucch_rx
include = "signoff/pucch_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pucch_rx.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"

# Scan ports carry no data in func; they take the budgets of their edge's
# interfaces so that the stitched chain ends stay short paths.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.510]

# register port crossing: four-phase request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.cross_ack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

# address, write data and read data held stable by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.held_we", "u_regs.held_word", "u_regs.held_wdata", "u_regs.core_rdata"]
reason = "loaded while the request or acknowledge is low and read only after the synchronized level has risen"

# asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each released through a three-flop reset synchronizer in every domain it resets"

# scan shift: both clock ports carry the tester's clock, and the reset bypass is on
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "scan_mode bypasses the reset synchronizers so that the tester controls the resets directly"

# scan ports and lockup latches come in with layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the reg_clk tree to the clk tree"
