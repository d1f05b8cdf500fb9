Isar-PUCCH: specification and plan
==================================

Isar-PUCCH is the PUCCH format 3 receiver of one 100 MHz carrier with four
receive antennas. It handles 1, 2, 4 or 8 PRBs, 4 to 14 symbols, with and
without intra-slot hopping and additional DMRS, QPSK and pi/2-BPSK, Reed-Muller
payloads of 3 to 11 bits and polar payloads, whose LLRs go to the chip's shared
polar decoder. Each occasion is decoded twice. Pass 1 estimates the channel and
the interference covariance from the DMRS, computes MMSE-IRC weights, combines,
transforms, demaps and decodes. The pass-1 decisions are rebuilt as transmitted
symbols and subtracted from the received data REs (the residual pass), which
gives a second covariance over the data REs. Pass 2 repeats weights, combining
and decoding with it.

The block is one flat level, ``pucch_rx``, in ASAP7. It runs on ``clk`` at
983.04 MHz (1.01725 ns), eight times the 122.88 Msps sample rate, with a small
register-port domain on ``reg_clk`` at 245.76 MHz. What is seen at the ports is
in the interface document. This document describes the inside: units, buses,
memories, the schedule of an occasion, the arithmetic, clocks and resets,
floorplan and budgets.

Units
-----

=================  ================  ==================================================================
instance           module            job
=================  ================  ==================================================================
``u_ingest``       ``re_ingest``     RE p ort, skid buffer of four REs, tag matching, ring allocation and
                                     writes, zero fill after a tag error
``u_ring``         ``re_ring``       eigh t banks, fetch slots, bank mux, read register, one serializer
                                     per reader
``u_est``          ``chan_est``      DMRS  sequence, LS estimate, smoothing, hop average, covariance
                                     accumulator of both passes, channel-estimate memory
``u_resid``        ``residual``      y -  h s per antenna sample in the residual pass
``u_wgt``          ``irc_weights``   4x4  Cholesky per hop, forward and back substitution and MMSE
                                     scaling per subcarrier, weight memory
``u_comb``         ``combiner``      w^H  y per RE
``u_idft``         ``dft_engine``    inve rse transform of 12, 24, 48 or 96 points after combining
``u_dft``          ``dft_engine``    forw ard transform of the rebuilt symbols
``u_demap``        ``soft_demap``    QPSK  and pi/2-BPSK LLRs, descrambling
``u_dec``          ``uci_decoder``   repe tition combining and FHT decoding of the (32,K) code, LLR
                                     store, LLR and UCI output stages
``u_rebuild``      ``rebuild``       re-e ncoding or soft symbols, scrambling, modulation, return bus
                                     station
``u_seq``          ``sequencer``     desc riptor queue, occasion table, pass schedule, admission, ring
                                     release, latency monitors
``u_regs``         ``reg_bridge``    four -phase port on ``reg_clk``, crossing, ``reg_file`` in the core
                                     domain
=================  ================  ==================================================================

SRAMs, clock gates and synchronizers sit behind wrappers: ``sram_256x128``,
``sram_256x64``, ``rf_128x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync``. The sizing parameter ``LANES`` in ``pucch_pkg`` is the number of
antenna samples that every ring reader handles per cycle, 1 or 2.

Memories
--------

==================  ======================  =====  =========================================
memory              macro                   count  contents
==================  ======================  =====  =========================================
RE ring             ``fakeram_256x128``     8      2,048 REs, RE address a in bank a mod 8,
                                                   row a / 8
channel estimates   ``fakeram_256x128``     1      h of one subcarrier of one hop, four
                                                   antennas; word {half, k}
weights             ``fakeram_256x128``     1      w, same layout
transform reorder   ``fakeregfile_128x64``  4      two per transform
LLRs                ``fakeram_256x64``      2      512 words of eight 8-bit LLRs, a circular
                                                   store of polar occasions
==================  ======================  =====  =========================================

The ring holds one full occasion (1,344 REs) and the first 704 REs of the next.
The channel-estimate and weight memories are split into two halves of 96 words
(addresses 0 to 95 and 128 to 223). Each hop of an occasion takes one half. The
sequencer hands out halves in rotation: an occasion's first hop takes the half
that the previous occasion freed first, so that the next occasion's pass-1
weights can be written while the current one's pass 2 still reads its other
half. The LLR store keeps a polar occasion's pass-1 LLRs until its residual
pass, and then the same words take its pass-2 LLRs until the frame has left.

