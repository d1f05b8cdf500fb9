Release 1.2: the SLVT share held, and the two trees in step in shift
====================================================================

Release 1.1 (8a2ad4d) met its hold reserve and its hold-buffer target, and
left two figures open: the SLVT share had risen from release 1.0's 5.5% to
9.1%, and ``reg_clk`` reached its registers 37 ps after ``clk`` at FF and
85 ps after it at SS. Release 1.2 closes both at their causes. The RTL is
unchanged (040b335), and the bench files are as locked.

Causes
------

**The reg_clk chain.** The tree stage fits the chain at the ``reg_clk``
root to the ``clk`` tree's mean arrival at FF. It read both arrivals with
the platform's wire values, which the repairs work to. On the layout of
release 1.1 the four estimates of the ``clk`` tree's mean arrival at FF
were (one run each, same database):

========================================================  ============
estimate                                                  ``clk``, ps
========================================================  ============
tree stage, platform's wire values                        238.5
tree stage, extraction rules (set_extraction_rules_file)  203.1
global route, platform's wire values                      223.0
global route, extraction rules                            202.9
sign-off extraction                                       205
========================================================  ============

``reg_clk`` read 240.9 ps with the rules against 242 ps extracted. The
platform's values read the ``clk`` tree 35 ps slow, and the chain was 3
cells too long.

**The SLVT share.** The global-route repair sizes every cell for slack and
area together (about 25,000 threshold swaps in both releases). An SLVT cell
costs no more area than its LVT twin, and the repair counts no leakage, so
the share follows the repair's path choices: 10,761 SLVT cells after it in
release 1.1, against 6,622 in release 1.0, whose tree stage had handed it
a similar design (8,319 and 7,553 SLVT cells). Many
of them sit on paths with slack to spare. A power-recovery pass of the
repair (``repair_timing -recover_power 100``) was run once on the release
1.1 database after the global-route repair and changed no cell, since its
moves count area, not leakage.

Changes
-------

* Commit 0c48976: the tree stage estimates both arrivals from the
  extraction rules that sign-off extracts with, fits the chain (11 cells
  instead of 14), and then returns to the platform's values for the repairs.
* Commit 850bba9: after the global-route setup repair and ahead of hold
  repair, every SLVT cell outside the clock network whose output keeps at
  least 30 ps of setup with the LVT twin in its place takes that twin
  (``flow/vt_recover.tcl``). It swaps bands from the most slack down and
  takes back each swap that brings a cell under 30 ps. The twin has the
  same footprint, so no cell moves. ``make layout-figures`` now fails above
  5.5%, and ``make check-slvt-fails`` sees it fail on a case with one SLVT
  cell in ten.
* Commit beb5fe9: the first layout with both changes passed sign-off's
  slack check, but four register-port inputs (``reg_wdata`` into
  ``u_regs.wdata_q``) had 8.8 to 9.7 ps of hold at FF in ``func``, under the
  10 ps goal: the global-route repair had met 10 ps on estimated wires. The
  ECO stage now extracts the routed design with sign-off's rules and pads
  only the ends under the reserve (``flow/eco_hold.tcl``): five ends, four
  buffers and one resized cell. A first version read no wires (the
  extraction reaches timing only with ``-for_timing``) and was mended before
  the record run.

Runs
----

``make signoff RECORD=1`` in a fresh clone of 0d82af1 with an empty build
folder and a bare environment rebuilt every stage and passed every own
check, the equivalence of the final netlist, the SLVT share (1.7%, RVT
70.4%, LVT 27.9%) and its failing case among them. The whole sign-off run
with ``--record`` then gave SIGNOFF PASS with 28 checks, the three goals
among them (about 31 minutes for the build and own checks, 69 for the
sign-off run). It wrote ``runs/signoff.csv``. Its final DEF is
byte-identical to that of the scratch layout run of the same flow, whose
slack check had given the same slacks.

The separate run with the release bars (``signoff run signoff/pucch_rx.toml
--release`` in the same clone, after the record run) gave SIGNOFF PASS
with 29 checks, the record check among them, and printed the same figures
as the record run (about 66 minutes)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ====================  ====================  ====================
figure (sign-off run unless named)          1.0 (515e645)         1.1 (8a2ad4d)         1.2 (0d82af1)
==========================================  ====================  ====================  ====================
hold buffers (``make hold-causes``)         5,270                 2,387                 2,187
worst hold at FF, ``func`` / ``shift``      +5.2 / +5.2 ps        +13.1 / +12.2 ps      +12.6 / +13.1 ps
worst hold at TT, ``func`` / ``shift``      +12.9 / +11.6 ps      +22.8 / +20.7 ps      +22.7 / +20.2 ps
setup at SS, ``func``                       +43.7 ps              +42.4 ps              +44.9 ps
setup at SS, ``shift``                      +3,466 ps             +3,437 ps             +3,436 ps
cells synthesized                           108,707               108,707               108,707
cells placed                                120,400               117,863               117,844
cell area                                   17,596 um2            17,364 um2            17,369 um2
SLVT share (``make layout-figures``)        5.5%                  9.1%                  1.7%
power at TT, sustained workload             90.41 mW              90.03 mW              89.87 mW
  memories                                  63.43 mW              63.43 mW              63.43 mW
  clock tree                                6.49 mW               6.24 mW               6.24 mW
  registers                                 13.39 mW              13.27 mW              13.25 mW
  combinational                             7.10 mW               7.10 mW               6.95 mW
  leakage (in the above)                    2.16 mW               2.19 mW               2.13 mW
