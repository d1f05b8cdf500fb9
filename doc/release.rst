Release notes
=============

Release 1.7
-----------

Release 1.7 of ``pucch_rx`` is commit 3bbd2e9, the commit of its record
run. It has release 1.6's ports, outline, floorplan and flow, and its RTL
mends two defects of release 1.6 and a third of the same cause
(``runs/14_release_1_7.rst``):

* A core reset high at a single ``clk`` edge, as in capture mode, reaches
  the decoder: its clock gate is open for ``core_rst`` as well as for
  ``core_rst_late``.
* Every UCI word that leaves the block is measured in ``MON_OCC_LAST``, also
  one that the UCI stage first offers after the reset's first edge.
* A word held in the UCI stage from before a one-edge reset no longer
  retires a cost from the sequencer's fresh admission or marks a slot of its
  fresh table done.

``make check-reset-data`` now also requires every clock gate in front of a
flop that a reset clears to be open while that reset is high, for the core
reset and for the register-port reset in both clock domains.

``make signoff RECORD=1`` in a fresh clone of 3bbd2e9 rebuilt every stage,
passed every own check (the final netlist's equivalence among them), and
the whole sign-off gave **SIGNOFF PASS** (28 checks, every goal of the
release met: power 48.78 mW against 48.8, memories by their views 8.24 mW,
registers and clock tree 8.79 mW, setup +33.0 ps at SS, hold +12.3 ps at FF
in both modes). The bench's figures are unchanged (interval 15,974, latency
18,410, return 11 cycles), as are the reference latencies of the interface
document. The run with the release bars in the same clone, at 3910e72 (the
same layout, with ``runs/signoff.csv`` from the record run), gave **SIGNOFF
PASS** too (29 checks, the record check among them). As before, the sign-off does not count the two rows of
``signoff/pending`` as open items; both stay open as the project's own.

What changed for integration:

* Nothing at the ports in functional use. In capture mode a reset may be
  high at one edge.
* The clock insertion delays (integration notes): ``clk`` 343, 257 and
  210 ps at SS, TT and FF (351, 263 and 214 ps), ``reg_clk`` 380, 281 and
  223 ps (384, 284 and 225 ps). The scan-shift port skew is 33 ps at SS
  (28 ps).
* 279 clock gates, eight chains of 2,359 or 2,360 flops with 259 lockup
  latches, and 174 spare clusters; test patterns are made from this
  release's netlist.

Known weaknesses of release 1.7, beside those of earlier releases that
still hold:

* The new layout keeps every goal with less margin than release 1.6's:
  setup +33.0 ps at SS (+44.0), power 48.78 mW (48.54) against 48.8, so the
  reserve for a later change is down to about 0.02 mW, and 49.88 mW with
  the input buses against 49.9. Clock power rose from 3.83 to 4.06 mW and
  the clock slew at TT from 44.0 to 46.4 ps. The cause was not isolated.
* 2,367 hold buffers (2,293 in release 1.6), under the limit of 2,400.
* Bank-gate branches within 2 ps of their launching flops: 120 of 248 at
  SS and 154 at FF (``signoff/pending``).
* The sign-off's power leaves out the macros' input buses (tool row in
  ``signoff/pending``); ``make macro-power`` stands in (49.88 mW).
* The trial ECO ran again on this layout (at eb3cb27): one spare buffer in
  series, 3 nets rerouted, worst slack unchanged, and its sign-off passed
  27 checks, frozen with 0 changes.

After release 1.7, the bench reads ``MON_OCC_LAST`` after each tag error of
the run ``errors`` and checks where its count starts (``e940612``,
``runs/15_tag_error_checks.rst``); the RTL, the layout and the figures are
release 1.7's. ``make signoff RECORD=1`` in a fresh clone of 10cc916 gave
**SIGNOFF PASS** (28 checks) with the same figures and the same layout, and
the run with the release bars in that clone **SIGNOFF PASS** (29 checks).
Test patterns and integration are unaffected.

Release 1.6
-----------

