Supply drop: trial grids and the second whole sign-off run
==========================================================

Stage: power grid, judged by sign-off's static drop analysis (the ``ir``
check) on the routed layout of the first full pass (``runs/03_first_full_pass.rst``).

What the first run showed
-------------------------

VDD dropped 9.08% and VSS 5.61% against a limit of 3%. The drop was spread
over the whole die: every cell saw at least 23 mV and the average was 34.8 mV,
whatever its distance from a bump. The largest currents in the solver's
output were on M9: 8 mA along one strap for 19 um, from a bump at y = 38.4 um
to the next M8 strap of its net at y = 57.5 um. With M8 and M9 straps at a
25 um pitch, each bump sat midway between two M8 crossings, and M9 has 0.4 ohm
a square (0.25 ohm for each um of a 1.6 um strap), so most of the drop was
spent before the current could spread.

Trial grids
-----------

The routed database's grid was rebuilt with other M8 and M9 straps, the rest
unchanged, and sign-off's own drop script was run on it with the same power
per instance. The bump feed points came from ``flow/bumps.py``, which at
first found no VSS strap once the pitch changed: it picked straps at a fixed
offset from the first one. It now puts each supply's bumps on a 50 um lattice
centred on the die, the other supply's half a pitch away both ways, and feeds
the nearest strap of the net (21 VDD and 32 VSS bumps).

============================  ==========  ==========
M8 and M9 straps              VDD drop    VSS drop
============================  ==========  ==========
1.6 um, 25 um pitch (before)  8.53%       5.34%
1.6 um, 10 um pitch           1.84%       1.61%
1.6 um, 8 um pitch            1.77%       1.40%
============================  ==========  ==========

The 10 um pitch was taken: every bump is then within 5 um of an M8 crossing,
and the 8 um pitch gains little more. M8 and M9 carry no signal wires, so the
denser straps cost no routing.

Second whole sign-off run
-------------------------

Commit 0e6d03a with the RTL of 9ae262a, rebuilt with ``make gds`` and run
whole with ``--record``::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.8697 % (at most 3), 13.1 mV at u_idft.u_rf1.u_macro
            drop/VSS: 1.6176 % (at most 3), 11.3 mV at u_idft.u_rf1.u_macro
    FAIL  crossings    4 of 6 items passed
            fail synchroniser/u_regs.cross_req: ... stage 1 of 2
            (u_regs.u_ack_sync.meta) must feed one flip-flop of its own clock
            and nothing else, and feeds scan_lockup_0, u_regs.u_ack_sync.q
            fail reset/rst_n: rst_n reaches u_cg_comb.u_icg.ENA, which is no
            flip-flop ... and 2186 more
    SIGNOFF FAIL pucch_rx (not signed off): 27 passed; failed: crossings

Setup slack +0.048 ns and hold slack +0.001 ns (both at their worst corner),
power 89.2 mW, wire length 879,490 um, DRC 0 in the windows the deck ran.

Diagnosis and fixes (commit d650d6d)
------------------------------------

* The reset bypass, kept as one gate, was built as an OA222 whose third term
  is the consensus (rst_n or stage[2]). With scan_mode held low the function
  no longer depends on rst_n, but the pin still reaches the gate's input
  through that term, and a structural search follows it. Each leg of the
  bypass is now a gate of its own on a kept net, and scan_mode closes the
  pin's leg.
* The stitcher kept a synchronizer's first stage off the end of a chain, but
  not off the place before a lockup latch, which it reached in this layout.
  It now moves such a stage one place back wherever the next element is not
  a flop of its clock, and fails if it cannot.