Each macro clock pin has its own clock gate inside the wrapper (from release
1.3), enabled by that pin's access: ``ce`` for ``sram_256x128`` and
``sram_256x64``, ``re`` for the register file's ``rclk`` and ``we`` for its
``wclk``. A macro is therefore clocked only when it is accessed, and between
accesses its read data holds the last word read. The models that the
simulators use turn the read data unknown after a clocked cycle without an
access, which used to catch a consumer that takes the data late. With the
clock stopped that no longer happens, so every consumer carries an assertion
that it takes read data only in the cycle after a read of that memory. It is
written on the consumer's clock, which is also the clock in front of the
memory's gate: before this release that was the macro's own clock, so the
assertion restores the check that the models made.

The ASAP7 views of these macros are typical only, so their timing carries a
10% derate, and every figure that rests on them is an estimate. The shipped
model of ``fakeregfile_128x64`` has the wrong ports, so ``rf_128x64`` carries
our own model of it.

Internal buses
--------------

**Ring reads.** Each reader (estimator 0, combiner 1, residual path 2) offers a
read with ``rd_req_valid``, an 11-bit RE address and a 16-bit tag of its own.
The ring accepts it (``rd_req_ready``) only in the reader's fetch slot. With
``LANES`` = 1 the slot period is four cycles and reader r owns the cycles
whose slot count is r. With ``LANES`` = 2 the period is two cycles: slot 0 is
the combiner's and slot 1 is shared by the estimator and the residual path,
which the sequencer never runs together at two lanes. Reads win over the
ingest write on the same bank. The first antenna samples of an accepted read
leave the reader's serializer exactly ``RING_LAT`` cycles after acceptance, then
one group of ``LANES`` antennas per cycle, with ``smp_ant`` the antenna of lane
0, the tag repeated, and ``smp_last`` on the last group. A reader may offer its
next read in its next slot, so a busy reader gets a gap-free sample stream.

**Symbol jobs.** The sequencer hands work to the estimator, combiner,
reconstruction and residual path one symbol at a time as a ``job_t``: the
occasion's table slot, pass, ring address of the symbol's first RE, transform
size, symbol index, data-symbol index, DMRS index, hop, memory half and the
first/last flags. A unit takes a job with valid/ready and pulses ``job_done``
when the job's last sample has left it. The occasion's parameters are read
from the occasion table ``occ_table[slot]``, which the sequencer keeps stable
from acceptance until the occasion's result has been offered.

**Transform input and output.** A transform takes a symbol's samples in
subcarrier order on a valid/ready bus, with ``in_last`` on the last sample and
the size and a ``tag_t`` with every sample. Once a symbol has been
transformed, ``out_avail`` rises with its tag and size, and the consumer pulls
its samples in natural order: each ``out_req`` brings one sample into the
output register exactly ``DFT_PULL_LAT`` cycles later (``out_valid``). The
consumer pulls exactly N samples per symbol. The residual path relies on the
fixed pull latency to meet its ring reads.

**Return bus.** The rebuilt symbols leave ``u_dft``'s output register, pass one
bus station in ``u_rebuild`` and enter ``u_resid``'s input register. The
residual path issues the ring read of an RE and its transform pull so that y,
h and s meet in its pipeline. The return latency counts from ``u_dft``'s output
register (cycle 0) to the cycle in which the last covariance term of that RE
is added, and must not exceed 12. ``ret_start`` and ``ret_end`` mark the two
ends for the sequencer's monitor.

**Covariance.** The estimator's accumulator sums e_a conj(e_b) over the REs
of a hop for the ten terms a >= b: four real diagonal terms, then six complex
terms (1,0), (2,0), (2,1), (3,0), (3,1), (3,2), each real part before its
imaginary part, 44 bits each. At the end of a hop the 16 sums, the count of REs
and the job's metadata go to the weight unit on a valid/ready bus, and the
accumulator clears.

**Channel estimates and weights.** The residual path reads the
channel-estimate memory with top priority: its reads are always granted and
return a fixed number of cycles later. The weight unit's reads are granted in
the remaining cycles. Likewise the combiner's weight reads are always granted,
and the weight unit writes in the other cycles.

**LLRs.** The demapper pulls the inverse transform's output and hands the
decoder one or two LLRs a cycle, with the tag and ``llr_last`` on the last LLR
of the pass.

Schedule of an occasion
-----------------------

The ingest takes REs at up to one per cycle. The estimator reads each DMRS
symbol twice, first for the LS estimate and then, with the smoothed estimate,
for the DMRS residual covariance of its hop. The weight unit then writes the
hop's weights. Pass 1 reads the data REs once and combines them. For a
Reed-Muller payload the residual pass waits for the last inverse transform and
the decode. In the residual pass the reconstruction emits rebuilt symbols for
each data symbol, the residual path reads the same symbol from the ring, and
the residuals of each hop give its pass-2 covariance. Pass 2 reads the data
REs once more with the new weights. The next occasion's DMRS estimation and
pass-1 weights overlap the current one's pass 2.