Release 1.6 of ``pucch_rx`` is commit 3188a47, the commit of its record
run. It has release 1.5's ports, outline, floorplan and flow, and its RTL
mends five defects of release 1.5 (``runs/13_release_1_6.rst``):

* An occasion copies the base sequence of its size (``PHI12`` for 1 PRB,
  ``PHI24`` for 2 PRBs) at acceptance, like ``CELL``, so a register-port
  reset no longer changes the DMRS reference of 1- and 2-PRB occasions in
  flight.
* The core reset, which asserts between clock edges, reaches only flops that
  it clears. The east ports, the register bridge's core side and the
  decoder's clock gate take it through two flops on ``clk``
  (``core_rst_late``), so every flop of that logic sees it at the same edge.
  ``make check-reset-data`` holds the RTL to this.
* ``re_ready`` comes from its flop alone and falls at the first ``clk`` edge
  after ``rst_n`` falls, as ``desc_ready`` does. A core reset takes effect at
  that edge, and a descriptor or RE taken at it is dropped.
* A UCI word first offered in the reset's first cycle is counted in
  ``RESULTS`` and measured in ``MON_OCC_LAST``.
* A rejected descriptor at the ingest head no longer stops the admission
  clock of the occasion ahead of it.

``make signoff RECORD=1`` in a fresh clone of 3188a47 rebuilt every stage,
passed every own check (the final netlist's equivalence among them), and
the whole sign-off gave **SIGNOFF PASS** (28 checks, every goal of the
release met: power 48.54 mW against 48.8, memories by their views 8.25 mW,
registers and clock tree 8.57 mW, setup +44.0 ps at SS, hold +12.4 ps at FF
in both modes). The bench's figures are unchanged (interval 15,974, latency
18,410, return 11 cycles), as are the reference latencies of the interface
document. The run with the release bars in the same clone, at 95d99f2 (the
same layout, with ``runs/signoff.csv`` from the record run), gave **SIGNOFF
PASS** too (29 checks, the record check among them). As in release 1.5, the
sign-off does not count the two rows of ``signoff/pending`` as open items;
both stay open as the project's own.

What changed for integration:

* The core reset's timing at the ports, as above (interface document,
  Resets), and ``PHI12`` and ``PHI24`` may be written at any time, taking
  effect from the next descriptor.
* The clock insertion delays (integration notes): ``clk`` 351, 263 and
  214 ps at SS, TT and FF (331, 250 and 204 ps), ``reg_clk`` 384, 284 and
  225 ps (359, 265 and 210 ps). The scan-shift port skew is 28 ps at SS
  (21 ps).
* 279 clock gates (no twin gate this time), eight chains of 2,359 or 2,360
  flops with 259 lockup latches, and 175 spare clusters; test patterns are
  made from this release's netlist.

Known weaknesses of release 1.6, beside those of earlier releases that
still hold:

* 2,293 hold buffers (1,986 in release 1.5), under the limit of 2,400. The
  cause of the rise was not isolated.
* Bank-gate branches within 2 ps of their launching flops: 102 of 248 at
  SS and 112 at FF (``signoff/pending``).
* The sign-off's power leaves out the macros' input buses (tool row in
  ``signoff/pending``); ``make macro-power`` stands in (49.65 mW).
* The trial ECO ran again on this layout (at 3a4dee7): one spare buffer
  in series, and its sign-off passed 27 checks, frozen with 0 changes.

Release 1.5
-----------

Release 1.5 of ``pucch_rx`` is commit 78a2b3f, the commit of its record
run. It has release 1.4's RTL, ports, outline, floorplan, function and cycle
behaviour, and adds spare cells, a metal-only ECO stage and the margins an
ECO needs (``runs/12_release_1_5.rst``):

* 172 spare clusters (two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an
  ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx4``, one ``SDFHx1`` and
  two ties each; 2,236 cells, 2.35% of the synthesized cells, 250.8 um2),
  every standard cell within 17.15 um of one. The spare flops' clock pins
  are tied and they stand outside the chains (specification, Spare cells).
* ``make eco-metal`` changes the routed layout in metal alone, and
  ``signoff/pucch_rx_eco.toml`` signs the change off against the routed
  start; a trial with one spare buffer in series passed 27 checks (integration
  notes, Spare cells and ECO).
