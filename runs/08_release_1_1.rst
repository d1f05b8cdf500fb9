Release 1.1: hold buffers removed at their causes, with a hold reserve
======================================================================

Release 1.0 (515e645) carried 5,270 hold buffers, 4.4% of its cells, and
kept only +5.2 ps of hold at FF. Release 1.1 takes out the causes of most of
them and closes hold with a 10 ps reserve in both modes. The RTL is
unchanged (040b335), and the bench files are as locked.

``make hold-causes`` (commit c9413fc) times each chain of hold buffers at
the fast corner in both modes and sorts it by the cause of its worst path.
On the 1.0 layout it showed three causes that are the layout's own:

* Scan stitches (2,707 buffers). The chains ran in bands across the die and
  joined flops of different clock-gate branches or leaves of the tree. Their
  clocks arrive together (about 1 ps of mean skew), but the 5% derate on the
  part of the tree that two neighbours don't share counts against the short
  path from QN to SI.
* The two trees in shift (647 buffers, and 407 more on the ``reg_`` outputs).
  Both clock ports carry the tester's clock, and the ``reg_clk`` tree
  reached its 129 registers at 75 ps against 347 ps for the ``clk`` tree at
  SS.
* The hold margin of the repair, which was 0.

Changes
-------

Commit 2edc5df stitches the chains after global placement by clock-gate
branch, and again once the tree is built, leaf net by leaf net in the
tree's order, with a lockup latch at each change of tree or branch (14
latches, chains of 2,329 or 2,330 flops). A chain of 14 BUFx4 cells at the
``reg_clk`` root delays that tree to the ``clk`` tree's mean arrival at FF,
as the tree stage estimates it. Hold repair at the tree and global-route
stages keeps a 10 ps margin. Commit 998c8b4 sets the release goals
(``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` at least 0.010,
``setup_slack_func_SS_ns`` at least 0.030) and has ``make hold-causes`` fail
above 2,600 buffers.

The first try of the new order grouped each branch in placement order but
left the tree out. It removed the buffers on stitches across branches and
left 216 within a branch (2,505 in all at global route). Stitching along the
tree's leaves took those to 0 (2,381, and 2,387 after the fix below).
The first try of the chain also put
the ``reg_clk`` flops at the head of a chain, where ``scan_in[0]`` into a
``reg_clk`` flop left 2.6 ps of setup at global route in ``func``. They now
sit inside a chain.

Runs
----

The first ``make signoff RECORD=1``, in a fresh clone of 998c8b4, passed
every own check and then failed three sign-off checks. The rtl and equiv
checks found four registers of the final netlist whose next state differs
from the RTL (``u_est.job_q[25]``, ``u_ring.rq_row[5]`` to ``[7]``), and the
gate-level bench failed on every test with wrong UCI and LLR words::

    FAIL  gatesim      12 of 24 items passed, 1027 s
    FAIL  equiv        5 of 6 items passed, 1553 s
            fail registers: 4 of 18653 registers' next states differ from the synthesised netlist: u_est.job_q[25], u_ring.rq_row[5], u_ring.rq_row[6], u_ring.rq_row[7]
    FAIL  rtl          5 of 6 items passed, 2282 s

Timing repair after placement had given the scan output buffer of chain 0,
driven by the chain's last flop ``u_est.job_q[25]``, functional loads of
that flop, and the stitch along the tree moved the buffer's input to the
new chain end. The own equivalence check had passed, because it proves the
placed netlist, which is stitched before the tree. Commit 91d7e58 leaves
such a buffer in place and cuts the port's own buffers off where their
path meets a shared net, and commit 8a2ad4d has ``make signoff`` prove the
final netlist as well (``make equivalence-final``). On the faulty final
netlist that check found no proof within its 30-minute budget (INCONCLUSIVE,
exit 2), which fails it, and on the mended one it gives EQUIVALENT.
The run was stopped there, and its figures are not used.

``make signoff RECORD=1`` in a fresh clone of 8a2ad4d with an empty build
folder then rebuilt every stage, passed every own check, the equivalence of the final
netlist among them, and the whole sign-off run with ``--record`` gave
SIGNOFF PASS with 28 checks, the three new goals among them (about 25
minutes for the build and own checks, 71 for the sign-off run). It wrote
``runs/signoff.csv``. Its final DEF equals that of the layout run of
8a2ad4d in a scratch folder, whose slack check gave the same figures.

The separate run with the release bars (``signoff run signoff/pucch_rx.toml
--release`` in the same clone, after the record run) gave SIGNOFF PASS with
29 checks, the record check among them (about 72 minutes).

==========================================  ====================  ====================
figure (sign-off run unless named)          1.0 (515e645)         1.1 (8a2ad4d)
==========================================  ====================  ====================
hold buffers (``make hold-causes``)         5,270                 2,387
worst hold at FF, ``func`` / ``shift``      +5.2 / +5.2 ps        +13.1 / +12.2 ps
worst hold at TT, ``func`` / ``shift``      +12.9 / +11.6 ps      +22.8 / +20.7 ps
setup at SS, ``func``                       +43.7 ps              +42.4 ps
setup at SS, ``shift``                      +3,466 ps             +3,437 ps
cells synthesized                           108,707               108,707
cells placed                                120,400               117,863
cell area                                   17,596 um2            17,364 um2
SLVT share (``make layout-figures``)        5.5%                  9.1%
power at TT, sustained workload             90.41 mW              90.03 mW
  memories                                  63.43 mW              63.43 mW
  clock tree                                6.49 mW               6.24 mW
  registers                                 13.39 mW              13.27 mW
  combinational                             7.10 mW               7.10 mW
  leakage (in the above)                    2.16 mW               2.19 mW
``clk`` insertion, SS / TT / FF             347 / 265 / 218 ps    329 / 250 / 205 ps
``reg_clk`` insertion, SS / TT / FF         75 / 55 / 44 ps       414 / 306 / 242 ps
shift port skew (SS)                        272 ps                85 ps
clock skew over all registers               289 ps                165 ps
routed wire length                          917,088 um            849,626 um
vias                                        1,199,839             1,159,071
static drop, VDD / VSS                      1.87% / 1.63%         1.87% / 1.63%
DRC in the drawn windows                    0                     0
scan lockup latches                         1                     14
views check, SS setup / FF hold             1.4 / 0.5 ps          0.9 / 0.3 ps
bench interval / latency / return           15,974 / 18,410 / 11  15,974 / 18,410 / 11
coverage, lines / branches                  98.64% / 96.70%       98.64% / 96.70%
mutants, all / control                      29 of 30 / 20 of 20   29 of 30 / 20 of 20
==========================================  ====================  ====================

The die, outline, port budgets (every port group within its budget in the
clocks and slack checks) and the static drop hold. The memories' power is
unchanged, and the clock tree's fell by 0.25 mW with the shorter chains and
fewer hold buffers. Setup at SS is 1.3 ps below release 1.0 and 12.4 ps
above the new floor.

The SLVT share rose from 5.5% to 9.1%, so the target that every figure of
1.0 holds is missed there. Its share of 117,863 cells means about 10,700
SLVT cells against 6,600. The count grew in the global-route stage, whose
setup repair swaps the threshold voltage of about 25,000 cells in both
releases, and where release 1.0 also added 2,600 RVT hold buffers. It stays
far below the specification's 25%, and the cause inside that repair was not
traced in this session.

Excerpt of the sign-off run's log::

    PASS  equiv        6 of 6 items passed, 751 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  slack        45 of 45 items passed, 1913 s
    PASS  power        4 of 4 items passed, 1969 s
    PASS  ir           2 of 2 items passed, 2416 s
    PASS  rtl          7 of 7 items passed, 2440 s
    PASS  clocks       13 of 13 items passed, 3535 s
    PASS  routing      5 of 5 items passed, 4248 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=17364 wire_length_um=8.4963e+05 power_mw=90.029 period_ns=1.0172 setup_slack_ns=0.042356 hold_slack_ns=0.012171
    SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals of the same run::

    goals hold_slack_func_FF_ns | 0.013139 (at least 0.01)
    goals hold_slack_shift_FF_ns | 0.012171 (at least 0.01)
    goals setup_slack_func_SS_ns | 0.042356 (at least 0.03)

The layout picture is ``runs/units_large.png`` (``runs/units.png`` in the
README).

Hold buffers by cause (``make hold-causes`` on each final layout):

=============================  =======  =======
cause                          1.0      1.1
=============================  =======  =======
scan stitch across branches    2,545    0
scan stitch, same branch       162      0
memory pins                    732      890
tree-to-tree skew in shift     647      122
reset paths                    5        12
input ports                    477      1,011
other                          702      352
total                          5,270    2,387
=============================  =======  =======

The ``reg_`` outputs, under "other" in 1.0 (407 buffers), need none now.
The buffers at input ports and memory pins grew. Of the 1,011 at input
ports, 607 are on ``re_data`` and 116 on ``desc_data`` in ``func``, whose
budgets count from the mean clock arrival with the derate on both sides, so
each takes about 45 ps of delay with the new margin. Another 249 are on the
``reg_`` inputs in shift: in 1.0 the ``reg_clk`` registers took their clock
about 170 ps before the tester clock's mean arrival and met hold unaided,
and they now take it 35 ps after. The memories' write data need the views'
own hold time. These are set by the constraints, the memory views and the
shift balance, so they stay.

What stays open or was not checked
----------------------------------

* The ``reg_clk`` chain is fitted to the tree stage's estimate of the
  ``clk`` tree, which reads about 40 ps slower at FF than the extracted
  tree. ``reg_clk`` therefore arrives 37 ps after ``clk`` at FF and 85 ps
  after it at SS, and the 121 buffers on paths from ``clk`` to ``reg_clk``
  in shift come from that, and part of the 249 on the ``reg_`` inputs. A
  second fit at global route was written and run once: the router's
  estimate still read the ``clk`` tree 19 ps slow at FF (224 ps against the
  extracted 205 ps), and the layout tool refused to remove the chain's cell
  next to the port, so nothing changed, and the script was left out of this
  release.
* The SLVT share (9.1% against 5.5%), as above.
* Memory timing and power rest on typical-only views with a 10% derate.
* DRC is judged on the windows that the sign-off command draws.