The residual pass covers the data REs only: the DMRS REs are last read by the
estimator's covariance read, and the ring releases them then.

The sequencer keeps these rules:

* A symbol is read only after the ingest has written it.
* Pass 1 of a hop starts when the hop's pass-1 weights are written. Pass 2 of
  a hop starts when the residual pass is over and the weight unit is writing
  or has written the hop's pass-2 weights. The combiner fetches an RE of
  pass 2 only once the weight of its subcarrier is in the memory, so the
  first symbol of pass 2 follows the weight writes, one subcarrier every
  eight cycles, and the weight computation no longer lies between the
  residual pass and pass 2.
* The accumulator serves one hop at a time: the residual pass of occasion n
  and the DMRS covariance of occasion n+1 never overlap.
* Occasion n+1's estimator writes a channel-estimate half only after occasion
  n's last weight computation that reads it, and its weight unit writes a
  weight half only after occasion n's pass 2 has read it.
* The demapper starts on the first symbol of a polar occasion's pass 1 only
  when the LLR store has ceil(E/8) free words, because the store allocates
  them all at that symbol's first LLR. Until then the inverse transform and
  the combiner wait behind it, and the store is never overrun.
* Ring positions are released in order as pass 2 (data REs) or the DMRS
  covariance read (DMRS REs) passes them.
* Results leave in descriptor order.

Admission holds ``re_ready`` before an occasion's last symbol until its
conservative processing time plus the work queued ahead of it fits the
latency bound.

.. include:: units/budgets.rst

Arithmetic
----------

All arithmetic is on two's-complement integers. rnd(x, s) adds 2^(s-1) and
shifts right by s (round half up), and sat(x, w) clamps to a signed w-bit
value. A complex sample is 16-bit I in the low and 16-bit Q in the high half of
a 32-bit word.

================================  ================================================
quantity                          format
================================  ================================================
received sample y                 16-bit I and Q, as at the port
channel estimate h                16-bit I and Q, in the scale of y for a
                                  unit-modulus reference
residual e                        18-bit I and Q, in the scale of y
covariance sum                    44 bits per term
combined sample                   16-bit I and Q, a unit symbol is 2048
transform input and output        16-bit I and Q, orthonormal, a unit symbol is
                                  2048
rebuilt QPSK component            +-1448 (2048 / sqrt 2)
LLR                               8 bits, positive favours 0
================================  ================================================

Each unit's section below gives its exact operations. The reference model in
``model/`` follows them bit for bit, and the testbench compares every output
word with the model's.

.. include:: units/chan_est.rst
.. include:: units/irc_weights.rst
.. include:: units/dft_engine.rst
.. include:: units/soft_demap.rst
.. include:: units/uci_decoder.rst
.. include:: units/rebuild.rst
.. include:: units/ring.rst
.. include:: units/sequencer.rst

Size
----

The planned size is the first synthesis of the whole frozen RTL at one lane:
108,727 standard cells and 16 macros (commit d650d6d, 18,667 registers,
31,421 um2 of cells at the slow corner). The first estimate of about 50,000
cells was made before any unit was written. Two lanes gave 140,437 cells in
the first synthesis run, so one lane is the setting nearest it. The table splits the netlist by unit,
as ``make unit-cells`` counts it: registers, memories and clock gates keep
their instance names through flat synthesis, and each gate counts with the
nearest register or memory that it feeds. A unit's count includes its
macros.

===============  =======  =========
unit             cells    registers
===============  =======  =========
``u_wgt``        30,780   4,283
``u_est``        23,290   3,318
``u_dec``        12,065   3,064
``u_idft``       7,895    1,307
``u_dft``        7,889    1,269
``u_seq``        6,275    1,501
``u_comb``       5,564    803
``u_resid``      4,048    391
``u_rebuild``    2,812    598
``u_ingest``     2,785    960
``u_ring``       2,126    474
``u_demap``      1,621    300
``u_regs``       1,449    381
top level        144      18
total            108,743  18,667
===============  =======  =========

The weight unit and the estimator hold half of the cells. The weight unit
keeps the hop's matrices in flops at 25 bits (the 16-entry bank of the
Cholesky setup, the inverse factor and P), with two 25-bit multipliers, the
square root and the reciprocal for the setup, and a per-subcarrier pipeline
that forms G = P h for two lanes at once. Most of the estimator is the
covariance accumulator: 16 sums of 44 bits, their hand-over register to the
weight unit and the four complex multipliers of the outer product, beside
the LS multipliers and the smoothing line.