* Clock slew 43.5 ps at TT (59.3 ps), setup at SS +41.2 ps (+32.7 ps), hold
  at FF +11.9 ps in both modes (+11.3 ps), 1,986 hold buffers (2,536),
  power 48.60 mW in the sign-off's figure (48.89 mW) and 49.70 mW with the
  macro views' input buses (49.996 mW).

``make signoff RECORD=1`` in a fresh clone of 78a2b3f rebuilt every stage
and the whole sign-off gave **SIGNOFF PASS** (28 checks, every goal of the
release met: power 48.60 mW against 50 and against the new 48.8, memories
by their views 8.27 mW, registers and clock tree 8.42 mW, setup +41.2 ps at
SS, hold +11.9 ps at FF). One own check failed in that run, the final
netlist's equivalence, which the checker left undecided on the registers
behind the two twin clock gates; it passes with the twins folded into their
gates. The run with the release bars in the same clone gave **SIGNOFF PASS**
too (29 checks, the record check among them). The sign-off does not count
the two rows of ``signoff/pending`` (the tool row on the macros' input
buses and the branch balance) as open items; both stay open as the
project's own.

Later commits change documents, the equivalence check of the final netlist
(a twin clock gate is folded into its gate before the checker reads the
netlist, ``tools/merge_twins.py``) and its fail cases; the layout scripts
are those of 78a2b3f.

What changed for integration:

* The clock insertion delays (integration notes): ``clk`` 331, 250 and
  204 ps at SS, TT and FF (348, 262 and 213 ps), ``reg_clk`` 359, 265 and
  210 ps (382, 282 and 223 ps). The scan-shift port skew is 21 ps at SS
  (37 ps).
* 281 clock gates: two gates share their load with a twin of the same
  cell on the same clock, enable and test enable (``u_cg_idft.u_icg_twin``,
  ``u_ring.g_serializer[2].u_cg_shift.u_icg_twin``). The eight chains keep
  2,329 or 2,330 flops, now with 261 lockup latches (258); test patterns
  are made from this release's netlist.
* Spare cells named ``spare_N_*`` are part of the netlist and the GDS:
  dead logic on tie nets, dont_touch, under 1 uW in all.

Known weaknesses of release 1.5, beside those of releases 1.0 to 1.4 that
still hold (typical-only memory views, the mutants that survive, no bench
run with an access to a gated memory in the first cycle after a reset):

* Bank-gate branches within 2 ps of their launching flops: 102 of 249 at
  SS and 143 at FF after three ways were tried (``signoff/pending``).
* The sign-off's power leaves out the macros' input buses (tool row in
  ``signoff/pending``); ``make macro-power`` stands in (49.705 mW).
* Most of the 218 hold buffers between the two trees pad paths that keep
  tens of ps of hold at sign-off; 154 of them come from the global-route
  repair.

Release 1.4
-----------

Release 1.4 of ``pucch_rx`` is commit 9a1deb8. It has the same ports,
function and cycle behaviour as releases 1.0 to 1.3, in a new outline sized
for the clock-gated netlist, with 38 more bank gates on the registers that
release 1.3's power report named (``runs/11_release_1_4.rst``):

* Die 345.06 x 172.53 um (59,533.2 um2), core 340.74 x 170.37 um on 631
  rows, by the rule that sized the first outline (52% of the netlist's
  instance area, 2:1). The netlist fills 52.34% of the core at the
  floorplan. Macro order, pin order and the grid's pattern are those of
  release 1.3 on the shorter edges.
* 250 bank gates clock 16,254 of the 18,644 flops (212 and 13,525 in
  release 1.3): the sequencer's per-occasion tables and FIFOs, the ring's
  combiner serializer, and the transforms' and estimator's pipeline stages,
  which now load only under their valid flag.
* Power at TT on the sustained workload is 48.89 mW in the sign-off's
  figure (50.36 mW in release 1.3), of which 26.0 mW is the fixed macro
  power of the locked limits and 8.27 mW the memories by their views
  (8.25 mW). The sign-off charges nothing for the internal power that the
  views give on the macros' input buses (1.10 mW); with it the figure is
  49.996 mW.

