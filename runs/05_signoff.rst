Whole sign-off: SIGNOFF PASS
============================

``make signoff RECORD=1`` in a fresh clone of commit 2243853 (RTL of
d650d6d, the frozen RTL) with an empty build folder: every stage from
synthesis to the GDS merge, the own checks, the hand-off views, and then
``signoff run signoff/pucch_rx.toml`` whole, in both modes (``func``,
``shift``) at SS, TT and FF. The build took about 17 minutes and the sign-off
run 64, on 15 cores with the layout at four threads. ``runs/signoff.csv`` is
this run's record.

Two earlier builds of the same RTL and layout scripts, one in a reused build
folder and one from another fresh clone, gave exactly the same recorded
figures, so
the flow repeats at a fixed thread count. Between them and this run only the
bench gained its scan-mode phase, and ``make signoff`` gained the flush of
the final netlist and the hand-off views.

The routed layout is ``runs/routed.png``.

Verdict
-------

Excerpt of the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 395 s
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  slack        45 of 45 items passed, 1695 s
    PASS  ir           2 of 2 items passed, 2197 s
    PASS  clocks       13 of 13 items passed, 3201 s
    PASS  routing      5 of 5 items passed, 3832 s
    SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Figures
-------

=====================================  =====================================
item                                   result
=====================================  =====================================
synthesized cells                      108,727
placed cells (final)                   119,499
cell area                              17,488.5 um2
utilization (cells and macros / core)  55.99% final; 52.03% from synthesis
die                                    353.70 x 176.85 um, 62,551.8 um2
core                                   349.38 x 174.69 um, 61,033.2 um2
wire length                            900,768 um on M2 to M7, no router
                                       violation
setup slack, func, SS / TT / FF        +0.0286 / +0.1905 / +0.2427 ns
hold slack, func, SS / TT / FF         +0.0264 / +0.0147 / +0.0079 ns
setup slack, shift, SS                 +3.322 ns
clock latency (clk, SS), skew          0.341 ns, 0.280 ns
clock slew (TT)                        30.2 ps (limit 60)
power on the sustained workload (TT)   89.19 mW (macros 63.0, leakage 2.17)
static drop, VDD / VSS                 1.844% (12.9 mV) / 1.611% (limit 3%)
DRC (kit deck, 130 of 648 windows)     0 (93,979 stock markers not judged)
line / branch coverage                 98.64% / 96.69%
mutants caught, all / control          28 of 30 / 17 of 20
=====================================  =====================================

The worst setup path at SS runs inside the forward transform's multiplier
(``u_dft.u_datapath.mul_b`` to ``u_multiplier.product``); the worst hold, at
FF, is a scan input (``u_seq.in_desc[31]`` to the SI pin of a covariance
accumulator flop).

Own checks of the same build
----------------------------

* Floorplan check: PASS (utilization from the synthesized netlist 52.03%,
  aspect ratio 0.500), and rejects a cut chain as it should.
* Scan: eight chains of 2,332 or 2,333 flops (18,658 in all), lockup latches
  in chains 0 and 1. The flush passes every chain of the placed netlist and of
  the final routed netlist, and fails on a cut chain and on an inverted chain
  in both.
* Threshold voltages of the 119,499 final cells: RVT 72.5%, LVT 20.8%, SLVT
  6.7% (limit 25%).
* Clock report at SS: ``clk`` reaches 18,555 registers at 326 to 358 ps (skew
  31 ps), every memory clock pin within 22 ps of the register mean;
  ``reg_clk`` reaches 130 registers at 66 to 72 ps.
* Bump check: 21 VDD and 32 VSS feed points equal the final DEF's, and a moved
  point fails the check.

What is left
------------

The mutation check leaves five survivors, which the verification document
discusses. Mutant 27 (the scan-mode leg of the reset synchronizer) survived
the earlier runs because no bench run set ``scan_mode``; the scan-mode phase
at the end of ``reg_reset`` now fails on it. The design stays off its cell
estimate (108,727 against about 50,000), and the weight unit takes 1,079
cycles a hop against about 700 planned; both stand in ``signoff/pending``,
together with the reading of the locked cell limit.

The sign-off notes say what it estimated: the memories' power and timing come
from their typical views only, activity has no glitches, 1,585 of 58,383
compare points of the RTL check rest on 20,000 random cycles, and DRC ran on
130 of the die's 648 windows.