Floorplan
---------

The outline follows from the synthesized netlist: its instance area at 52%
utilization, a west-east span twice the north-south span on whole rows of
0.27 um, and a margin of 1.08 um north and south and 2.16 um east and west,
so that the die keeps the 2:1 ratio. The outline is set once from a netlist
and then held at its number of rows, so that later RTL changes only move the
utilization, which the floorplan check holds to 52 +/- 0.5%.

=====================  ===========================  ===========================
                       releases 1.0 to 1.3          release 1.4
=====================  ===========================  ===========================
netlist                RTL freeze (commit 688c0bb)  release 1.3 (clock gated)
instances (um2)        31,432                       30,224
core at 52% (um2)      60,450                       58,123
rows                   647                          631
core (um)              349.38 x 174.69              340.74 x 170.37
core area (um2)        61,033.2                     58,051.9
die (um)               353.70 x 176.85              345.06 x 172.53
die area (um2)         62,551.8                     59,533.2
=====================  ===========================  ===========================

The macros take 16,573 um2 in both. The clock gating of release 1.3 removed
about 15,500 cells, so its netlist filled only 49.5% of the old core. In the
new outline the core loses 8.6 um of width and 4.3 um of height, about 6.7%
of the area outside the macros. The floorplan check's band at 631 rows is
29,897 to 30,477 um2 of instances, which leaves 327 um2 below the release
1.3 netlist, about 2,900 flops at the 0.113 um2 that a gated flop saved in
release 1.3 when it lost its hold multiplexer. An RTL change is sized against
that band before it lands; one that leaves it sets the outline again in a
later release. Release 1.3's outline stays described in the integration notes
for a chip that keeps it.

* North row, flush with the core's north edge: the ten 256x128 macros
  (16.72 x 84.0 um each) in five mirrored pairs, ring banks 0 to 7 from the
  west edge, then the channel-estimate and weight macros. Each pair faces a
  10 um channel that a placement blockage keeps free of cells. The west macro
  of a pair is turned R180 and the east one MX, so that clock, address and
  control pins sit at the channel's south mouth, next to the rows (design
  review R11). The row spans 226 um.
* South-east, flush with the south edge: the four register files of the two
  transforms (8.36 x 33.6 um) and the two LLR macros (16.72 x 42.0 um).