``make signoff RECORD=1`` in a fresh clone of 9a1deb8 rebuilt every stage,
passed every own check, and the whole sign-off gave **SIGNOFF PASS** (28
checks, every goal of the release met: power 48.89 mW, memories by their
views 8.27 mW, registers and clock tree 8.71 mW, 95,075 synthesized
cells). No run with the release bars was made, because one row stays in
``signoff/pending``: the sign-off's power omits the input-bus energy of the
macro views, and ``make macro-power`` stands in for it.

Limits each release was signed off against: releases 1.0 to 1.2 against the
locked limits whose die-area goal was 62,551 to 62,552 um2 (the outline of
353.70 x 176.85 um); release 1.3 was not signed off; release 1.4 against
the limits whose die-area goal is 59,533 to 59,534 um2, with the memory
goal restated on the views' part of the macro figure (at most 8.5 mW).
Each release stays buildable from its own commit, with the limits of its
own commit.

What changed for integration:

* The outline, the macro positions in the south-east (from x 241.70 um)
  and the pin offsets (see the integration notes, which keep release 1.3's
  outline for a chip that keeps it).
* The ``clk`` insertion delay is 348, 262 and 213 ps at SS, TT and FF
  (330, 248 and 203 ps in release 1.3); ``reg_clk`` is 382, 282 and 223 ps
  (356, 264 and 209 ps). ``reg_clk`` arrives 10 ps after ``clk`` at FF and
  34 ps after it at SS.
* Hold at FF is +11.3 ps in both modes (+10.9 ps in release 1.3), setup
  at SS +32.7 ps (+43.6 ps), and the scan-shift port skew is 37 ps at SS
  (22 ps).
* 279 clock gates: the nine unit gates, 20 memory gates and 250 bank
  gates, every test enable on ``scan_en``. The chains still number eight
  of 2,329 or 2,330 flops, now with 258 lockup latches (222); test patterns
  are made from this release's netlist.
* The static drop from the chip's feed points is 1.27% on ``VDD`` and
  1.36% on ``VSS`` (1.18% and 1.02%), with 24 VSS feed points on the
  smaller die against 32; the worst point of both rails lies over the
  register file ``u_idft.u_rf1`` in the south-east.

Known weaknesses of release 1.4, beside those of releases 1.0 to 1.3 that
still hold (the latency cases, the timing models' joint switching,
typical-only memory views, the mutants that survive, no bench run with an
access to a gated memory in the first cycle after a reset):

* The power goal holds with the input buses by 0.004 mW, and the sign-off
  figure leaves them out (tool row in ``signoff/pending``).
* Setup at SS keeps 2.7 ps over its goal, hold at FF 1.3 ps over its goal,
  and the clock slew is 59.3 ps against the limit of 60 ps.
* 2,536 hold buffers against the goal of 2,600. Two causes in the clock
  tree were found and not changed: bank-gate branches arrive 3.5 to 6.8 ps
  after the registers that feed them, and the ``reg_clk`` delay chain ends
  7 ps past the ``clk`` tree's mean.
* Flat synthesis moves the area of untouched units by up to about 170 um2
  from one RTL change to the next, so the next bank-gate change must be
  checked against the floorplan check's band on its own netlist (30,386 um2
  now, at most 30,477).

Release 1.3
-----------

Release 1.3 of ``pucch_rx`` is commit b7dbd4c. It has the same ports,
outline, pins, function and cycle behaviour as release 1.2, and cuts the
power of the sustained workload at TT from 89.87 mW to 50.36 mW in the
sign-off's figure (``runs/10_release_1_3.rst``). Both figures hold 26.0 mW
of fixed macro power, which the locked limits give for the static drop and
the sign-off adds to the macro views, so the workload's own power fell from
63.87 to 24.36 mW:

* Every macro clock pin has its own clock gate in its memory wrapper,
  enabled by that pin's access. The memories draw 8.25 mW by their views
  (37.43 mW in release 1.2), 34.25 mW with the fixed 26.0 mW (63.43 mW).
