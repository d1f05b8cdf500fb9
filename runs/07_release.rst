Release 1.0: build and sign-off with the release bars
=====================================================

``make signoff RELEASE=1`` in a fresh clone of commit 515e645 (RTL of
040b335) with an empty build folder rebuilt every stage from synthesis to the
GDS merge, ran every own check, and then ran the whole sign-off with the
release bars (``signoff run signoff/pucch_rx.toml --release``), under which
nothing may be open and the main figures must lie within 2% of
``runs/signoff.csv``. It gave SIGNOFF PASS with 29 checks, the record check
among them, and ``make`` ended without a failed own check. The build took
33 minutes and the sign-off run 76 minutes on 15 cores, with the layout at
four threads.

The final DEF and SPEF are the same, byte for byte, as those of the build
of 1ff4cd3, whose whole sign-off run with ``--record`` wrote
``runs/signoff.csv`` (SIGNOFF PASS, 28 checks, 73 minutes). The sign-off
command takes ``--record`` and ``--release`` only in separate runs, so the
record comes from that run and the release bars from this one.

The layout picture is ``runs/units_large.png`` (``runs/units.png`` in the
README).

Timing models
-------------

Between the two runs only the hand-off timing models changed. On the build
of 1ff4cd3 the views check failed on one row: the ``re_`` inputs read
8.5 ps tighter through the SS model than flat. The layout tool, which writes
the models, times the inputs of a gate that carry one signal as switching
together. On that path all inputs of one ``OA332x1_ASAP7_75t_SL`` gate
follow ``re_valid``, and the tool's own flat timing put 7.2 ps on that gate
for it (53.8 ps from A1 to Y, against 46.3 ps in the sign-off's timer, for
the same slew and load). The sign-off timer takes each arc alone. Commits
150d150 and 515e645 write the models with that setting off, as the sign-off
times, and the layout stages keep the tool's default.

=====================================  ===================  ===================
views check row                        1ff4cd3              515e645
=====================================  ===================  ===================
SS ``re_`` input setup, view / flat    134.1 / 142.6 ps     142.7 / 142.6 ps
largest SS setup difference            8.5 ps               1.4 ps
largest FF hold difference             1.1 ps               0.5 ps
views check                            1 failure            pass
=====================================  ===================  ===================

Verdict
-------

Excerpt of the sign-off run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 1057 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  slack        45 of 45 items passed, 1955 s
    PASS  drc          3 of 3 items passed, 2145 s
    PASS  ir           2 of 2 items passed, 3108 s
    PASS  clocks       13 of 13 items passed, 3677 s
    PASS  routing      5 of 5 items passed, 4029 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Own checks of the same build
----------------------------

* Four-state reset check: PASS, and fails on the faulty copy.
* Floorplan check: PASS (52.03% from the synthesized netlist, 2:1), and
  rejects the bad layout.
* Equivalence of the placed netlist with the RTL: EQUIVALENT.
* Scan: eight chains of 2,329 or 2,330 flops (18,635 in all). The flush
  passes every chain of the placed and of the final netlist, and fails on a
  cut and on an inverted chain in both.
* Bump feed points equal the final DEF's, and a moved point fails the check.
* Threshold voltages of the 120,400 final cells: RVT 73.2%, LVT 21.4%,
  SLVT 5.5% (limit 25%). Die 353.70 x 176.85 um, aspect ratio 0.500.
* Bus plan and pin order (448 pins in 16 interface groups) written, and each
  fails on its bad input.
* Views check: PASS. Every SS setup row agrees with the flat timing within
  1.4 ps and every FF hold row within 0.5 ps, and the check rejects a moved
  pin, a missing port and a slow fast view::

      | SS | re_ | in to register | setup | own | 142.6 | 142.7 | +0.1 | yes | re_valid |
      | SS | reg_ | register to out | setup | own | 1735.6 | 1734.1 | -1.4 | yes | reg_rdata[29] |
      | FF | reg_ | in to register | hold | own | 7.9 | 7.4 | -0.5 | yes | reg_addr[5] |
      views check timing: pass

Figures
-------

=====================================  =====================================
item                                   result
=====================================  =====================================
synthesized cells                      108,707 (108,334 buffers and ties
                                       aside, limit 165,000; 110,000
                                       planned)
placed cells (final)                   120,400
cell area                              17,595.6 um2
utilization (cells and macros / core)  56.2% final; 52.03% from synthesis
die                                    353.70 x 176.85 um, 62,551.8 um2
wire length                            917,088 um on M2 to M7, no router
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

DRC on further windows
----------------------

The sign-off's DRC runs the kit's deck on 130 of the die's 648 windows and
draws others with ``--seed``. Six more draws on the release build
(``signoff run signoff/pucch_rx.toml --only drc --seed N``, N = 1 to 6, each
in a folder of its own, 41 to 49 minutes each) all passed with 0 violations.
Placed by the extent of their shapes, the seven draws together cover about
350 distinct windows, a little over half of the die.

What failed or went unchecked
-----------------------------

* Nothing failed.
* The sign-off notes say what it estimated: memory timing and power from
  typical views only, no glitch power, 1,571 of 58,314 compare points of the
  RTL check on random cycles, and DRC on 130 of the die's 648 windows in
  the release run (about 350 over the seven draws).
* The views were held to the layout, but not read into an SoC netlist, and
  no timing at the SoC's top was run.
