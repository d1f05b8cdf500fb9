RE ring and ingest
------------------

The RE ring holds the received REs of up to two occasions between the RE
port and the units that read them several times: the estimator (DMRS
symbols, twice), the combiner (data symbols, pass 1 and pass 2) and the
residual path (data symbols, residual pass). One word of the ring is one RE
with all four antennas, 128 bits, laid out as on ``re_data``. ``u_ingest``
takes the REs from the port, matches their tags against the occasion at the
ingest head and writes them into consecutive ring positions. ``u_ring`` owns
the eight banks, gives every reader a fixed fetch slot and turns each word it
reads into a stream of antenna samples for that reader.

Banks
~~~~~

The ring has 2,048 positions in eight ``sram_256x128`` banks (``u_bank0`` to
``u_bank7``). Position a sits in bank a mod 8, row a / 8, so consecutive REs
of a symbol fall in consecutive banks and a sequential reader visits each
bank once every eight reads. The banks are single-port, so each cycle a bank
either reads, writes or idles. The macro gives unknown data after a cycle
without access, and we load its output only in the cycle after a read.

Fetch slots
~~~~~~~~~~~

A free-running slot count, cleared by reset, decides which reader may start a
read in a cycle. ``rd_req_ready`` of a reader is high exactly in its slots and
does not depend on its own ``rd_req_valid``, so a reader holds its request
until its next slot comes.

=========  ==============  ===================================================
``LANES``  slot period     owner of slot 0, 1, 2, 3
=========  ==============  ===================================================
1          4 cycles        estimator, combiner, residual path, none
2          2 cycles        combiner, then the estimator or the residual path
=========  ==============  ===================================================

At one lane no read is accepted in slot 3, so in the cycle after it every
bank is free for the write. At two lanes the estimator and the residual path
share slot 1. The sequencer never runs them together. Should both ask, an
assertion fires and the residual path is served, since its reads are tied to
the transform pulls at a fixed offset.

Read pipeline
~~~~~~~~~~~~~

A read accepted in cycle t gives its first antenna group in cycle t + 3
(``RING_LAT``). The three stages are:

=========  ===================================================================
cycle      step
=========  ===================================================================
t          the slot's request is selected and registered at the ring's
           center: one-hot bank, row, tag and reader
t + 1      the bank reads its row, and a write to any other bank goes in the
           same cycle
t + 2      the bank's output passes the pair mux at its channel mouth (banks
           2i and 2i + 1) and the 4:1 mux, and is loaded into the reader's
           serializer with the tag
t + 3      the serializer shows antenna group 0 (``smp_valid``,
           ``smp_ant`` = 0)
t + 3 + g  group g, one per cycle, ``smp_last`` on group 4 / ``LANES`` - 1
=========  ===================================================================

Group g holds antennas ``LANES`` g to ``LANES`` g + ``LANES`` - 1, lane l in
bits 32l + 31 to 32l (I low, Q high). A reader that is accepted in every one of
its slots gets a gap-free stream, because a word lasts exactly one slot
period. At one lane the four groups of a word accepted at t fill cycles t + 3
to t + 6, and the reader's next word, accepted at t + 4, starts at t + 7.

Each serializer is a 128-bit shift register that moves one group towards the
output per cycle, so the read register of the bus plan is split into one per
reader and sits with the serializers at the ring's center. This keeps the
SRAM output path to the bank mux and one load mux. Its budget is the macro's
218 ps (240 ps with the 10% derate), about 40 ps of channel wire, the two
mux levels and the load mux, which synthesis puts at about 500 ps before
layout, against about 960 ps available. The request register costs the cycle
that a separate read register would have taken, and in return the macro's
address, enable and write pins are driven from flops at the ring's center.

Write arbitration
~~~~~~~~~~~~~~~~~

The ingest offers one write at a time (``wr_valid``, ``wr_addr``,
``wr_data``). In the SRAM cycle the registered read owns its bank, and the
write takes its own bank if that is a different one. ``wr_ready`` is high in
every cycle in which the write is done, and low only when the read of that
cycle uses the same bank. The ingest then keeps the write and offers it again.
Because ``wr_ready`` follows ``wr_addr`` within the cycle, the ingest drives
``wr_addr`` from its write register and never from ``wr_ready``.
At one lane a write can lose its bank in at most three cycles in a row, since
slot 3 carries no read.