* 212 bank gates inside the units clock 13,525 of the 18,644 flops, each
  only when its bank loads (or takes its own reset). Registers and clock
  tree draw 9.90 mW together (19.49 mW), and synthesis gives 93,177
  cells (108,707).
* ``weight_limit`` is declared before its first use in ``combiner``.

``make signoff RECORD=1`` in a fresh clone of b7dbd4c rebuilt every stage,
passed every own check, and the whole sign-off passed 27 checks and gave
SIGNOFF FAIL on two goals of the release: power 50.36 mW (at most 50) and
memories 34.25 mW (at most 20). Both goals were set as if the whole figure
were workload power, and both now stand in ``signoff/pending`` with that
reason, beside the floorplan's utilization (49.52% of the frozen core
against the planned 52%, because the die-area goal of the locked limits
keeps the outline that the frozen RTL filled). Release 1.3 is therefore not
signed off, and no run with the release bars was made.

What changed for integration:

* The ``clk`` insertion delay is 330, 248 and 203 ps at SS, TT and FF
  (329, 249 and 205 ps in release 1.2); ``reg_clk`` is 356, 264 and 209 ps
  (339, 250 and 198 ps). ``reg_clk`` arrives 5.5 ps after ``clk`` at FF and
  27 ps after it at SS, and the scan-shift port skew is 22 ps at SS (20 ps).
* Hold at FF is +10.9 ps in both modes (+12.6 and +13.1 ps), setup at SS
  +43.6 ps (+44.9 ps).
* 241 clock gates: the nine unit gates, 20 memory gates and 212 bank gates,
  every test enable on ``scan_en``. The chains still number eight of 2,329
  or 2,330 flops, now with 222 lockup latches (14), one at every change of
  gate branch or tree; test patterns are made from this release's netlist.
* The static drop from the chip's feed points is 1.18% on ``VDD`` and
  1.02% on ``VSS`` (1.87% and 1.63%).

Known weaknesses of release 1.3, beside those of releases 1.0 to 1.2 that
still hold (the latency cases, the timing models' joint switching,
typical-only memory views):

* The power goals of 50 and 20 mW fail on the sign-off's figures, which
  hold the fixed 26.0 mW; they stand in ``signoff/pending``.
* The floorplan's utilization is 49.52% against the planned 52%, listed in
  ``signoff/pending``. Setting the outline again from this netlist needs a
  new die-area goal in the locked limits.
* Five mutants of the sign-off's new draw survive (27 of 30, 18 of 20), each
  with its reason in the verification document. One of them, the radix-3
  write tap held valid, was caught in release 1.2 by the register-file
  model's check, which the gated write clock now keeps from starting; the
  wrapper's assertion catches it in simulation only.
* The memory figures rest on views that charge an idle clock edge like an
  access, so the memory saving is an upper bound of what a real macro
  would show.
* Hold at FF keeps +10.9 ps in both modes, 0.9 ps above the reserve; the
  removed hold multiplexers shortened many short paths (1,773 hold buffers
  off the memory pins, 1,317 in release 1.2).
* No bench run accesses a gated memory in the first cycle after a reset.
  No early enable exists, so design review G2 has nothing to judge yet.
* The unit documents do not describe each bank gate; the specification
  gives the gates by unit.
* The gated estimator and residual serializers, and the ingest's write
  register, hold unknown values from power-on until their first load
  (visible only on internal buses while their valid is low; the four-state
  check passes).

Release 1.2
-----------

Release 1.2 of ``pucch_rx`` is commit 0d82af1 (RTL of 040b335, unchanged).
It has the same ports, outline, pins and function as releases 1.0 and 1.1,
and closes the two figures that release 1.1 left open
(``runs/09_release_1_2.rst``):

* The SLVT share is 1.7% (9.1% in release 1.1, 5.5% in release 1.0): after
  the global-route repair every SLVT cell whose paths keep 30 ps of setup
  goes back to LVT.