* Logic: the plan puts the ingest, ring mux, estimator and residual path
  under the ring, the weight unit and combiner under the channel-estimate
  and weight macros, and the transforms, demapper and decoder to the east.
  The placer is timing-driven and no fences are used. In the final layout
  the ingest and estimator settle in the west under the ring, the weight
  unit fills the south band, the combiner sits at the mouth of the weight
  macro's channel, and the residual path, transforms and decoder gather in
  the east (the README's picture colours the cells by unit). The smaller
  core of release 1.4 keeps the same structure: the north row still starts
  at the west edge (225.8 um of the 340.7 um core), and the south-east
  corner's macros stay flush with the east and south edges.
* The forward flow runs west to east in the band under the north row. The
  return leg from ``u_dft`` to ``u_resid`` was planned east to west along the
  south band. Because the placer moved the residual path east beside the
  transforms, it is short, and the south band holds the weight unit.
* Pins: the west edge below the ring carries ``re_``, ``desc_``, ``reg_``,
  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n`` and the scan inputs, with ``re_``
  nearest the ring; the east edge carries ``llr_``, ``uci_`` and ``scan_out``.
  Pins are on M4 and M6. North and south edges carry none.

Power grid
----------

The grid runs from the M1 and M2 rails to M9; M8 and M9 carry no signals.

=====  ==========================  ==========  =========
layer  direction and use           width (um)  pitch (um)
=====  ==========================  ==========  =========
M1/M2  rails along the rows        0.018       0.54
M5     vertical straps             0.12        5.4 (3.0 over the macros)
M6     horizontal straps           0.288       5.4
M7     vertical straps             0.544       10.8
M8     horizontal straps           1.6         10
M9     vertical straps, the pins   1.6         10
=====  ==========================  ==========  =========

The chip's bumps lie on a 50 um lattice for each supply, the other supply's
half a pitch away both ways; over the die of release 1.4 that is 21 VDD and
24 VSS bumps (32 VSS on the larger die of releases 1.0 to 1.3), none of VSS
east of x 296 um over the LLR memories, each feeding the nearest M9 strap of
its net. M9 has 0.4 ohm a square here, so
a bump's current must reach an M8 crossing within a few um: with M8 and M9 at
a 25 um pitch it ran up to 20 um along one strap and the static drop was 9%,
and at 10 um it is within 2% (runs on the first routed layout). The macros'
M4 supply rails are crossed by M5 straps at 3 um.

Bus plan
--------

The four long buses are planned below, with the routed figures of the final
layout beside the plan. ``make bus-plan`` measures them on the final routed
database with its SPEF (``flow/bus_plan.tcl``). It finds each bus by tracing
the netlist from one set of stations (registers, macro pins or ports) to the
next, so a bus is split into segments at its stations. The routed figures
below are those of the layout of release 1.0 (commit 1ff4cd3, RTL of
040b335).

=======  ==========  ===========  ==========  ===================  ============================================
bus      width       planned      planned     routed reach, worst  routed layers (share of length)
                     length (um)  layers      by segment (um)
=======  ==========  ===========  ==========  ===================  ============================================
RE read  128, then   about 90,    M5, M6      153, 621, 202        M5 42%, M6 28%, M4 14%, M2 6%, M7 6%, M3 5%
         32 per      then 100
         reader
weight   128         about 40     M5, M6      31, 44               M6 49%, M3 20%, M4 16%, M2 8%, M5 7%
LLR      64          about 80     M6          30, 88, 39, 113, 48  M5 49%, M4 19%, M3 16%, M7 8%
return   32 and      about 200    M4, M6      56, 135              M4 36%, M6 24%, M5 12%, M2 11%, M3 11%, M7 6%
         valid
=======  ==========  ===========  ==========  ===================  ============================================

=======  ==============================  ==============================================  =====  ================  =========  ===========
bus      planned stations                stations in the layout                          nets   routed length,    repeaters  worst setup
                                                                                                 total / longest             slack at SS
                                                                                                 net (um)                    (ps)
=======  ==============================  ==============================================  =====  ================  =========  ===========
RE read  request register at the         ``u_ring.rq_row``, ``u_ring.rq_read``           2,903  154,017 / 193.8   598        +71
         centre, one serializer per      (request), bank pins, ``u_ring.shift``
         reader                          (serializers), the readers' input registers
weight   output register                 ``u_wgt.w_rdata``, then the combiner's          627    5,467 / 37.7      124        +191
                                         ``weight`` and lane registers
LLR      one                             ``u_demap.llr_data``, ``u_dec.llr_in_data``,    993    15,563 / 93.9     185        +263
                                         ``u_dec.u_store.pack``, the LLR macros, the
                                         output queue, port ``llr_data``
return   one, in ``u_rebuild``           ``u_dft.out_data``, ``u_rebuild.ret_data``,     240    2,404 / 128.6     93         +273
                                         ``u_resid.s_neg_i`` and ``s_neg_q``, each
                                         with its valid
=======  ==============================  ==============================================  =====  ================  =========  ===========

The reach of a segment runs from one station to the next along the logic,
pin to pin over each net of the longest chain (Manhattan), so it is shorter
than the routed wire. Net lengths are read from the routed wires. Repeaters
are the buffers and inverters between two stations, hold buffers and the
inverters behind the scan flops' inverted outputs included. The slack is the
worst setup slack between the segment's stations in ``func`` at SS with 5%
OCV, and where a memory is an end it rests on the typical-only macro model,
so it is an estimate.

Every bus meets setup at SS, but the RE read bus is far longer than planned.
The ring has no data register at its centre: the station there is the
request register (row and bank select), and the read data passes the pair
muxes and the 4:1 mux straight into the three serializers. The placer
spread the muxes and the serializers along the band under the north row,
from x 20 to 254 um, so the farthest read bit runs from bank 0 east to the
combiner's serializer and back (621 um of reach), with 334 repeaters on the
data segment. Its slack (+148 ps on the data segment, +71 ps on to the
readers) is still the smallest of the four buses. The LLR bus lies mostly on
M5 rather than the planned M6, because the router is given no layer for it.
The return bus is far shorter than planned. The placer put the residual
path's input registers beside the forward transform (x 244 to 259 um), so
the return leg has 135 um of reach, and the residual path gets its ring
samples over the RE read bus instead.

The layout of release 1.1 (commit 8a2ad4d) changed the buses little. The RE
read bus's farthest bit has 719 um of reach (145, 719 and 202 um by
segment), its worst setup slack at SS is +145 ps, and its 2,857 nets carry
555 repeaters, fewer hold buffers among them. The other three buses keep
their reach within 5 um of the table, with setup slack at SS of +225 ps
(weight), +255 ps (LLR) and +225 ps (return).

In the layout of release 1.2 (commit 0d82af1) the RE read bus has 145, 717
and 202 um of reach by segment and 553 repeaters. Its worst setup slack at
SS is +54 ps, on the readers segment: the SLVT recovery after the global-route
repair gives slack above 30 ps back as LVT cells. The other three buses have
+225 ps (weight), +238 ps (LLR) and +252 ps (return).

