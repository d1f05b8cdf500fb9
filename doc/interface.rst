Interface of pucch_rx
=====================

The receiver takes the REs of PUCCH format 3 occasions from the uplink FFT and
one descriptor per occasion from the uplink scheduler. It returns one UCI result
word per occasion, and for a polar-coded payload also one frame of LLRs for the
shared polar decoder. Everything except the register port runs on ``clk``.
This page gives all that is seen at the ports, so a testbench can be written
from it alone.

Ports
-----

Every data port is a valid/ready interface: a word moves in each cycle in
which valid and ready are both high at the rising edge of its clock. Valid
never waits for ready. Every port is registered inside the block.

=====================  ===  =====  ============  ===========================================
port                   dir  width  clock         use
=====================  ===  =====  ============  ===========================================
``clk``                in   1                    core clock, 983.04 MHz
``rst_n``              in   1      async         core reset, active low
``re_valid``           in   1      ``clk``       RE ingest
``re_ready``           out  1      ``clk``
``re_data``            in   128    ``clk``       one RE of all four antennas
``re_tag``             in   16     ``clk``       occasion id and symbol index of the RE
``desc_valid``         in   1      ``clk``       occasion descriptor
``desc_ready``         out  1      ``clk``
``desc_data``          in   64     ``clk``
``reg_clk``            in   1                    register port clock, 245.76 MHz
``reg_rst_n``          in   1      async         register port reset, active low
``reg_req``            in   1      ``reg_clk``   four-phase request
``reg_we``             in   1      ``reg_clk``   1 for a write
``reg_addr``           in   12     ``reg_clk``   byte address, bits 1:0 ignored
``reg_wdata``          in   32     ``reg_clk``  
``reg_ack``            out  1      ``reg_clk``   four-phase acknowledge
``reg_rdata``          out  32     ``reg_clk``   valid while ``reg_ack`` is high after a read
``scan_en``            in   1                    scan shift enable
``scan_mode``          in   1                    scan test mode, bypasses the reset synchronizers
``scan_in``            in   8                    scan chain inputs
``scan_out``           out  8                    scan chain outputs
``llr_valid``          out  1      ``clk``       LLR frames to the polar decoder
``llr_ready``          in   1      ``clk``
``llr_last``           out  1      ``clk``       last word of a frame
``llr_data``           out  64     ``clk``
``uci_valid``          out  1      ``clk``       UCI results
``uci_ready``          in   1      ``clk``
``uci_data``           out  64     ``clk``
=====================  ===  =====  ============  ===========================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0.

With ``scan_mode`` at 1 and ``scan_en`` at 0 (the capture cycles of a scan
test) the block runs on its functional clocks exactly as in functional use,
but each reset acts straight from its pin: ``rst_n`` and ``reg_rst_n`` take
effect in the cycle they are low and release with no synchronizer delay.

Occasion descriptor
-------------------

=======  ============  ==========================================================
bits     field         meaning
=======  ============  ==========================================================
7:0      ``occ_id``    occasion id, also carried in ``re_tag[15:8]``
11:8     ``n_prb``     PRBs: 1, 2, 4 or 8 (12, 24, 48 or 96 subcarriers)
15:12    ``n_symb``    PUCCH symbols, 4 to 14
16       ``hopping``   intra-slot frequency hopping
17       ``add_dmrs``  additional DMRS (used for 10 to 14 symbols)
18       ``pi2bpsk``   1 for pi/2-BPSK, 0 for QPSK
19       reserved      0
23:20    ``rm_bits``   0 for a polar payload, 3 to 11 for a Reed-Muller payload
39:24    ``rnti``      n_RNTI for the scrambling sequence
55:40    ``dmrs_cs``   cyclic shift index (0 to 11) of DMRS symbol j in bits 4j+3:4j
63:56    reserved      0
=======  ============  ==========================================================

The DMRS symbols are those of TS 38.211, Table 6.4.1.3.3.2-1, numbered j = 0, 1,
2, 3 in time order. DMRS symbol j uses the cyclic shift alpha = 2 pi
``dmrs_cs[j]`` / 12. With hopping, the first floor(``n_symb``/2) symbols form
hop 0 and the rest hop 1. Without hopping the occasion is one hop.

