Release 1.4: the clock-gated design in its own outline
======================================================

Release 1.3 (b7dbd4c) was not signed off. Its netlist filled only 49.52% of
the outline that the RTL before clock gating had been sized for, its power
was 50.36 mW against 50, and its memory goal of 20 mW could not be met
because the sign-off adds 26.0 mW of fixed macro power for the static drop.
The locked limits now hold the outline that the freeze rule gives for the
release 1.3 netlist, the memory goal is restated on the views' part of the
macro figure (at most 8.5 mW), and release 1.4 is laid out again in the new
outline with its power closed on the way.

Changes
-------

**Outline.** 631 rows, core 340.74 x 170.37 um, die 345.06 x 172.53 um
(59,533.2 um2), held as the old one was at 647 rows (6a1b568). Macros, pins
and the grid keep their structure and follow the die by query, and the
floorplan check passes at 52.07% for the release 1.3 netlist and at 52.34%
for release 1.4's. The feed points of the chip's bumps fall to 21 on VDD
and 24 on VSS, none of VSS east of x 296 um (ea394df).

**Bank gates.** The sign-off's power report of release 1.3, summed per
register, named the flops that still drew clock power while loading in few
cycles. 38 more bank gates (250 in all) put 2,729 more flops behind a gate
(16,254 of 18,644):

* sequencer, 18 gates, 405 flops, about 425 uW by the activity table: the
  per-occasion tables, job FIFOs, release pointers, admission arithmetic
  and job-former offsets, which load a few times an occasion on the free
  clock (cdbbab5). The admission's cost and limit registers are gated by
  the comparison's settle count, and ``a_cost_settled`` asserts that a
  closed gate never hides a change (3d4b3af);
* ring and ingest, 3 gates, 158 flops, about 82 uW: the combiner's
  serializer while it holds no word, the read stage and the ingest's
  last-symbol registers (037ea12, 5a65500);
* transforms and estimator, 17 gates, 2,208 flops, about 432 uW: pipeline
  stages that loaded in every cycle of their unit clock now load under
  their stage's valid flag, behind a gate opened by it (c7199c3, b85b858).

The netlist has 95,091 cells and 30,386 um2 of instances, +160 um2 over
release 1.3, inside the floorplan check's band (at most 30,477 um2). The
pipeline flops had no hold multiplexer to lose, and flat synthesis moves
the area of untouched units by up to about 170 um2 from one RTL change to
the next, so two gates were left out to stay in the band (the register
file's configuration gate, 16 uW, and the transforms' token pipeline,
21 uW).

**Macro power against the sign-off.** The activity table gains each
macro's leakage, scalar inputs, input buses, outputs and output-net
switching from the views, and ``make macro-power`` compares it per macro
type with the sign-off's power of the macro instances (design review H3).
On release 1.3 it found that the sign-off charges nothing for the internal
power that the views give on the macros' input buses (1.109 mW): each
macro's internal power in the sign-off equals its clock pins plus its
scalar inputs to seven digits, and a one-macro netlist in the sign-off's
timer gave the same power with and without bus toggles. Without the buses
every type of release 1.3 is within 0.7%. The comparison is therefore made
without them, the buses are added to the sign-off's power and held to the
50 mW goal as the stand-in for the sign-off's omission, and the omission is
a tool row in ``signoff/pending``.

**Power split, drop report.** ``make power-split`` sums the sign-off's power
by class and by unit over the final netlist; ``make ir-worst`` gives each
rail's worst static drop and where it lies. Both run after a whole
sign-off, and both are seen to fail on bad inputs.

**Clock tree names.** A net added at a bare clock gate took the gate's name
with its brackets, and the SPEF that the sign-off wrote from the DEF
carried it in a form its own reader refused, which stopped the power check
on the first layout of this RTL. Such nets and buffers now take labels of
letters, digits and '_' only (9a1deb8).

Runs
----

All layout runs ran at four threads from floorplan to GDS (13 to 17
minutes each).

=====================================  ==========  ==========  ==========  ============  ==========
run                                    stage       setup (ps)  hold (ps)   hold buffers  power (mW)
=====================================  ==========  ==========  ==========  ============  ==========
release 1.3 record run (b7dbd4c)       sign-off    +43.6 SS    +10.9 FF    2,399         50.36
release 1.3 RTL in the new outline     flow final  +33.7 SS    +11.8 FF    2,599         50.13 [1]_
(6a1b568)
release 1.4 RTL (de136d9)              flow final  +25.4 SS    +10.4 FF    2,536         48.89 [1]_
record run, fresh clone of 9a1deb8     sign-off    +32.7 SS    +11.3 FF    2,536         48.89
=====================================  ==========  ==========  ==========  ============  ==========

