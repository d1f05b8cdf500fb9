Integration notes
=================

``pucch_rx`` is a hard block of the baseband SoC, placed four times, one per
100 MHz carrier. This page lists what the SoC around it must provide and what it
can rely on. The port behaviour itself is in the interface document.

Placement and pins
------------------

The block is a rectangle whose west-east span is twice its north-south span.
Its north and south edges carry no pins, so neighbours can abut there. All
inputs from the uplink FFT, the scheduler, the register bus and the scan
controller enter on the west edge, and the LLR and UCI outputs and the scan
outputs leave on the east edge. Pins are on M4 and M6. Signal routing inside
the block uses M1 to M7. M8 and M9 carry the chip's power grid, and the
block's M9 straps are its supply pins.

Clocks and resets
-----------------

``clk`` is the 983.04 MHz core clock and ``reg_clk`` the 245.76 MHz register
bus clock, asynchronous to it. In scan shift both clock ports take the
tester's 100 MHz clock. ``rst_n`` and ``reg_rst_n`` are asynchronous, active low,
and synchronized inside. At power-on both must be low together for at least
four cycles of each clock, because the east output stages clear only while both
are asserted. After that, either reset may be used alone (see the interface
document for what each does).

Upstream
--------

* The scheduler must send each occasion's descriptor before its REs. REs that
  arrive with no descriptor queued wait at the port.
* Consecutive descriptors should carry different occasion ids, so that the
  leftover REs of a dropped or aborted occasion are discarded and not taken
  as the next one's.
* The uplink FFT's output buffer must absorb the admission stall: before the
  last symbol of an occasion, ``re_ready`` can stay low until the work queued
  ahead lets the occasion meet its 20,000-cycle latency. With back-to-back
  full-size occasions the stall is at most one occasion's worth of REs.
* Only 1, 2, 4 and 8-PRB allocations are decoded. A descriptor with 3, 5, 6
  or 7 PRBs is rejected with status 2 and its REs are dropped, so the
  scheduler should not give a UE such a PUCCH format 3 resource (TS 38.213,
  clause 9.2.5.2 lets a UE reduce its PRB count).
* The base sequences of 12 and 24 subcarriers for the cell's sequence group
  are written into ``PHI12`` and ``PHI24`` by software, together with the group
  in ``CELL``. They may be changed only while the block is idle.

Downstream
----------

* Every polar occasion sends one LLR frame, which starts with a header word
  that carries the occasion id and the LLR count. The polar decoder should
  check the id against the result stream.
* The LLR store holds 512 words, about 1.8 full-size polar occasions. The LLRs
  of a polar occasion's first pass enter it only when they all fit, so a polar decoder
  that stalls ``llr_ready`` for long delays later polar occasions, and their
  latency may then exceed 20,000 cycles. The bound holds while ``llr_ready`` is
  high at least one cycle in eight on average.
* A UCI word is sent for every descriptor, in descriptor order, except for the
  occasions that a core reset dropped.

Hand-off
--------

The block is handed over as a routed GDS, a gate-level netlist and DEF, a LEF
abstract, Liberty timing models at the slow, typical and fast corners, the
SPEF of the final extraction and the SDC of each mode as applied to the
layout. The pin order is in the LEF and the bus plan in the specification.
``make handoff`` builds them from the repository into ``build/layout`` and
``build/layout/views``.

Each timing model is written in a session of its own corner, from the SDC
without its driving cell, which the model would otherwise add to every arc.
The model leaves out path exceptions with ``-through`` or ``-to``, so it can
be tighter than the block's own timing. The ASAP7 extraction has one set of
rules, so the same SPEF serves every corner.