A descriptor with ``n_prb`` of 3, 5, 6 or 7 is rejected with status
``unsupported``, because the transform has only 12, 24, 48 and 96 points. A
descriptor is ``malformed`` when ``n_prb`` is 0 or above 8, ``n_symb`` is
outside 4 to 14, ``rm_bits`` is 1, 2 or above 11, a reserved bit is set, or the
cyclic shift of a DMRS symbol in use is above 11. A descriptor that is both
malformed and of an unsupported PRB count is reported as malformed. A rejected
descriptor still
takes its place in the result order and gets a UCI result with its status.
Its REs are discarded as described below.

The descriptor queue holds four occasions. ``desc_ready`` is low while it is
full or while the core is in reset.

RE ingest
---------

``re_data`` holds antenna a in bits 32a+31:32a, with I in the lower and Q in the
upper 16 bits, both two's complement. The REs of an occasion arrive symbol by
symbol, and within a symbol from subcarrier 0 to 12 ``n_prb`` - 1. Every symbol
of the occasion is sent, DMRS symbols included. ``re_tag[15:8]`` is the
occasion id, ``re_tag[7:4]`` the symbol index from 0, and ``re_tag[3:0]`` is 0
(the block does not read it).

REs are matched against the oldest descriptor whose REs have not all arrived
(the ingest head):

* While no descriptor waits at the ingest head, ``re_ready`` is low.
* Before the first RE of the head occasion, an RE whose tag is not (head id,
  symbol 0) is accepted and discarded.
* Once an occasion has started, every RE must carry its id and the expected
  symbol index. An RE that does not ends the occasion with a tag error: the
  RE is discarded, the occasion's missing REs are filled with zeros inside the
  block, and its UCI result has status ``tag error``. The next RE is matched
  against the next descriptor as a first RE.
* The REs of a rejected descriptor are accepted and discarded while their tag
  carries its id. The first RE with another id moves the ingest head to the
  next descriptor.

``re_ready`` also falls while the RE ring has no free position, and before the
last symbol of an occasion while admission holds it (below). At most one RE
enters per cycle.

Results
-------

Results leave in descriptor order, one UCI word per descriptor. No result is
sent for an occasion that a core reset dropped.

UCI result word:

=======  ===============  ====================================================
bits     field            meaning
=======  ===============  ====================================================
7:0      ``occ_id``       from the descriptor
10:8     ``status``       0 Reed-Muller decoded, 1 polar (LLR frame sent),
                          2 unsupported PRB count, 3 malformed descriptor,
                          4 tag error
11       reserved         0
15:12    ``rm_bits``      from the descriptor (0 for a rejected descriptor)
26:16    ``payload``      pass-2 decision, a0 in bit 16; 0 unless status is 0
31:27    reserved         0
47:32    ``metric``       pass-2 FHT correlation peak, unsigned; 0 unless status is 0
58:48    ``payload_1``    pass-1 decision, a0 in bit 48; 0 unless status is 0
63:59    reserved         0
=======  ===============  ====================================================

A Reed-Muller occasion with a tag error still runs both passes on its
zero-filled REs, and its result carries status 4 with payload, metric and
pass-1 payload set to 0. A polar occasion with a tag error likewise runs both
passes on its zero-filled REs and sends their frame, with bit 8 of the header
set, and its UCI word has status 4.

LLR frames
----------

Each polar occasion sends one frame on the ``llr_`` port: a header word, then
ceil(E/8) LLR words, the last with ``llr_last`` high. E is the number of coded
bits, 24 ``n_prb`` N_data for QPSK and 12 ``n_prb`` N_data for pi/2-BPSK, where
N_data is the number of data symbols.

Header word: bits 7:0 ``occ_id``, bit 8 set when the occasion had a tag error,
bits 27:16 E, all other bits 0.

An LLR word holds eight 8-bit two's-complement LLRs, coded bit 8i+n of the
frame in bits 8n+7:8n of word i. A positive LLR favours a 0 bit. The LLRs are
descrambled. Unused LLRs of the last word are 0. A polar occasion's frame
starts no later than its UCI result word, and both ports run independently.

Processing and timing
---------------------

At one lane the block processes one antenna sample per cycle in each pass,
so one RE takes four cycles. The targets, measured at the ports, are:

* back-to-back full-size occasions (8 PRBs, 14 symbols) give one result every
  16,128 cycles or less;