.. [1] ``signoff run --only power`` on that layout; the second after the
   clock tree's net names were mended.

The outline alone took 0.23 mW off release 1.3's RTL, from the clock tree
(0.08 mW) and the logic (0.12 mW), but not by shorter wires: the smaller
core holds the same macros, and the standard cells sit more densely, so
the router drew 801,146 um against 793,880. Release 1.4's gates took
another 1.24 mW, mostly from the registers (5.77 to 4.75 mW) and the tree
below the unit gates (1.95 to 1.45 mW), while the tree below the bank
gates grew from 0.37 to 0.85 mW with the 38 new branches. The hold buffers
drew 0.07 mW and the SLVT cells leaked 0.03 mW at TT (2,051 cells), so neither
was a lever for the goal; the clock tree above and between the unit gates
(2.7 mW) is the largest share left that no gate reaches.

Record run
----------

``make signoff RECORD=1`` in a fresh clone of 9a1deb8 with an empty build
folder and a bare environment built every stage, passed every own check
(the views check among them), and ran the whole sign-off (106 minutes in
all):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1550 s
   PASS  power        4 of 4 items passed, 2550 s
   PASS  ir           2 of 2 items passed, 3193 s
   PASS  clocks       13 of 13 items passed, 3237 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... synth_cells=95075 die_area_um2=59533 ... power_mw=48.893 ...
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record, and ``runs/units.png`` its routed layout by unit (``make unit-picture``). ``make macro-power`` on it:

.. code-block:: text

   type                macros predicted less buses   views    diff   fixed sign-off  result
   fakeram_256x128         10     3.651      3.024   3.034   -0.3%  20.000   23.034  PASS
   fakeram_256x64           2     0.295      0.290   0.290   +0.1%   2.000    2.290  PASS
   fakeregfile_128x64       4     5.439      4.968   4.944   +0.5%   4.000    8.944  PASS
   total                   16     9.385      8.282   8.267   +0.2%  26.000   34.267  PASS
   input buses by the views: 1.103 mW
   power_mw with the input buses: 49.996 mW (at most 50)  PASS

The same comparison on release 1.3's record run gave -0.3%, +0.1% and
+0.7% by type, and 51.467 mW with its 1.109 mW of input buses.

==================================  ==================  ==================
figure                              release 1.3         release 1.4
==================================  ==================  ==================
die (um)                            353.70 x 176.85     345.06 x 172.53
die area (um2)                      62,551.8            59,533.2
utilization at the floorplan        49.52%              52.34%
utilization, final                  53.8%               56.8%
power at TT, sign-off figure        50.36 mW            48.89 mW
of it from views and activity       24.36 mW            22.89 mW
with the views' input buses         51.47 mW            50.00 mW
memories by their views             8.25 mW             8.27 mW
  256x128 / 256x64 / register files 3.03 / 0.29 / 4.93  3.03 / 0.29 / 4.94
  predicted by the table, less      3.02 / 0.29 / 4.97  3.02 / 0.29 / 4.97
  buses
registers (sequential class)        5.79 mW             4.75 mW
clock tree (clock class)            4.11 mW             3.96 mW
  free / below unit gates /         1.36 / 2.01 / 0.42  1.25 / 1.45 / 0.85
  below bank and memory gates
  clock gates                       0.30 mW             0.37 mW
registers and clock tree            9.90 mW             8.71 mW
combinational                       6.20 mW             5.92 mW
leakage                             2.16 mW             2.13 mW
clock buffers from the tree         1,902               2,216
wire length                         793,880 um          837,499 um
SLVT share                          3.7%                1.9%
hold buffers                        2,399               2,536
  memory pins / input ports /       626 / 976 / 686     242 / 860 / 1,183
  other
  tree-to-tree in shift / reset /   96 / 9 / 6          236 / 12 / 3
  scan stitch
