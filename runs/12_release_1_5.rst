Release 1.5: spare cells, a metal-only ECO stage, and the margins an ECO needs
==============================================================================

Release 1.4 (9a1deb8) was signed off by its record run, but a chip team could
not yet change it after tape-out: it had no spare cells, and its margins were
nearly spent (power with the macro views' input buses 49.996 mW against 50,
clock slew 59.3 ps against 60, setup at SS +32.7 ps against a goal of +30,
hold at FF +11.3 ps against +10, 2,536 hold buffers). Release 1.5 keeps
release 1.4's RTL, outline, floorplan and locked limits, designs spare cells
in, adds a metal-only ECO stage and tries it once, and restores the margins.

Changes
-------

**Spare cells** (0fbf508, 9499309, 5a2aaeb; specification, Spare cells).
After the port and tie repair that follows global placement,
``flow/spares.tcl`` puts clusters on a 17 um checkerboard over the core, each
at the placed cell nearest its grid point, and more clusters where a cell is
still out of reach. A cluster holds two ``INVx1``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx4``, one
``SDFHx1`` and a low and a high tie cell, all RVT, inputs tied, outputs open,
dont_touch, named ``spare_N_*``. The spare flop's clock pin is tied, so it
draws no clock power. The floorplan check and the chain check exempt
``spare_`` flops by name, count them apart and still fail on a design flop
left off a chain (their fail cases gained one such case each).
``make check-spares`` holds the final layout to the rules and is seen to fail
on eight bad inputs.

**Metal-only ECO stage** (c9132c8, 460dbc3, 60c1d5c, b3ce790; integration
notes, Spare cells and ECO). ``make eco-metal ECO_CHANGE=file`` starts from
the routed database and the sign-off's parasitics, runs the edits, legalizes
with every unchanged cell locked (and stops if one moved), records every
net's pin set by name and destroys and routes again each net whose set
changed, and each net that the router then stops on without an access point
(DRT-1231, listed), keeps the fill, and writes a new database, DEF, netlist,
SPEF and GDS with a report. ``signoff/pucch_rx_eco.toml`` signs an ECO off
with ``[frozen]`` against the routed start (``base_layers``, ``placement``,
``pins``, ``outline``); no ``except`` was needed. ``make eco-trial`` is the
trial below, ``make eco-scan-flush`` the chain check and flush on the ECO's
netlist. The routed hold stage of the main flow (``5_4_eco``) compares pin
sets too.

**Clock slew at TT** (a30973a). The tree stage adds a typical scene and
judges slew at every clock sink on the extraction rules' estimate, which
read release 1.4's routed edges within 2 to 3 ps. A driver over the aim of
48 ps is made stronger (clock gates through their sizes, tree buffers up to
``BUFx24``, then the fastest threshold), and a gate still over the aim
shares its load with a twin gate on the same clock, enable and test enable,
half the sinks each along the longer axis. No buffer goes behind a gate.

**Branch balance.** Each bank gate's branch is measured against the flops
that launch into it, at SS and FF; a branch off by more than 1.5 ps gets the
gate size and threshold that bring a sample of its registers nearest at
both, within the slew aim.

**Hold.** The tree stage's hold repair works to the extraction rules. The
``reg_clk`` chain ends no earlier than the ``clk`` tree's mean at FF, so
that ``reg_clk`` to ``clk`` paths keep their hold. The routed hold repair
keeps 12 ps (10 before): on the first layout of this flow, sign-off read
10.4 ps at FF where that repair had met 10 on the same rules.

**Checks and reports.** ``make clock-report`` gives each bank branch's
offset per corner; ``make hold-causes`` gives the least and median hold that
each cause's chains keep, and its limit is 2,400; ``make power-split``
counts spare cells as a class; ``make macro-power`` holds the power with
the input buses to the goal less a reserve of 0.1 mW (49.9 mW), with a fail
case for a reserve it cannot keep; the goal ``power_reserve_mw`` holds the
sign-off's ``power_mw`` to 48.8 mW (ff11379, da153cf, a03e6a8).

**Record of release 1.4 corrected** (d95a123): an earlier ``reg_clk``
launches earlier and loses hold on ``reg_clk`` to ``clk`` paths, so the
shorter chain would not have served them.

Branch balance: three attempts
------------------------------

The target is every bank gate's branch within 2 ps of its launching flops'
mean at SS and at FF. Three ways were tried on the same placed database
(3_5_detail of this flow), judged at the tree stage on the extraction rules:

1. Moving each off-balance gate to another tap of the tree at its level,
   whose arrival fits. It did not converge: 44 branches within 1.5 ps became
   28, since each move loads the new tap's other sinks (scratch run, not
   committed).
2. The gate's size and threshold, chosen on a sample of up to eight of its
   registers so that the worse of the two corners comes nearest, within the
   slew aim (committed): 115 of 249 within 2 ps at SS and 157 at FF, mean
   +0.8 and +0.5 ps, worst +43.7 and +28.3 ps; 1,033 hold buffers in the
   tree stage.
3. Lifting a late branch's gate one stage up the tree onto its buffer's
   input net and delaying an early branch by buffers ahead of the gate, then
   the gate's size (scratch run): 103 at SS and 133 at FF, worst 26.2 and
   15.3 ps, 1,200 hold buffers in the tree stage. Without the lifts: 114 and
   151, worst 43.7 and 28.3 ps, 1,049 hold buffers. The samples read better
   than the whole branches did afterwards, since a lift or a delay cell also
   moves the branches and launching flops around it. Neither was better by
   count, so neither was committed.

The branches that stay furthest off are launched by few flops or by a
memory's clock pin: the estimator's ``u_cg_est_word`` and ``u_cg_ce_rdata``
(129 registers each, launched from the channel-estimate memory's read) are
+43.7 ps at SS, and ``u_idft.u_cg_out`` (33 registers, 4 launching flops)
+25.1 ps. A late branch costs hold on the paths into it and an early one
setup; both margins hold at sign-off (below), and the balance stays a
listed miss with these figures (``signoff/pending``).

Trial ECO
---------

``make eco-trial ECO_START=<record build>/layout/6_2_final.odb
ECO_SPEF_DIR=<sign-off parasitics of that layout>`` ran on the routed
database of the first record invocation of 78a2b3f's flow (its final DEF
equals the record run's byte for byte) and took 85 s at four threads. The
trial chose, among 52,673 two-pin data nets with an unused spare buffer
within 20 um of the sink, the nearest one with at least 200 ps of setup and
40 ps of hold: ``net16336``, between two hold buffers (``hold17499/Y`` to
``hold18257/A``), with ``spare_4_bufx4_9`` 0.3 um from the sink. From
``build/eco/eco.rpt``:

.. code-block:: text

   spare cells put to use 1
     spare_4_bufx4_9 BUFx4_ASAP7_75t_R
   nets rerouted 3 (worst setup and hold through each after, ps)
     spare_4_lo - -
     net16336 499.3 91.1
     spare_4_bufx4_9_out 499.3 91.1
   nets without access point (DRT-1231) 0
   antenna 0, wiring faults 0, design rule violations 0
   worst slack (ps)        start, SPEF      start      after     change
   setup func SS                  40.7       29.6       29.6       +0.0
   hold func FF                   11.9       12.4       12.4       +0.0
   hold shift FF                  11.9       12.4       12.4       +0.0

Through the changed net, setup went from 540.4 to 499.3 ps and hold from
74.5 to 91.1 ps on the stage's own extraction. No cell was added, changed,
moved or removed: the spare stood in place, so legalization had nothing to
do. The stage's extraction reads setup 11 ps below the sign-off's on the
same layout, so its figures serve the comparison only.

``signoff run signoff/pucch_rx_eco.toml -D start=<record build>/layout -D
layout=build/eco --only function,logic,layout,decks,timing`` passed every
check it ran (60 minutes, with another run on the machine):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 994 s
   PASS  lvs          7 of 7 items passed, 1534 s
   PASS  slack        45 of 45 items passed, 1707 s
   PASS  equiv        6 of 6 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2781 s
   PASS  rtl          7 of 7 items passed, 3550 s
   PASS  routing      5 of 5 items passed, 3623 s
   figures: ... power_mw=48.602 ... setup_slack_ns=0.04122 hold_slack_ns=0.011882 ...
   SIGNOFF PARTIAL pucch_rx_eco (not signed off): 27 passed; not applicable: antenna;
     not run: lock, rebuilt, levels, goals, faults, record

Frozen reported 0 changes in ``base_layers``, ``placement``, ``pins`` and
``outline`` (``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 3);
routing 0 opens and 0 shorts in 113,897 signal nets. No ``except`` was
needed. The function checks (design, bench, coverage, mutants, gatesim)
passed, the bench among them on the ECO's netlist. The worst slacks and
power equal the record run's to the figures shown. ``make eco-scan-flush``
checked the eight chains on the ECO's netlist and flushed them (every chain
shifts the pattern through). The trial is not the release: its database
stays in the build folder.

Runs
----