* from the acceptance of an occasion's last RE to the first cycle of its UCI
  result's ``uci_valid``, at most 20,000 cycles for every occasion whose REs
  all arrived, also one queued behind others;
* a rebuilt symbol reaches the covariance accumulator within 12 cycles
  (read from the monitor registers).

To hold the second bound, the block holds ``re_ready`` low before the last
symbol of an occasion until its own worst-case processing time plus the work
queued ahead of it fits. The upstream buffer absorbs the wait.
An occasion ended by a tag error is let in at once whatever its cost, and its
count in the occasion monitors can exceed 20,000 and set bit 31 of
``MON_OCC_WORST``.

The LLRs of a polar occasion's first pass enter the LLR store only when it
has room for all E of them, and the passes behind wait meanwhile. A polar decoder that stalls ``llr_ready`` for long therefore
delays later polar occasions, and the latency bound holds only while
``llr_ready`` is high for at least one cycle in eight on average and
``uci_ready`` takes each UCI word in the cycle it is offered.

Alone in the block, an occasion follows a fixed schedule. Take an idle block
(every earlier UCI word and LLR word accepted), the descriptor and then the
REs offered at one per cycle, and ``llr_ready`` and ``uci_ready`` high. The
reference occasions below then offer their UCI word exactly the given number
of cycles after the last RE is accepted, counted as for the latency target.
The modulation, the payload, the RNTI, the cyclic shifts and the cell
registers do not change these figures.

=====  =======  =======  ==============  ==========  =======
PRBs   symbols  hopping  additional      payload     cycles
                         DMRS
=====  =======  =======  ==============  ==========  =======
8      14       no       no              RM, K = 11  18,410
8      14       no       no              polar       17,872
8      14       yes      yes             RM, K = 11  14,889
8      14       yes      yes             polar       14,351
4      14       no       no              polar       9,294
2      14       no       no              polar       5,028
=====  =======  =======  ==============  ==========  =======

Other shapes can vary by up to three cycles with the cycle in which their
REs arrive, because the ring serves its readers in a fixed round of four
cycles. For them only the bound holds.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and keeps them
stable until ``reg_ack`` is high. The block raises ``reg_ack`` when the access is
done, with the read data on ``reg_rdata``. The requester then drops ``reg_req``,
and the block drops ``reg_ack``. A new request may start once ``reg_ack`` is
low. An access takes about 8 ``reg_clk`` cycles. ``reg_clk`` may be stopped
while no access is in flight, because the register file runs on ``clk``.

==========  ====================  ======  ======================================================
address     name                  access  fields
==========  ====================  ======  ======================================================
``0x000``   ``ID``                RO      ``0x5043_0301``
``0x004``   ``CELL``              RW      4:0 sequence group u (0 to 29); 25:16 scrambling
                                          identity n_ID
``0x008``   ``LLR_CFG``           RW      2:0 LLR shift, reset value 4
``0x00C``   ``DIAG_LOAD``         RW      15:0 covariance diagonal load, reset value 16
``0x010``   ``PHI12``             RW      23:0 base sequence of 12 subcarriers: code of
                                          element n in bits 2n+1:2n
``0x014``   ``PHI24_LO``          RW      31:0 base sequence of 24 subcarriers, elements 0 to 15
``0x018``   ``PHI24_HI``          RW      15:0 elements 16 to 23
``0x020``   ``STATUS``            RO      0 idle; 3:1 descriptors whose result has not been
                                          offered yet
``0x024``   ``ERRORS``            W1C     0 malformed descriptor, 1 unsupported PRB count,
                                          2 tag error, 3 RE discarded (sticky)
``0x028``   ``RESULTS``           RO      15:0 UCI results offered, modulo 65,536
``0x030``   ``MON_RETURN``        RO/W1C  15:0 worst return latency in cycles; 31 sticky, set
                                          when a latency above 12 was seen
``0x034``   ``MON_OCC_LAST``      RO      15:0 latency of the last occasion in cycles
``0x038``   ``MON_OCC_WORST``     RO/W1C  15:0 worst occasion latency; 31 sticky, set when a
                                          latency above 20,000 was seen
==========  ====================  ======  ======================================================