* ``reg_clk`` arrives 7 ps before ``clk`` at FF and 10 ps after it at SS
  (37 and 85 ps after it in release 1.1): the chain at its root is fitted to
  arrivals estimated from the extraction rules.

``make signoff RECORD=1`` in a fresh clone of 0d82af1 rebuilt every stage,
passed every own check and gave SIGNOFF PASS (28 checks, the release goals
among them). The separate run with the release bars in the same clone gave SIGNOFF
PASS as well (29 checks, the record check among them).

The hand-off files are those of release 1.0 below, built by ``make
handoff`` from commit 0d82af1. Releases 1.0 (515e645) and 1.1 (8a2ad4d)
stay buildable from their own commits.

What changed for integration:

* The ``reg_clk`` insertion delay is now 339, 250 and 198 ps at SS, TT and
  FF (414, 306 and 242 ps in release 1.1); the ``clk`` insertion delay is
  329, 249 and 205 ps (329, 250 and 205 ps). The integration notes give what the
  SoC's clocking must do with them.
* Hold at FF is +12.6 ps in ``func`` and +13.1 ps in ``shift`` (+13.1 and
  +12.2 ps in release 1.1), and setup at SS is +44.9 ps (+42.4 ps).
* The scan chains follow the same rules as in release 1.1 (eight chains of
  2,329 or 2,330 flops, 14 lockup latches); test patterns are made from this
  release's netlist.