At two lanes every cycle carries a read, and a sequential reader moves to the
next bank every second cycle. A write stream at full rate that once loses its
bank to such a reader stays behind it, losing every second cycle, until the
reader leaves its run of addresses. The ingest then writes one RE every two
cycles (1,344 REs in 2,679 cycles in the unit bench), which still keeps it
ahead of a pass, since a pass at two lanes takes two cycles per RE.

Ingest pipeline
~~~~~~~~~~~~~~~

Every RE taken at the port goes through four places:

1. the input register (``re_valid`` & ``re_ready`` at the edge),
2. the skid buffer of four REs, written from the input register in the next
   cycle,
3. the matcher at the buffer's head, which either discards the RE or gives it
   a ring position,
4. the write register, which holds the RE until the ring takes it.

With the ring free, an RE accepted in cycle c is written in cycle c + 3, and
the port takes one RE per cycle for as long as the occasion lasts. A write
that loses its bank stops the matcher for that cycle, and the skid buffer
takes up the REs that are already on their way.

``re_ready`` comes from a flop, so it is decided one cycle ahead. Let F be the
REs in the skid buffer, I the input register's valid and R the current
``re_ready``. The port is opened for the next cycle only if F + I + R <= 3.
This counts R as an RE taken in this cycle and no RE leaving the buffer, so
the buffer can never overflow, whatever the ring does. In steady flow F = 1
and I = R = 1, so a stream at one RE per cycle is not slowed. Each lost bank
costs the port one cycle. With the three readers at full rate at one lane and
sequential addresses, the unit bench measures 1,344 REs in 1,467 cycles,
about 1.09 cycles per RE.

``re_ready`` is also low from the first edge that takes ``rst``, while no
descriptor is at the ingest head, during a zero fill and between occasions.

Ingest states
~~~~~~~~~~~~~

=============  ================================================================
state          work
=============  ================================================================
``S_IDLE``     wait for ``head_valid``, then register the head's id, size,
               symbol count and rejected flag
``S_LOAD``     derive the occasion's length and the limits below, and mark
               each buffered RE whose id is the head's
``S_MATCH``    discard REs until one carries (head id, symbol 0), which
               starts the occasion (``occ_start``, ``occ_base``)
``S_RUN``      write REs that carry the head id and the expected symbol,
               and take any other RE as a tag error
``S_FILL``     write zeros at the occasion's remaining positions, one per
               cycle, with the port closed
``S_END``      wait until the occasion's last write is done
``S_REJECT``   discard REs with the head id, until the first other RE ends
               the occasion and stays in the buffer
``S_WAIT``     wait until ``head_slot`` differs from the finished
               occasion's slot, then ``S_IDLE``
=============  ================================================================

The ingest keeps a 12-bit write pointer with a wrap bit, cleared by reset.
A position is given to an RE (or to a zero of a fill) only while the pointer
is less than ``ring_tail`` + 2048. The comparison is registered, so it uses
the tail of the previous cycle, which can only be conservative because the
tail never moves back.

Tag rules
~~~~~~~~~

The occasion has M = 12 << size subcarriers and n_symb symbols, so
N = M n_symb REs. RE k of the occasion (k = 0 to N - 1) must carry the tag
(id, floor(k / M)). The rules of the interface apply RE by RE. Examples for a
head occasion with id 5, M = 12 and four symbols:

* The REs (5, 2), (7, 0), (5, 0), ... arrive. (5, 2) and (7, 0) are
  discarded (``discard`` once each), and (5, 0) is RE 0, written at the write
  pointer, which ``occ_base`` reports with ``occ_start``.
* RE 30 carries (5, 3) instead of (5, 2). It is discarded, positions 30 to 47
  of the occasion are written with zeros, ``sym_written`` follows for symbols
  2 and 3, and ``occ_done`` pulses with ``occ_tag_error``. The next RE is
  matched against the next head as a first RE.