All layout runs ran at four threads from floorplan to GDS; the tree stage
now takes about 20 minutes of the 35 to 45 (its slew and balance steps).

=====================================  ==========  ==========  ==========  ============  ==========
run                                    stage       setup (ps)  hold (ps)   hold buffers  power (mW)
=====================================  ==========  ==========  ==========  ============  ==========
record run of release 1.4 (9a1deb8)    sign-off    +32.7 SS    +11.3 FF    2,536         48.89
first layout with spares, 1.4 tree     flow final  +23.8 SS    +12.5 FF    -             -
  (5a2aaeb)
new tree stage, routed hold at 10 ps   sign-off    +41.2 SS    +10.4 FF    1,985         48.60 [1]_
  (a30973a before the 12 ps reserve)
first record invocation (ff11379)      stopped     -           -           1,986         -
record run, fresh clone of 78a2b3f     sign-off    +41.2 SS    +11.9 FF    1,986         48.60
trial ECO on the record layout         sign-off    +41.2 SS    +11.9 FF    1,986         48.60
  (60c1d5c)
=====================================  ==========  ==========  ==========  ============  ==========

.. [1] ``signoff run --only`` of the timing, clocks, power, ir and layout
   checks on that layout.

The third run read 10.4 ps of hold at FF where the routed hold repair had
met 10 on the same extraction rules, so that repair now keeps 12 ps, which
gave +11.9 ps for one more buffer. The first record invocation, in a fresh
clone of ff11379, stopped at the own equivalence check of the final
netlist: the checker left it undecided at its 1,800 s budget. The make
target then stopped the run before the sign-off; 78a2b3f notes such a
failure and goes on. In the second invocation the checker again found no
relation within the budget. With the two twin clock gates folded into their
gates (``tools/merge_twins.py``, 75c6b46) the same netlist proved equal in
about 3.5 minutes, so the twins are the cause; the sign-off's own equiv
check proved the netlist with the twins in, in both the record run and the
trial ECO.

Record run
----------

``make signoff RECORD=1`` in a fresh clone of 78a2b3f with an empty build
folder and a bare environment rebuilt every stage, ran every own check
(the final netlist's equivalence failed, as above; every other own check
passed, each also seen to fail on its bad inputs) and the whole sign-off
(about 2 hours 50 minutes in all, 62 minutes of them the sign-off):

