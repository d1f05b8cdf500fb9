First full pass: clock trees, routing, GDS and the whole sign-off run
=====================================================================

Layout of commit 3ab23b0 (RTL of 2f91707), built with ``make gds`` through
every stage: synthesis, floorplan, macros, pins, taps, power grid, scan swap,
global placement, scan stitching by location, repair, detailed placement, the
``clk`` and ``reg_clk`` trees with the memories' clock pins on the register
tree, global routing with repair, antenna repair, detailed routing, the ECO
stage, fill, the final netlist and DEF, and the GDS merge. Then one whole run
of ``signoff run signoff/pucch_rx.toml`` in both modes at SS, TT and FF.

The routed layout of this run is ``runs/03_routed.png``.

Figures of the run
------------------

=====================================  =====================================
item                                   result
=====================================  =====================================
placed cells (final)                   119,783
utilization (cells and macros / core)  56.05%
wire length                            907,505 um, no router violation
setup slack, func, SS / TT / FF        +0.041 / +0.184 / +0.246 ns
hold slack, func, SS / TT / FF         +0.028 / +0.016 / +0.005 ns
setup slack, shift, SS                 +3.506 ns
clock latency (clk, SS), skew          0.338 ns, 0.242 ns
power on the sustained workload        89.3 mW (macros 63.0 mW)
static drop, VDD / VSS                 9.08% / 5.61% (limit 3%)
DRC (kit deck, 130 of 648 windows)     0
=====================================  =====================================

Excerpt of the verdict (from the run's log)::

    FAIL  crossings    5 of 6 items passed
            fail reset/rst_n: rst_n reaches u_cg_comb.u_icg.ENA, which is no
            flip-flop, ... and 2186 more
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.085 % (at most 3), 63.6 mV at u_idft.u_rf1.u_macro
            fail drop/VSS: 5.6094 % (at most 3), 39.3 mV at u_idft.u_rf1.u_macro
    ERROR record       runs/signoff.csv has no row for pucch_rx
    SIGNOFF FAIL pucch_rx (not signed off): 25 passed; failed: structure,
    crossings, ir, record; not applicable: frozen, antenna, rebuilt, levels,
    faults

structure failed on eleven constant outputs and six unread inputs.

Diagnosis and fixes
-------------------

* structure: the constant outputs are the reserved bits 11, 31:27 and 63:59
  of the UCI word, and the unread inputs are ``re_tag[3:0]`` and
  ``reg_addr[1:0]``. The interface document defines all of them so; they are
  listed under ``[[allow]]`` with that reason (commit 9ae262a).
* crossings: synthesis had merged the scan_mode bypass of the core reset
  synchronizer into the logic that the reset drives (an OA222 took rst_n and
  scan_mode beside other terms), so that the raw pin reached 2,189 flops and
  the nine unit clock-gate enables even with scan_mode held low by case
  analysis. The bypass now drives a kept net in ``reset_sync``, so it stays
  one gate, which the func mode's case analysis closes (commit 9ae262a).
* ir: the drop is spread over the whole die (average 34.8 mV, at least 23 mV
  everywhere), not at one macro. Each bump fed one M9 strap at a point
  midway between M8 crossings, 25 um apart, so its 6 to 8 mA ran up to 20 um
  along a 1.6 um strap of M9 (0.4 ohm a square) before it could spread. See
  ``runs/04_supply_drop.rst`` for the trial grids and the fix.
* record: no run had been recorded yet; the next whole run records.