``STATUS`` reads idle when every accepted descriptor's result has been offered.
A rejected descriptor at the end of the queue still holds its queue entry until
an RE with another id arrives, but does not keep ``STATUS`` busy. ``RESULTS``
counts a UCI word in the cycle it is first offered. The tag-error bit of
``ERRORS`` is set once the occasion's zero fill has been written, at least one
cycle per missing RE after the mismatching RE. Other addresses read 0 and
ignore writes. All reset values not given are 0.
Unused bits read 0.

``PHI12`` and ``PHI24`` hold the base sequences of TS 38.211, clause 5.2.2.2,
for the cell's sequence group: a code c stands for phi(n) = 2c - 3, so codes
0 to 3 give -3, -1, 1 and 3. The sequences of 48 and 96 subcarriers are
computed from u. ``CELL``, ``LLR_CFG``, ``DIAG_LOAD`` and the base sequence of
the occasion's size (``PHI12`` for 1 PRB, ``PHI24`` for 2 PRBs) are copied into
each occasion when its descriptor is accepted, so a write takes effect from the
next descriptor on.

The occasion monitors count from the cycle an occasion's last RE is accepted
to the first cycle of its UCI word's ``uci_valid``, as the latency target does.
An occasion that a tag error ended has no last RE, so its count starts at the
earlier of two cycles, the one in which the port takes the RE that completes
the occasion's count of REs and the one in which the error is found, two to
six cycles after the mismatching RE was accepted when the ingest has no
backlog. A rejected descriptor leaves both registers unchanged. ``MON_RETURN`` counts from
the cycle a rebuilt symbol leaves the reconstruction transform to the cycle the
last covariance term of its RE is added.

Writing 1 to bit 31 of ``MON_RETURN`` clears that register. Writing 1 to bit
31 of ``MON_OCC_WORST`` clears it. Writing 1 to a bit of ``ERRORS`` clears it.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A clearing write and a new measurement in the same cycle: the clear comes
  first, so the register then holds the new measurement and its sticky bit
  reflects that measurement alone.
* A clearing write and an error event on the same bit in the same cycle: the
  bit stays set.
* A write to ``CELL``, ``LLR_CFG`` or ``DIAG_LOAD`` in the same cycle as a
  descriptor is accepted: the descriptor takes the old value.
* A descriptor and REs of its occasion in the same cycle: the RE waits until
  the descriptor is queued, one cycle later.
* The ring's readers and the ingest write on one bank in the same cycle: the
  read goes first and the write retries. ``re_ready`` follows the free space of
  a four-RE buffer, so no RE is lost.

Resets
------

``rst_n`` and ``reg_rst_n`` are synchronized inside, and the block leaves reset
three ``clk`` (or ``reg_clk``) cycles after the input rises. At power-on both
must be asserted together for at least four cycles of each clock.
After power-on a reset alone may be one cycle of its clock long.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) takes effect at the first
rising edge of ``clk`` after ``rst_n`` falls. It drops every descriptor and
every occasion in the block, a descriptor or RE taken at that edge included,
and holds ``re_ready`` and ``desc_ready`` low from that edge. Results that the
decoder hands to the east output stages at that edge still leave the block,
and every UCI word that leaves is counted in ``RESULTS`` and measured in
``MON_OCC_LAST``.
The east output stages take the reset at a frame boundary: an LLR frame that has
started is completed with zero LLRs up to its length and ``llr_last``, and a UCI
word already offered stays offered until it is accepted. Then both ports stay
idle until new results exist. The register contents are kept, because the
register file is reset by ``reg_rst_n``. A register access completes with the
data it read if its request has reached the core side by the second ``clk``
edge of the reset, and a later one is acknowledged only after the core reset
has ended.

A register-port reset alone (``reg_rst_n`` low, ``rst_n`` high) returns the
register port to idle, with ``reg_ack`` low, and sets every register to its
reset value. It does not disturb occasions in flight, which keep the values of
``CELL``, ``LLR_CFG``, ``DIAG_LOAD`` and ``PHI12`` or ``PHI24`` copied at their
acceptance.

A request that stays up through a register-port reset, from a requester that
the reset does not reach, is served after the reset ends.

While both resets are asserted, every output is reset: ``re_ready``,
``desc_ready``, ``reg_ack``, ``llr_valid`` and ``uci_valid`` are 0.

In the first cycle after a reset ends, a port may be used at once: a
descriptor or RE offered then is accepted as soon as ``desc_ready`` or
``re_ready`` rises, and a register request raised then is served normally.