Known weaknesses of release 1.2, beside those of release 1.0 that still
hold (the surviving mutant, ``weight_limit``, the latency cases, the timing
models' joint switching, typical-only memory views):

* 119 hold buffers on 44 paths inside ``u_regs`` between the two trees keep
  57 to 65 ps of hold at FF: the tree stage's hold repair works to wire
  values that read the ``clk`` tree 38 ps slower than ``reg_clk`` there.
* The RE read bus's farthest bit has 717 um of reach, and its readers
  segment has the smallest setup slack of the four buses, +54 ps at SS
  (the SLVT recovery gives slack above 30 ps back as LVT cells).
* 825 hold buffers sit on input ports and 870 on memory pins. Both follow
  from the port budgets and the memory views.

Release 1.1
-----------

Release 1.1 of ``pucch_rx`` is commit 8a2ad4d (RTL of 040b335, unchanged).
It has the same ports, outline, pins and function as release 1.0, with the
layout reworked for hold. The scan chains now follow the clock tree, the
``reg_clk`` tree is delayed to the ``clk`` tree's arrival so that the two
agree in scan shift, and hold is closed with a 10 ps reserve at FF in both
modes for the SoC's flat timing. The hold buffers fell from 5,270 to 2,387
(``runs/08_release_1_1.rst``). ``make signoff RECORD=1`` in a fresh clone of
8a2ad4d rebuilt every stage, passed every own check and gave SIGNOFF PASS
(28 checks, the new goals among them). The separate run with the release
bars in the same clone gave SIGNOFF PASS as well (29 checks, the record
check among them).

The hand-off files are those of release 1.0 below, built by ``make
handoff`` from commit 8a2ad4d. Release 1.0 stays buildable from its own
commit, 515e645.

What changed for integration:

* The ``reg_clk`` insertion delay is now 414, 306 and 242 ps at SS, TT and
  FF (75, 55 and 44 ps in release 1.0), and the ``clk`` insertion delay is
  329, 250 and 205 ps (347, 265 and 218 ps). The integration notes give
  what the SoC's clocking must do with them.
* Hold at FF is at least +12.2 ps in both modes, on top of the 8 ps
  uncertainty (+5.2 ps in release 1.0), and setup at SS is +42.4 ps
  (+43.7 ps).
* The scan chains keep their ports and lengths (2,329 or 2,330 flops) but
  not their order, so test patterns made for release 1.0 don't apply.

Known weaknesses of release 1.1, beside those of release 1.0 that still
hold (the surviving mutant, ``weight_limit``, the latency cases, the timing
models' joint switching, typical-only memory views):

* ``reg_clk`` arrives 37 ps after ``clk`` at FF and 85 ps after it at SS,
  because its delay chain is fitted to the tree stage's estimate of the
  ``clk`` tree. The shift port skew is 85 ps at SS.
* The SLVT share is 9.1% (5.5% in release 1.0), well under the
  specification's 25% but not held at 1.0's figure.
* The RE read bus's farthest bit has 719 um of reach and +145 ps of setup
  slack at SS, the smallest of the four buses.
* 1,011 hold buffers sit on input ports and 890 on memory pins. Both
  follow from the port budgets and the memory views.

Release 1.0
-----------

Release 1.0 of ``pucch_rx`` is commit 515e645 (RTL of 040b335). It is
handed to chip integration with the files below, built by ``make handoff``
from that commit. The run that stands for it is ``make signoff RELEASE=1``
in a fresh clone of 515e645 with an empty build folder: every stage rebuilt,
every own check passed, and the whole sign-off with the release bars gave
SIGNOFF PASS with 29 checks, the comparison with the record included
(``runs/07_release.rst``). Nothing stands in the pending list, so the block
is signed off.

Hand-off
~~~~~~~~

=============================  ==================================================
file                           contents
=============================  ==================================================
``build/layout/final.gds``     routed layout with the cells' own layouts
``build/layout/final.v``       gate-level netlist (fill and taps left out)
``build/layout/final.def``     DEF of the final database
``build/layout/final.spef``    parasitics of the final extraction
``views/pucch_rx.lef``         abstract view
``views/pucch_rx_SS.lib``,     timing models at SS, TT and FF
``_TT.lib``, ``_FF.lib``
``views/pucch_rx_func.sdc``,   constraints of each mode as applied to the layout
``_shift.sdc``
``views/pin_order.csv``        every pin with direction, edge, layer and offset
=============================  ==================================================

The views lie under ``build/layout/views``. The bus plan, with planned and
routed figures, is in the specification, and the integration notes give the
outline, pins, supply straps, clock insertion delays and the rules for the
SoC around the block.

Known weaknesses
~~~~~~~~~~~~~~~~

* Hold at FF is +5.2 ps at its worst, into the channel-estimate memory's
  write data, on a path that rests on the memory's typical-only view.
* The timing models are written with the layout tool's joint switching of a
  gate's inputs off, as the sign-off timer times, so they hold none of the
  extra delay (up to 7 ps a gate) that inputs switching together can add.
* The RE read bus has no data register at the ring's centre, and the placer
  spread its muxes and serializers over 234 um. Its farthest read bit has
  621 um of reach and its last segment +71 ps of setup slack at SS, the
  smallest of the four buses.
* One mutant survives the mutation check: the combiner's clock enable
  without its queued-word term. The verification document argues that no
  input reaches a state in which it differs, with simulations and two
  property checks on scratch copies of the RTL, one of them for 1-PRB
  symbols only. No test can catch it if the argument holds.
* ``combiner.sv`` uses ``weight_limit`` ahead of its declaration. The
  simulators and the sign-off's reader accept it with a warning, but a
  strict SystemVerilog reader may not. The RTL is frozen, so it stays.
* The longest latency found (18,413 cycles, 1,587 below the bound) depends
  on an exact gap in the bench script, so a timing change elsewhere can move
  it off its worst cycle without a check failing.
* At two lanes a review run gave a latency of 21,060 cycles. The bound is
  stated at one lane, and the block is built at one.

Not checked
~~~~~~~~~~~

* The record of figures (``runs/signoff.csv``) comes from the whole run
  with ``--record`` on the build of 1ff4cd3, whose final DEF and SPEF equal
  this release's. The sign-off command takes ``--record`` and ``--release``
  only in separate runs.
* No timing at the SoC's top with the views, and no ATPG or capture-mode
  timing.
* The memories' timing and power come from typical-only views with a 10%
  derate, so every figure through a memory is an estimate.
* DRC ran on 130 of the die's 648 windows, as the sign-off draws them, and
  six more draws on the release build found no violation either, so about
  350 windows were checked in all (``runs/07_release.rst``). The kit has no
  LVS deck: the sign-off traces the GDS's metal to the cells' pins.
* Activity for power comes from a run without cell delays, so glitch power
  is left out.