setup at SS                         +43.6 ps            +32.7 ps
hold at FF, func / shift            +10.9 / +10.9 ps    +11.3 / +11.3 ps
shift port skew at SS               22 ps               37 ps
clock slew                          29.5 ps             59.3 ps (limit 60)
static drop VDD / VSS               1.18 / 1.02%        1.27 / 1.36%
synthesized cells                   93,177              95,075
placed cells                        103,249             105,676
cell area                           16,146 um2          16,290 um2
lockup latches                      222                 258
line / branch coverage              98.63 / 96.40       98.65 / 96.46
mutants all / control               27/30, 18/20        27/30, 18/20
==================================  ==================  ==================

The clock tree's split comes from ``make power-split``; release 1.3's
from its record run's power report. The SLVT recovery kept 1.9% of the cells at SLVT (3.7% in release 1.3).
By its rule the cells that stayed are those whose paths would keep less
than 30 ps of setup at the global-route estimate with the LVT twin; where
they sit was not read. The leakage at TT that the recovery saves is small
(SLVT cells drew 0.04 mW in release 1.3), so it serves the leakage at SS
more than the TT figure.

Static drop (``make ir-worst``): the worst point of both rails lies over
the transforms' register file ``u_idft.u_rf1`` in the south-east, 18.9 um
from the nearest VDD feed and 19.2 um from the nearest VSS feed, as in
release 1.3 (8.23 and 7.12 mV there). VSS rose most (7.12 to 9.49 mV), as
the smaller die has 24 VSS feed points against 32 and none east of
x 296 um.

Hold buffers by cause (``make hold-causes``): the largest groups are the
scan-shift input ports (``re_data`` 529, ``desc_data`` 176), the estimator's
channel-estimate word into the weight unit's FIFO (206) and into the
residual path (149), the ingest's input register into its skid buffers
(178), the ring's write data into its banks (154) and the register port's
held write data into the core side in shift (153). The unit-to-unit groups
are flop-to-flop paths without logic whose multiplexer the bank gates
removed, and their capture flops behind a bank gate arrive 3.5 to 6.8 ps
after the launching flops on average, so part of the cause is in the tree:
the builder balances a bank gate's branch a few ps late. The shift groups
between the two trees number 236 (mean skew +12 ps). The ``reg_clk`` delay
chain's 13 buffers put ``reg_clk`` 7 ps past the ``clk`` tree's mean at FF.

Correction (release 1.5): this record first read the chain the wrong way
round, saying that 12 buffers, putting ``reg_clk`` 7 ps before ``clk``,
would have served the paths between the trees. Most of those paths run
from ``reg_clk`` to ``clk``, and an earlier ``reg_clk`` launches earlier and
loses hold on them, so the shorter chain would have needed more buffers,
not fewer. The counts of earlier releases do not follow the chain either
(release 1.2: 119 such buffers with ``reg_clk`` 7 ps before ``clk``; 96 at
5.5 ps after; 236 here at 7 ps after). Release 1.2's record traced its 119
to the tree stage's hold repair, which worked to the platform's wire values
and padded paths that keep 57 to 65 ps of hold at sign-off; release 1.5
moves that repair to the extraction rules and keeps the chain where
``reg_clk`` is no earlier than ``clk`` at FF.

Neither tree cause was changed in this release, since each change needs a
new layout and a whole sign-off run, and the total stays within its goal
of 2,600.

What stays open or was not checked
----------------------------------

* The sign-off charges no internal power for the macros' input buses; the
  stand-in (``make macro-power``) adds them, and the power goal then holds
  by 0.004 mW (49.996 mW). The omission stands in ``signoff/pending`` as a
  tool row, so no run with the release bars was made.
* Setup at SS keeps 2.7 ps over its goal of +30 ps, hold at FF 1.3 ps over
  its goal of +10 ps, and the clock slew 0.7 ps under the limit of 60 ps,
  at a bank gate's branch.
* The two tree causes of hold buffers above are found and not fixed.
* The size check counts 94,744 cells, buffers and ties aside, 14% under
  the planned 110,000.
* Five mutants survive, as in release 1.3 (the verification document gives
  each reason).
* No run accesses a gated memory in the first cycle after a reset (design
  review G2).
* The power figures rest on typical-only memory views, which charge an
  idle clock edge like an access.
* The DRC deck ran on 126 of the die's 630 windows, and its 90,214 markers
  lie in the 16 rules that stock blocks break too, which it does not judge.
* Release 1.3's run record gives the macros' leakage as 1.55 mW; it is
  2.06 mW (16 x 128.9 uW).