.. code-block:: text

   [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
     used up its share at 1663 s; no-proof no relation between the registers was found
   ...
   PASS  slack        45 of 45 items passed, 1569 s
   PASS  power        4 of 4 items passed, 3300 s
   PASS  clocks       13 of 13 items passed, 3732 s
   PASS  ir           2 of 2 items passed, 3734 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks that failed: equivalence-final

The hand-off views were rebuilt (``make handoff``) and held to the layout
by ``make check-views``: every port group's SS setup through the models
within 1.9 ps of the flat timing (``re_ready``), FF hold within 0.2 ps.

``runs/signoff.csv`` is this run's record, and ``runs/units.png`` its
routed layout by unit with the spare clusters as white squares
(``make unit-picture``, drawn from the first invocation's final DEF, which
equals this run's). The goals, from the report:

.. code-block:: text

   goals hold_slack_func_FF_ns 0.011882 (at least 0.01)
   goals hold_slack_shift_FF_ns 0.011882 (at least 0.01)
   goals setup_slack_func_SS_ns 0.04122 (at least 0.03)
   goals power_mw 48.602 (at most 50)
   goals power_reserve_mw 48.602 (at most 48.8)
   goals macro_view_power_mw 8.2675 (at most 8.5)
   goals register_clock_power_mw 8.4176 (at most 17.54)
   goals synth_cells 95075 (at most 1.0471e+05)
   clocks slew/func/TT 43.493 ps (at most 60), u_regs.u_file.results[8]$_DFF_P_/CLK; 0 of 18905 pins over

``make macro-power`` on it (the input-bus row of ``signoff/pending`` tried
again: the sign-off's figure per macro type still equals the table without
the buses, within 0.5%, so the sign-off still leaves them out):

.. code-block:: text

   type                macros predicted less buses   views    diff   fixed sign-off  result
   fakeram_256x128         10     3.651      3.024   3.034   -0.3%  20.000   23.034  PASS
   fakeram_256x64           2     0.295      0.290   0.290   +0.1%   2.000    2.290  PASS
   fakeregfile_128x64       4     5.439      4.968   4.943   +0.5%   4.000    8.943  PASS
   total                   16     9.385      8.282   8.268   +0.2%  26.000   34.268  PASS
   input buses by the views: 1.103 mW
   power_mw with the input buses: 49.705 mW (at most 49.9, the goal 50 less a reserve of 0.1)  PASS

``make power-split``:

.. code-block:: text

   class                                        cells  internal switching  leakage    total
   memories, from the views                        16     6.043     0.162    2.062    8.268
   logic and repair buffers                     82200     2.131     3.715    0.051    5.897
   registers and latches                        18905     4.125     0.611    0.007    4.743
   clock tree, below a unit gate                  352     0.666     0.677    0.001    1.345
   clock tree, free                               138     0.530     0.600    0.000    1.130
   clock tree, below a bank or memory gate        789     0.295     0.446    0.005    0.746
   clock gates                                    281     0.234     0.168    0.013    0.414
   hold buffers                                  1986     0.038     0.021    0.000    0.060
   spare cells                                   2236     0.000     0.000    0.000    0.000
   total                                       106903    14.062     6.400    2.140   22.602

The spares draw 0.24 uW, all leakage. The power fell 0.29 mW against
release 1.4 without the tree above the unit gates being touched for it:
the sign-off's clock power fell from 3.96 to 3.67 mW (by ``make
power-split``: free tree 1.25 to 1.13, below the unit gates 1.45 to 1.35,
below the bank and memory gates 0.85 to 0.75, the gates 0.37 to 0.41), which the new tree stage's stronger drivers and the earlier tree
gave without a change aimed at power; which of its steps saved most was not
isolated.

``make hold-causes``:

.. code-block:: text

   cause                           buffers  chains  BUFx2  BUFx4  mean skew ps  hold kept ps: least, median
   scan stitch, same branch              4       4      4      0          4.3            17.9    25.0
   memory pins                         188     151    150     38        -10.0            22.1    35.0
   tree-to-tree skew in shift          218      71    175     43          0.5            23.2    70.8
   reset paths                           8       1      7      1            -            46.3    46.3
   input ports                         793     237    238    555            -            16.2    29.4
   other                               775     599    613    162          1.8            19.1    35.9
   total                              1986    1063   1187    799

Of the 218 buffers between the trees, 64 come from the tree stage's repair
(now on the extraction rules) and 154 from the global-route repair, read by
the names in the tree stage's database. Their paths keep 23.2 ps of hold at
least and 70.8 ps at the median at FF on the final parasitics, so most pad
paths that needed none; ``reg_clk`` arrives 0.3 ps after ``clk`` at FF in
the sign-off (209.1 against 208.8 ps). The global-route repair is the next
lever.

``make clock-report`` gives the branches on the final parasitics:

.. code-block:: text

   SS     bank branches against their launching flops: 249, 102 within 2 ps, mean +1.0 ps, worst 44.2 ps
   TT     bank branches against their launching flops: 249, 129 within 2 ps, mean +0.7 ps, worst 34.0 ps
   FF     bank branches against their launching flops: 249, 143 within 2 ps, mean +0.7 ps, worst 28.4 ps

Before and after
----------------

==================================  ==================  ==================
figure                              release 1.4         release 1.5
==================================  ==================  ==================
spare clusters / cells              none                172 / 2,236
spare area, share of synthesized    -                   250.8 um2, 2.35%
  cells
worst distance to a cluster         -                   17.15 um
                                                        (``_123470_`` at
                                                        270.7, 89.8 um,
                                                        from ``spare_88``)
trial ECO                           -                   1 spare used, 3
                                                        nets rerouted, 0
                                                        DRT-1231 nets,
                                                        slack unchanged;
                                                        27 checks pass
power at TT, sign-off figure        48.89 mW            48.60 mW
with the views' input buses         50.00 mW            49.70 mW
memories by their views             8.27 mW             8.27 mW
  256x128 / 256x64 / register files 3.03 / 0.29 / 4.94  3.03 / 0.29 / 4.94
registers (sequential class)        4.75 mW             4.74 mW
clock tree (clock class)            3.96 mW             3.67 mW
  free / below unit gates /         1.25 / 1.45 / 0.85  1.13 / 1.35 / 0.75
  below bank and memory gates
  clock gates                       0.37 mW             0.41 mW
registers and clock tree            8.71 mW             8.42 mW
combinational                       5.92 mW             5.92 mW
leakage                             2.13 mW             2.14 mW
clock buffers                       2,216 [2]_          1,279 (power split)
clock gates                         279                 281 (2 twins)
worst clock slew at TT              59.3 ps             43.5 ps, at
                                                        ``u_regs.u_file.
                                                        results[8]``
bank branches within 2 ps, SS / FF  not counted [3]_    102 / 143 of 249
branch offset mean, SS / FF         +3.5 to +6.8 ps     +1.0 / +0.7 ps,
                                    by hold group       worst 44.2 ps
hold buffers                        2,536               1,986
  memory pins / input ports /       242 / 860 / 1,183   188 / 793 / 775
  other
  tree-to-tree in shift / reset /   236 / 12 / 3        218 / 8 / 4
  scan stitch
hold kept between the trees         not read            23.2 least, 70.8
                                                        median (ps)
setup at SS                         +32.7 ps            +41.2 ps
hold at FF, func / shift            +11.3 / +11.3 ps    +11.9 / +11.9 ps
shift port skew at SS               37 ps               21 ps
static drop VDD / VSS               1.27 / 1.36%        1.27 / 1.35%
SLVT share                          1.9%                2.4%
wire length                         837,499 um          836,388 um
synthesized cells                   95,075              95,075
placed cells                        105,676             106,887
cell area                           16,290 um2          16,444 um2
lockup latches                      258                 261
line / branch coverage              98.65 / 96.46       98.65 / 96.46
mutants all / control               27/30, 18/20        27/30, 18/20
==================================  ==================  ==================

.. [2] As given in release 1.4's record; its count was not repeated here,
   and ``make power-split`` counts 1,279 buffers in the three tree classes
   of release 1.5, so the two figures may not count alike.
.. [3] Release 1.4's record gave the capture branches' lateness by hold
   cause group only. Measured in a scratch session on its tree stage's
   database with this release's branch procedures (extraction rules'
   estimate, not final parasitics): 87 of 248 within 2 ps at SS and 131 at
   FF.