Timing budgets
--------------

The clock period is 1,017.25 ps. Setup uncertainty takes 30 ps, and the 5%
derate on cells and nets about 45 ps of a full path, so about 870 ps are left
for clock-to-output, logic, wire and setup: some 20 gates at the slow corner.
A 16-bit multiplier takes two stages, adders over about 32 bits use a fast
adder, and an SRAM output reaches a register through the bank mux alone.

Each interface budget holds for both directions of its handshake and counts
from the mean clock arrival at the registers. An input with a 410 ps budget
leaves about 570 ps for its pad buffer, wire and first register; an output with
460 or 510 ps leaves 500 ps or more from the clock to the pin. Every port is
registered, so these paths hold one buffer and one wire each.

Hold is closed with a reserve of 10 ps at FF in both modes, on top of the
8 ps hold uncertainty. The SoC times the block flat, with its own extraction
and the slews of the neighbouring logic, and such timing reads hold inside a
block a few ps worse than the block alone, so the block keeps that reserve for
integration. Setup at SS keeps at least 30 ps. Both stand as sign-off goals
from release 1.1 on. Hold repair before routing works to estimated wires,
so the ECO stage extracts the routed design with the sign-off rules and pads
the few ends that read under the reserve there (from release 1.2).

The memory gates of release 1.3 sit beside their macros' clock pins, and
each drives its pin without a buffer, so a macro is clocked 12 to 14 ps
before its registers at FF (about 17 to 20 ps at SS). The macros' inputs
need some 50 ps of hold, and with the tree builder's own buffer behind each
memory gate the macros came a stage after their registers: 1,279 hold
buffers on memory pins, against 626 without it. Removing the hold
multiplexers of the gated banks shortens many short paths, so the other
hold buffers rose from 1,317 in release 1.2 to 1,773.

Repair may use SLVT cells where a path needs them; the specification allows
25% of the cells. Release 1.0 had 5.5%, and from release 1.2 on every SLVT
cell whose paths keep 30 ps of setup goes back to LVT after the
global-route repair, which holds the share well under 1.0's figure (``make
layout-figures`` fails above 5.5%). The repair's sizing counts area, not
leakage, and an SLVT cell costs no more area than its LVT twin, so without
that step the share drifts with the repair's path choices (9.1% in release
1.1).

The register port runs at 245.76 MHz with 1.6 ns on each side. Its crossing
into ``clk`` uses two-flop synchronizers on the request and acknowledge levels,
and the held address and data are bounded to 1.0 ns, the specification's limit
for crossings and asynchronous inputs.

Clocks, resets and modes
------------------------

============  ============  ============================  ============================
clock         port          ``func``                      ``shift``
============  ============  ============================  ============================
``clk``       ``clk``       1.01725 ns                    10 ns
``reg_clk``   ``reg_clk``   4.069 ns, asynchronous        10 ns, the tester's clock
============  ============  ============================  ============================

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Each is
synchronized in its own domain by ``reset_sync``, and ``reg_rst_n`` also into
``clk`` for the core side of the register port. ``scan_mode`` bypasses the
synchronizers. ASAP7 has no scan flop with an asynchronous reset, so every
other flop resets synchronously. The east output stages are cleared only while
both resets are asserted, so a core reset alone lets them finish a frame.

