First placement of the full design
==================================

The full RTL of commit 688c0bb (with the part-select repairs of 092ce30) was
synthesized and placed with ``make place``: floorplan from the synthesized
area at 52%, the north row of flipped macro pairs, pins by side, taps, power
grid, scan swap, timing-driven global placement, scan stitching by location,
repair and detailed placement. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty, with ideal clocks and estimated wires.

=====================================  ==========================
item                                   result
=====================================  ==========================
synthesized cells                      108,204 (18,667 registers)
placed cells                           114,375
core                                   349.38 x 174.69 um, 2:1
utilization at the floorplan           51.97%
utilization after placement            55%
worst setup slack (SS)                 +61 ps
total negative slack                   0
Vt mix of placed cells                 RVT 70.7%, LVT 23.7%, SLVT 5.6%
scan chains                            8 of 2,332 to 2,333 flops
floorplan check                        PASS
placed netlist against the RTL         EQUIVALENT
early sign-off (sdc, constrained,      PASS
exceptions, taps)
=====================================  ==========================

The layout picture is ``runs/placed.png``. The logic spreads under the north
row and fills the east half; the channels between macro pairs stay empty.

The slack meets the issue's bar for placement (no worse than -0.051 ns)
with margin. What it leaves out: the clock tree, real wires, hold, and the
fast corner. The size is the open item: 108,204 synthesized cells against a
planned 50,000 (see the first synthesis record).