``clk`` insertion, SS / TT / FF             347 / 265 / 218 ps    329 / 250 / 205 ps    329 / 249 / 205 ps
``reg_clk`` insertion, SS / TT / FF         75 / 55 / 44 ps       414 / 306 / 242 ps    339 / 250 / 198 ps
shift port skew (SS)                        272 ps                85 ps                 20 ps
clock skew over all registers               289 ps                165 ps                77 ps
routed wire length                          917,088 um            849,626 um            852,483 um
vias                                        1,199,839             1,159,071             1,171,799
static drop, VDD / VSS                      1.87% / 1.63%         1.87% / 1.63%         1.87% / 1.63%
DRC in the drawn windows                    0                     0                     0
scan lockup latches                         1                     14                    14
views check, SS setup / FF hold             1.4 / 0.5 ps          0.9 / 0.3 ps          1.1 / 0.3 ps
bench interval / latency / return           15,974 / 18,410 / 11  15,974 / 18,410 / 11  15,974 / 18,410 / 11
coverage, lines / branches                  98.64% / 96.70%       98.64% / 96.70%       98.64% / 96.70%
mutants, all / control                      29 of 30 / 20 of 20   29 of 30 / 20 of 20   29 of 30 / 20 of 20
==========================================  ====================  ====================  ====================

Every figure of release 1.0 holds or improves: hold, setup, cells, cell
area, SLVT share, die, port budgets (every port group within its budget in
the clocks and slack checks), static drop, DRC, views check and bench
figures. Setup at SS is 1.2 ps above release 1.0 and 2.5 ps above release
1.1, although 6,413 SLVT cells went to LVT: the recovery keeps 30 ps on
every path that it touches, and the worst paths were below that already.
Leakage at TT fell by 0.06 mW and combinational power by 0.15 mW. The
``reg_clk`` tree meets ``clk`` within 7 ps at FF and 10 ps at SS, the shift
port skew fell from 85 to 20 ps, and the skew over all registers from 165
to 77 ps.

Excerpt of the sign-off run's log::

    PASS  equiv        6 of 6 items passed, 793 s
    PASS  gatesim      24 of 24 items passed, 1501 s
    PASS  rtl          7 of 7 items passed, 2439 s
    PASS  ir           2 of 2 items passed, 2718 s
    PASS  clocks       13 of 13 items passed, 3220 s
    PASS  routing      5 of 5 items passed, 3516 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=17369 wire_length_um=8.5248e+05 power_mw=89.866 period_ns=1.0172 setup_slack_ns=0.044928 hold_slack_ns=0.0126
    SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals and clocks of the same run::

    goals hold_slack_func_FF_ns | 0.0126 (at least 0.01)
    goals hold_slack_shift_FF_ns | 0.013068 (at least 0.01)
    goals setup_slack_func_SS_ns | 0.044928 (at least 0.03)
    port_skew/shift/SS/tester_clk | 0.019812 ns (at most 0.5), u_ring.rq_read[6]$_DFF_P_/CLK at 0.3488, mean 0.329

The layout picture is ``runs/units_large.png`` (``runs/units.png`` in the
README), drawn by ``make unit-picture`` in the record build.

Hold buffers by cause (``make hold-causes`` on each final layout):

=============================  =======  =======  =======
cause                          1.0      1.1      1.2
=============================  =======  =======  =======
scan stitch across branches    2,545    0        0
scan stitch, same branch       162      0        0
memory pins                    732      890      870
tree-to-tree skew in shift     647      122      119
reset paths                    5        12       10
input ports                    477      1,011    825
other                          702      352      363
total                          5,270    2,387    2,187
=============================  =======  =======  =======

The 119 buffers between the two trees in shift stayed although the mean
skew between the trees fell to 2 ps. The record of release 1.1 laid its
122 to the 37 and 85 ps of skew left by the chain; this run shows that was
wrong. All 119 sit on 44 paths inside ``u_regs``, from the ``held_*``
registers on ``reg_clk`` to the ``core_*`` registers and the request
synchronizer on ``clk``, and on the final layout those paths keep 57 to
65 ps of hold at FF. They are put in by the tree stage's hold repair, which
works to the platform's wire values: there ``clk`` reads 238 ps and
``reg_clk`` 200 ps at FF, so a path from ``reg_clk`` into ``clk`` looks
38 ps shorter on hold than it is. They stay, as a listed cost of repairing
to pessimistic estimates. The input-port buffers fell by 186; those on the
``reg_`` inputs in shift fell from 249 to 90.

What stays open or was not checked
----------------------------------

* The repairs before routing work to the platform's wire values, which read
  the clock trees slower than extraction. That pads some paths between the
  trees (above), and the hold ECO mends the opposite case. Repairing to the
  extraction rules throughout was not tried.
* Memory timing and power rest on typical-only views with a 10% derate.
* DRC is judged on the windows that the sign-off command draws.
