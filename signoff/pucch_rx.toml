# Sign-off configuration of the flat level pucch_rx
include = "signoff/pucch_rx.limits.toml"
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/pucch_rx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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
# The chip's bumps: one feed point a bump on the block's M9 straps, 50 um
# apart. Written by flow/bumps.py from the final DEF (make bumps).
sources.VDD = [["M9", 9.36, 38.425], ["M9", 9.36, 88.425], ["M9", 9.36, 138.425], ["M9", 59.36, 38.425], ["M9", 59.36, 88.425], ["M9", 59.36, 138.425], ["M9", 109.36, 38.425], ["M9", 109.36, 88.425], ["M9", 109.36, 138.425], ["M9", 159.36, 38.425], ["M9", 159.36, 88.425], ["M9", 159.36, 138.425], ["M9", 209.36, 38.425], ["M9", 209.36, 88.425], ["M9", 209.36, 138.425], ["M9", 259.36, 38.425], ["M9", 259.36, 88.425], ["M9", 259.36, 138.425], ["M9", 309.36, 38.425], ["M9", 309.36, 88.425], ["M9", 309.36, 138.425]]
sources.VSS = [["M9", 31.16, 13.425], ["M9", 31.16, 63.425], ["M9", 31.16, 113.425], ["M9", 31.16, 163.425], ["M9", 81.16, 13.425], ["M9", 81.16, 63.425], ["M9", 81.16, 113.425], ["M9", 81.16, 163.425], ["M9", 131.16, 13.425], ["M9", 131.16, 63.425], ["M9", 131.16, 113.425], ["M9", 131.16, 163.425], ["M9", 181.16, 13.425], ["M9", 181.16, 63.425], ["M9", 181.16, 113.425], ["M9", 181.16, 163.425], ["M9", 231.16, 13.425], ["M9", 231.16, 63.425], ["M9", 231.16, 113.425], ["M9", 231.16, 163.425], ["M9", 281.16, 13.425], ["M9", 281.16, 63.425], ["M9", 281.16, 113.425], ["M9", 281.16, 163.425], ["M9", 331.16, 13.425], ["M9", 331.16, 63.425], ["M9", 331.16, 113.425], ["M9", 331.16, 163.425]]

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
modes = ["func"]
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

[[allow]]
what = "constant_output"
names = ["uci_data[11]", "uci_data[27]", "uci_data[28]", "uci_data[29]", "uci_data[30]", "uci_data[31]", "uci_data[59]", "uci_data[60]", "uci_data[61]", "uci_data[62]", "uci_data[63]"]
reason = "reserved bits of the UCI result word, which the interface document defines as 0"

[[allow]]
what = "unread_input"
names = ["re_tag[0]", "re_tag[1]", "re_tag[2]", "re_tag[3]", "reg_addr[0]", "reg_addr[1]"]
reason = "re_tag[3:0] is 0 by the interface document and not checked; reg_addr is a byte address of 32-bit registers, whose bits 1:0 are ignored"