Placed cells rose by 1,211 and cell area by 154 um2 against release 1.4:
the 2,236 spares (250.8 um2) came in, and 550 fewer hold buffers and a
smaller clock tree went out. The SLVT share rose from 1.9% to 2.4%, within its
goal of 5.5%; which paths took the added SLVT cells was not read.

Run with the release bars
-------------------------

In the same clone, after the record run, the clone was brought to 46b5a65
(the twin folding of the equivalence check, its fail cases, documents and
``runs/signoff.csv``; the layout scripts unchanged, so no stage was redone).
``make merge-twins-fails`` passed, and the final netlist's equivalence
(``make equivalence`` on ``build/layout/final.v``) gave EQUIVALENT, about a
minute with the machine otherwise idle. Then ``signoff run
signoff/pucch_rx.toml --release`` ran on the same build. The own checks
were not all run again in that invocation: ``make signoff RELEASE=1`` would
have repeated the record run's own checks on unchanged inputs for another
hour.

It gave SIGNOFF PASS with the release bars, 29 checks, the record check
among them (every main figure within 2% of ``runs/signoff.csv``), in 62
minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed, 3099 s
   PASS  ir           2 of 2 items passed, 3693 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=48.602 period_ns=1.0172 setup_slack_ns=0.04122 hold_slack_ns=0.011882 ...
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The plan expected this run to fail on the tool row of ``signoff/pending``.
It did not: the sign-off judged its own checks, goals and record, and did not
count the two rows of ``signoff/pending`` (the macro input buses, which its
power check leaves out, and the branch balance, which it has no check for)
as open items. Both rows stay open as the project's own, with the stand-in
``make macro-power`` and the clock report.

What stays open or was not checked
----------------------------------

* ``power_macro_input_buses`` (tool row): tried again in this release; the
  sign-off still charges no internal power on the macros' input buses.
  ``make macro-power`` stands in (49.705 mW with them, at most 49.9).
* ``clock_branch_balance``: the 2 ps branch balance was missed after three
  ways (102 of 249 at SS, 143 at FF, worst 44.2 ps).
* The record run's own equivalence check of the final netlist failed (two
  invocations undecided); it passes with the twins folded, in the same clone
  after the record run, and the sign-off's equiv passed in the record run.
* Most hold buffers between the trees pad paths with tens of ps of hold
  (median 70.8 ps); 154 of the 218 come from the global-route repair, which
  was not changed.
* The size check counts 94,744 cells, buffers and ties aside, 14% under
  the planned 110,000, as in release 1.4.
* Five mutants survive, as in release 1.4 (the verification document gives
  each reason).
* The power figures rest on typical-only memory views; DRC is judged by the
  kit's deck on the windows that the sign-off draws (90,848 markers in the
  rules that stock blocks break too, which it does not judge).
* Where the added SLVT cells sit, and which step of the new tree stage saved
  the clock power, were not read.
