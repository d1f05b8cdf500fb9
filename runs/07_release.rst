Release 1.0: build and whole sign-off run
=========================================

``make signoff RECORD=1 RELEASE=1`` in a fresh clone of commit 1ff4cd3 (RTL
of 040b335) with an empty build folder rebuilt every stage from synthesis to
the GDS merge and ran the own checks, and then stopped at the sign-off
command, which takes ``--record`` and ``--release`` only in separate runs
("CI and releases compare figures with the record; write it in a run of your
own"). The whole sign-off was then run on that build with ``--record``
(``signoff run signoff/pucch_rx.toml --record``), and ``runs/signoff.csv`` is
its record. The build took 31 minutes and the sign-off run 73 minutes on 15
cores, with the layout at four threads. The final DEF is the same as that of
the build of 1c0d5f7 in ``runs/06_closure.rst``, so the flow repeated
exactly.

No run with the release bars was made. Each whole run takes about 70
minutes, and with ``views_port_slack`` open in ``signoff/pending`` the
release bars, under which nothing may be open, cannot pass.

The layout picture is ``runs/units_large.png`` (``runs/units.png`` in the
README).

Verdict
-------

Excerpt of the sign-off run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  equiv        6 of 6 items passed, 815 s
    PASS  gatesim      24 of 24 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1960 s
    PASS  slack        45 of 45 items passed, 2038 s
    PASS  ir           2 of 2 items passed, 2441 s
    PASS  clocks       13 of 13 items passed, 3780 s
    PASS  routing      5 of 5 items passed, 4396 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Own checks of the same build
----------------------------

* Four-state reset check: PASS, and fails on the faulty copy.
* Floorplan check: PASS (52.03% from the synthesized netlist, 2:1), and
  rejects the bad layout.
* Equivalence of the placed netlist with the RTL: EQUIVALENT.
* Scan: eight chains of 2,329 or 2,330 flops (18,635 in all), one lockup
  latch in chain 0. The flush passes every chain of the placed and of the
  final netlist, and fails on a cut and on an inverted chain in both.
* Bump feed points: 21 ``VDD`` and 32 ``VSS`` points equal the final DEF's,
  and a moved point fails the check.
* Threshold voltages of the 120,400 final cells: RVT 73.2%, LVT 21.4%,
  SLVT 5.5% (limit 25%). Die 353.70 x 176.85 um, aspect ratio 0.500.
* Bus plan and pin order written, and each fails on its bad input.
* Views check: the LEF, the ports and the clocks pass, and the check rejects
  a moved pin, a missing port and a slow fast view. The timing comparison
  fails on one row, which stands in ``signoff/pending``::

      | SS | re_ | in to register | setup | own | 142.6 | 134.1 | -8.5 | yes | re_valid |
      FAIL: SS re_ input setup: view 134.1 ps, flat 142.6 ps, off by -8.5 ps
      views check: 1 failures

Figures
-------

=====================================  =====================================
item                                   result
=====================================  =====================================
synthesized cells                      108,710 (108,330 buffers and ties
                                       aside, limit 165,000)
placed cells (final)                   120,400
cell area                              17,595.6 um2
utilization (cells and macros / core)  56.2% final; 52.03% from synthesis
die                                    353.70 x 176.85 um, 62,551.8 um2
wire length                            917,090 um on M2 to M7, no router
                                       violation
setup slack, func, SS / TT / FF        +0.0437 / +0.1755 / +0.2461 ns
hold slack, func, SS / TT / FF         +0.0229 / +0.0129 / +0.0052 ns
setup slack, shift, SS                 +3.466 ns
clock latency (clk, SS), skew          0.347 ns, 0.289 ns (both trees in
                                       shift; 23 ps within the clk tree)
clock slew (TT)                        29.9 ps (limit 60)
power on the sustained workload (TT)   90.41 mW
static drop, VDD / VSS                 1.873% (13.1 mV) / 1.631% (limit 3%)
DRC (kit deck, 130 of 648 windows)     0
line / branch coverage                 98.64% / 96.70%
mutants caught, all / control          29 of 30 / 20 of 20
bench interval / latency / return      15,974 / 18,410 / 11 cycles
=====================================  =====================================

The worst setup path at SS runs inside the estimator's covariance
multiplier (``u_est.u_cov.g_single.x_b_i`` to ``u_cross_x.re_low``); the
worst hold, at FF, runs into the channel-estimate memory's write data
(``u_est.word_out[27]`` to ``u_ce_mem`` ``wd_in[27]``), on the memory's
typical-only view.

What failed or went unchecked
-----------------------------

* The views check's row above, and no release-bar run.
* The sign-off notes say what it estimated: memory timing and power from
  typical views only, no glitch power, 1,571 of 58,314 compare points of the RTL check
  on random cycles, and DRC on 130 of the die's 648 windows.