* The head is rejected and carries id 9. REs (9, x) are discarded. The first
  RE with another id, say (10, 0), ends the occasion with ``occ_done`` (no
  tag error). It waits in the skid buffer and, once the head has moved, starts
  occasion 10.

Only the id and the symbol index are compared. ``re_tag[3:0]`` is not
checked.

Admission and the end of an occasion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port cannot see a tag before it accepts the RE, so it counts ahead. It
takes n, the REs of the occasion matched so far, plus every RE in flight (F +
I + R), as if all of them belonged to the occasion. The next cycle is opened
only if n + F + I + R <= N - 1, so the port never takes an RE beyond the
occasion's last, and while ``head_hold`` is high only if n + F + I + R <=
(n_symb - 1) M - 1, so the first RE of the last symbol waits. Both limits are
kept as down counters that start at N - 1 and (n_symb - 1) M - 1 and step with
every position given out. ``head_hold`` acts from the cycle after it is
seen. REs discarded before the first match are counted in flight for the few
cycles they spend there, which can close the port for a cycle at the start of
an occasion and never affects the limits, because an occasion has at least 48
REs and at most five are in flight.

``last_accept`` pulses, once per occasion, in the cycle in which the port
accepts the RE that is the occasion's N-th when counted with n and the REs in
flight (n + F + I = N - 1). An occasion cut short by a tag error before the
port accepts that RE has no such RE, so its ``last_accept`` pulses when the
matcher finds the error. A rejected occasion gives no ``last_accept``.

Events
~~~~~~

All events are registered and last one cycle.

=================  ============================================================
output             pulses
=================  ============================================================
``occ_start``      the cycle after the occasion's first RE was matched, with
                   ``occ_base``
``sym_written``    the cycle after the last write of a symbol, with
                   ``sym_index``, also for zero-filled symbols
``occ_done``       the cycle after the occasion's last write, or after the RE
                   that ends a rejected occasion was seen
``occ_tag_error``  with ``occ_done`` of an occasion that had a tag error
``discard``        the cycle after an RE was discarded
``last_accept``    as described above, the only event that is not registered
=================  ============================================================

The sequencer moves the ingest head to the next queue slot on ``occ_done``.
The ingest reads the head again once ``head_slot`` has changed, so it does
not depend on how many cycles the sequencer takes for the move. With the
sequencer's registered update, ``S_WAIT`` lasts two cycles.

Reset
~~~~~

``rst`` clears the slot count, the request and serializer valids, the input
register, the skid buffer, the write register and the write pointer. The ring
contents are kept. ``re_ready`` is low from the first edge that takes ``rst``
and ``rd_req_ready`` while ``rst`` is high. An RE offered in the first cycle after reset is taken as soon as
``re_ready`` rises, three cycles later with a head waiting.

Unit benches
~~~~~~~~~~~~

``tb/unit/re_ring_tb.sv`` fills the ring through the write port and then
runs the three readers at full rate, with sequential and random addresses and
random gaps, against a writer at full rate. It checks every sample against a
reference copy taken at the SRAM read, the slot rule of every ready, that a
write is refused only by a read of its bank, a reset in mid-traffic, and
finally reads back all 2,048 positions. It runs at ``LANES`` = 1 and 2 with a
copy of the package.

``tb/unit/re_ingest_tb.sv`` feeds RE streams built from descriptors and
checks them against its own model of the tag rules: every write (address and
data, zeros for a fill) in order, ``occ_start`` and ``occ_base``,
``sym_written`` after the symbol's last write, ``occ_done`` after the
occasion's last write with the right ``occ_tag_error``, the discard count,
``last_accept`` at the occasion's last RE, no RE of a last symbol taken under
``head_hold``, no write into a full ring, ``re_ready`` low in reset, without
a head and during a zero fill. Its runs cover the sustained rate (1,344 REs in
1,344 cycles), the real ring with three readers at full rate, every tag rule,
descriptors that arrive after their REs, a ring that fills up, random
occasions with random faults and a head that moves up to three cycles after
``occ_done``, and a reset in mid-occasion. Both benches pass in Verilator and
in the four-state simulator.