The synchronizer asserts its output as soon as the pin falls, between clock
edges, and only flops that the reset clears may take it. Logic that keeps its
state through a core reset (the east stages, the register bridge's core side
and the occasion monitors' counters) takes ``core_rst_late`` instead,
``core_rst`` through two plain flops on ``clk``. Every flop of that logic then
sees the reset at the same edge, two cycles after the rest of the core. The
decoder is reset by then and pushes nothing into the east stages until two
cycles after the reset ends, which an assertion in the decoder checks. A UCI
word that the east stage held from before the reset can still be first
offered at the first two edges after the reset's first edge. The monitors
measure it, and the sequencer, whose table the reset has cleared, takes no
result offer at those two edges.

In capture mode a reset comes straight from its pin and may be high at a
single edge. So every clock gate in front of a flop that a reset clears is
open while that reset is high, and nothing depends on a reset lasting longer.

Each unit that can idle has its own clock gate, an ICG whose test enable is
``scan_en``. Its enable is the unit's ``active`` output or the core reset, so
that the synchronous reset reaches every flop. The decoder's gate, which also
clocks the east stages, is open for ``core_rst`` and for ``core_rst_late``.
The ingest, ring, sequencer and register file run on the free clock.

From release 1.3 two more kinds of gate sit behind these. Every macro clock
pin has a gate in its wrapper (see Memories), and inside the units a register
bank of 16 flops or more whose load enable is low in most cycles of the
sustained workload has a gate of its own, so a flop may sit behind up to two
gates: unit, then bank or memory. A bank gate's enable is the bank's load
condition, or exactly the reset term of that bank's own next-state logic, so
that the synchronous reset reaches the bank and nothing else opens it. A bank
that keeps its value through a core reset (the offered UCI word, an LLR beat
held by ``llr_ready``, the read data of the register crossing) has no core
reset term, and a bank cleared by the register-port reset takes that reset
only. Pipeline registers that load in every active cycle stay on the unit
clock. The banks were chosen by their load share in the sustained workload
run, not by width, and ``make activity`` gives that share and the clock
power it predicts for every macro pin and bank. Every gate's test enable is ``scan_en``, none is
tied off.

The synthesized netlist of release 1.4 has 279 clock gates and 18,644 flops
(release 1.3: 241 gates, 212 of them bank gates, 13,525 flops behind them):

================  ==========  ============  ===============  ===================
unit              bank gates  memory gates  flops behind a   flops on the unit
                                            bank gate        or free clock
================  ==========  ============  ===============  ===================
``u_wgt``         67          1             4,163            120
``u_est``         32          1             3,085            233
``u_dec``         32          2             2,852            212
``u_seq``         39                        1,240            225
``u_idft``        16          4             1,102            205
``u_dft``         16          4             1,066            203
``u_ingest``      9                         896              64
``u_comb``        7                         417              394
``u_rebuild``     9                         507              91
``u_ring``        7           8             424              50
``u_resid``       4                         166              225
``u_regs``        10                        227              154
``u_demap``       2                         109              196
others                                                       18
total             250         20            16,254           2,390
================  ==========  ============  ===============  ===================

Release 1.4 added the 38 bank gates that the sign-off's power report of
release 1.3 asked for, on flops that still drew clock power while loading in
a small share of cycles. In the sequencer these are the per-occasion tables
(cost, LLR count, ring base, status, written and done flags), the two job
FIFOs, the release pointers and the admission arithmetic, which load a few
times an occasion on the free clock. In the ring the combiner's serializer is
now gated while it holds no word, and in the ingest the last-symbol registers.
In the transforms and the estimator the pipeline stages load only under their
stage's valid flag, so each stage has a gate opened by that flag. The pipeline
flops had no hold multiplexer to lose, so these gates cost a little area,
and the netlist of release 1.4 fills 52.34% of the 631-row core, inside the
floorplan check's band.

The nine unit gates come on top. Several banks whose value is only looked
at under a valid flag now load only under that flag (the weight unit's read
register, the estimator's job copy, the ingest's input register and the
transforms' radix-3 holds, for example); no port sees a difference.

A gate's enable is timed to the gate's clock pin, which sees the edge before
the flops behind it. An enable that cannot meet that setup at SS is computed
one cycle earlier and registered, without moving the load. Such an enable
takes the next cycle's reset from the reset synchronizer one stage ahead of
its output, and its register runs on the clock ahead of the unit gate, so
that it is never stale after a cycle in which the unit was gated.

The modes are ``func`` and ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1). Full
scan uses eight chains that differ by one flop at most. They are stitched
after global placement by clock-gate branch, and again once the clock tree is
built, leaf net by leaf net in the tree's own order, so that two neighbours in
a chain share as much of the tree as they can. Both stitches order the flops
by clock gate first and location second, so that a chain enters each gate's
branch once. A lockup latch on the launching flop's clock stands at every
change of gate branch or tree. The rule is structural because no arrivals
exist when the chains are first stitched, and the stitch along the tree keeps
it. The ``reg_clk`` flops sit inside a chain, never at its ends, because in
``func`` the chain ends are timed against the ``clk`` budgets of the scan
ports.

In ``shift`` both clock ports carry the tester's clock and every path
between the two trees is timed. The ``reg_clk`` tree clocks only 129
registers and would reach them about 270 ps before the ``clk`` tree, so a
chain of the tree's own buffers at its root delays it to the ``clk`` tree's
mean arrival at FF. The tree stage estimates both arrivals from the
extraction rules that sign-off extracts with (from release 1.2; release 1.1
used the platform's wire values, which read the ``clk`` tree about 35 ps
slow at FF and left ``reg_clk`` that much behind).

The block is one flat level, so its sign-off timing is the flat timing.

Spare cells
-----------

From release 1.5 the layout holds spare cells, so that a functional fix
after tape-out can be made in metal alone. They are put in after global
placement, in the stage that repairs ports and tie cells
(``flow/spares.tcl``), and so after the netlist that the floorplan check
measures; its band is unchanged.

* Mix. A cluster holds ten gates, a flop and two tie cells, all RVT: two
  ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
  ``OAI22x1``, an ``XOR2x1``, a ``BUFx4``, one ``SDFHx1`` (the design's own
  scan flop) and a ``TIELOx1`` and a ``TIEHIx1``. These are the gates that a
  register bit, a decode term or an enable change needs.
* Grid. Cluster points stand on a checkerboard of 17 um pitch over the core
  (``SPARE_PITCH``), which reaches a Manhattan distance of one pitch with
  half the points of a square grid. Each point moves to the placed cell
  nearest it, so that no cluster stands in a channel or over a macro, and a
  point with no cell within one pitch gets no cluster. A cell still more
  than 17 um (``SPARE_REACH``) from every cluster gets a cluster of its own
  at the nearest such cell, from the west. Legalization follows.
* Connection. Every spare input is on its cluster's tie nets
  (``spare_N_lo``, ``spare_N_hi``): the NAND2 and AOI22 inputs high, the
  rest low, so that every output is steady. Outputs are on no net. Every
  spare, the flop and the ties included, is dont_touch, and the names start
  with ``spare_N_`` for cluster N.
* The spare flop's clock pin is tied low, so it draws no clock power on the
  workload, and it stands outside the scan chains. The floorplan check and
  the chain check exempt flops named ``spare_`` because they are not yet
  part of the design, count them apart, and still fail on a design flop left
  off a chain.
* Count. Release 1.7 has 174 clusters: 113 on the grid and 61 more where
  1,878 cells were out of the grid's reach, since a grid point's move to its
  nearest cell leaves gaps. They hold 2,262 cells (1,914 gates and flops and
  348 tie cells), 2.38% of the 95,070 synthesized cells, in 253.7 um2
  (0.44% of the core). The farthest standard cell, ``rebuffer1028`` at x
  31.1 um, y 57.1 um, lies 17.23 um from the centre of its nearest cluster,
  ``spare_11`` (record run of release 1.7). On the sign-off's workload the
  spares draw under 1 uW, all leakage (run record of release 1.5).
* ``make check-spares`` holds the final layout to these rules: at least 1%
  of the synthesized cells, the full mix in every cluster, tied inputs and
  open outputs, and every standard cell (taps, fill, spares and macros
  aside) within 20 um Manhattan of a cluster's centre.

An ECO uses a spare in the metal-only ECO stage (``make eco-metal``;
integration notes, Spare cells and ECO): it moves the spare's inputs from
the tie nets to the design's nets and puts its output on a net, lifting
dont_touch for the edit only. An ECO that uses a spare flop wires its clock
pin to a clock net of the branch it joins and its scan input into a chain in
the same edit: its scan input takes the net of a chain neighbour's scan
output, and its output feeds the next flop's scan input, with a lockup latch
where the chain changes gate branch or tree, as everywhere else. The chains
are then flushed again (``make eco-scan-flush``) and the chain check is run
on it, where the flop now counts as a design flop.

RTL freeze
----------

The RTL was frozen at commit d650d6d, the RTL of the first signed-off layout
(``runs/05_signoff.rst``). Two changes followed, each for a failing bench
case: commit 4020d29 for the interval breaks C1 and C2 of the design review,
and commit 040b335 for a stale LLR-room bit that a review of 4020d29 showed
in simulation. The RTL is frozen again at 040b335. From then on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit message.

Release 1.3 changes the RTL for power. The power report of release 1.2 put
63.43 of 89.87 mW at TT into the memories, nearly all of it on macro clock
edges that carry no access, and 19.49 mW into registers and the clock tree,
most of it on flops that hold their value. The change adds the memory and
bank gates described under Clocks, resets and modes, and keeps the function
and the cycle behaviour: the testbench passes unchanged with every bench
figure as before. The same change moves the declaration of ``weight_limit``
in ``combiner`` ahead of its first use, which simulators accepted with a
warning since release 1.0. The RTL of release 1.3 is commit b7dbd4c; its
last change adds an assertion to the register-file wrapper that stands in
for a check of the macro model that the gated write clock silences.

Release 1.4 changes the RTL for power again, on what release 1.3's power
report named by register: 38 bank gates in the sequencer, ring, ingest,
transforms and estimator, with function and cycle behaviour kept and the
testbench unchanged. The netlist stays inside the floorplan check's band of
the new outline. The RTL of release 1.4 is commit 3d4b3af (release 1.4 is
9a1deb8, whose later changes are to the layout scripts); its last change
adds the assertion ``a_cost_settled`` on the admission's settle-gated
registers.
