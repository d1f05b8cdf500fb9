Decoder and output stages
-------------------------

The decoder (``uci_decoder``, ``u_dec``) takes the demapper's LLRs of every
pass. For a Reed-Muller occasion it combines them onto the 32 coded bits and
decodes them by fast Hadamard transform after the pass's last LLR. For a polar
occasion it keeps the pass-1 LLRs in the LLR store for the reconstruction,
overwrites them with the pass-2 LLRs and sends those as a frame on the
``llr_`` port. After pass 2 it forms the occasion's UCI word. The unit also
holds the east output stages. LLRs enter through an input register, where the
occasion's kind and LLR word count are looked up. The LLRs of a pass arrive
in coded-bit order and passes never interleave, because the combiner and the
inverse transform handle one pass at a time. The position of an LLR in its
pass is counted from the previous pass's ``llr_last``.

Reed-Muller decoding
~~~~~~~~~~~~~~~~~~~~

The combiner sums the LLRs of a pass by coded bit (repetition of TS 38.212,
clause 5.4.3):

  q_j = sum of L(i) over the i with i mod 32 = j.

E is at most 2,304, so no q_j exceeds 72 x 128 = 9,216 in magnitude and 15
bits hold it. Even and odd j sit in two banks with one adder each, so a QPSK
pair adds in one cycle. An entry not written in the current pass reads as 0.

The code word of the payload a = (a_0 .. a_(K-1)) is
c_j = (sum over n of a_n M_(j,n)) mod 2 with the basis M of TS 38.212,
Table 5.3.3.3-1. The decision is the payload with the largest metric

  sum over j of q_j (1 - 2 c_j),

and among payloads with equal metrics the one with the smallest value
sum a_n 2^n. The reported metric is that maximum, clamped to 65,535.

Column 0 of the basis is all ones, and columns 1 to 5 give every 5-bit value
exactly once. We write v_j for the value of row j in columns 1 to 5 (column k
in bit k - 1) and w_j for columns 6 to 10. For each mask value
mu = (a_6 .. a_10), from 0 to 2^(K-6) - 1 (only 0 when K <= 6), the engine
forms r(v_j) = (-1)^(mu . w_j) q_j and its 32-point Hadamard transform
W(u) = sum over v of r(v) (-1)^(u . v). The payload with a_1 .. a_5 = u then
has the metric W(u) for a_0 = 0 and -W(u) for a_0 = 1, so the better of the
two has the magnitude of W(u) as its metric, with a_0 = 1 exactly when
W(u) < 0 (a tie at W(u) = 0 takes a_0 = 0). For K < 6 only the u with
a_n = 0 for n >= K take part. The peak search compares metric first and
payload value second, so the order in which the candidates appear does not
matter.

The engine (``dec_fht``) transforms four points a cycle: lane l carries the
points v = 8 l + t over eight cycles t, a 4-point transform runs across the
lanes, and an 8-point transform runs along time in three delay-feedback
stages of spans 4, 2 and 1 (``dec_fht_stage``). A mask takes eight cycles and
the masks follow each other without a gap. Each candidate leaves the last
stage 13 cycles after its feed, and the peak search takes three more.

===========  ======  =============================================
payload K    masks   cycles from the pass's last LLR to the result
===========  ======  =============================================
3 to 6       1       28
7            2       36
8            4       52
9            8       84
10           16      148
11           32      276
===========  ======  =============================================

The count runs from the cycle in which the last LLR is on the demapper's
output to the cycle in which ``dec_valid`` is high (pass 1) or the result can
be queued (pass 2), with the engine idle. The unit bench measures it.

The sums are copied into the engine when it starts, so the next pass can
accumulate during the decode. A pass that ends while the engine still decodes
the previous one waits in the combiner until the engine is free. Only the
back-to-back pair of pass 2 of one occasion and pass 1 of the next can do so,
and no third pass can end in that time, because the residual pass waits for
pass 1's decision.

LLR store
~~~~~~~~~

The store (``dec_store``) uses two ``sram_256x64`` macros (``u_llr_mem0`` and
``u_llr_mem1``) as 512 words of eight LLRs. Word a sits in macro a mod 2 at
row a / 2, so a write and a read often proceed together. Word i of an
occasion holds its coded bits 8i to 8i + 7, bit 8i + n in bits 8n + 7:8n, and
the unused LLRs of its last word are 0.

The store is circular. The first LLR of a polar pass 1 takes the next
ceil(E/8) words from the allocation pointer, and the occasion keeps that base
address in its slot. Pass 2 overwrites the same words. The frame reader frees
each word as it reads it for the port, so ``llr_free`` = 512 minus the words
between the release and allocation pointers. The demapper holds the first
symbol of a polar pass 1 until ``llr_free`` covers the occasion's words. Frames leave in the order in
which their passes 1 took space, which the in-order schedule guarantees.

Each macro serves one access per cycle, with this priority:

#. the LLR write, one word per four cycles at most (QPSK),
#. a read of the reconstruction (``lrd_*``): a request is accepted into a
   request register when that register is free and served in the next cycle
   in which its macro is not written, so ``lrd_rvalid`` comes two or more
   cycles after acceptance, in request order,
#. a frame read for the ``llr_`` port.

Results and progress
~~~~~~~~~~~~~~~~~~~~

Every pass 2 that ends puts its slot into a result queue. The head of the
queue is complete when its decode is done (Reed-Muller) or when its frame's
header has been offered on the ``llr_`` port (polar). Its UCI word, laid out
as in the interface document, is then staged in a register and goes to the
``uci_`` stage from there. The word's status is 4 when ``occ_table`` has
status 4, and otherwise 0 (Reed-Muller) or 1 (polar). The result of a
rejected occasion comes from the sequencer on ``rej_valid`` with its slot,
once every earlier result has been offered, and carries the status and
``occ_id`` from ``occ_table`` and zeros elsewhere.

The sequencer hands out the slots of ``occ_table`` in descriptor order, so
the decoder keeps the slot whose word is due next and lets a word leave only
in its slot's turn. Without that, an occasion decoded behind a rejected one
could overtake it while the ``uci_`` port is stalled, because the rejected
word waits until the earlier words have been offered. A Reed-Muller result
also waits behind a polar one whose frame is held up. ``result_offer`` and
``result_slot`` pulse in the first cycle a UCI word is offered on
``uci_valid``, for rejected occasions too.

A polar frame starts when its occasion is at the head of the result queue,
all its pass-2 words are written and the reader is free. The header
(``occ_id``, the tag-error bit, E) goes first, then the ceil(E/8) words, the
last with ``llr_last``. Its UCI word is queued only after the header has been
offered, so the frame never starts after its result.

``pass_done`` reports one event per cycle, with the slot and the pass:

=======================  ==========================================================
event                    when
=======================  ==========================================================
pass 1, Reed-Muller      the decision is known (with ``dec_valid``)
pass 1, polar            the last pass-1 word is written
pass 2, both kinds       the UCI word is queued, which for a polar occasion also
                         means that its pass-2 LLRs are stored
=======================  ==========================================================

East output stages
~~~~~~~~~~~~~~~~~~

Each east port has an output register driven by flops with a two-entry skid
behind it (``dec_out_queue``). Producers see only the registered fill of the
three entries, so ``llr_ready`` and ``uci_ready`` meet nothing but the final
choice between the two precomputed next states of the stage. The ready
inputs are not taken into a register first, because a sender that learns of
a transfer only a cycle later must either repeat or drop a word. The LLR
stage (``dec_llr_port``) tracks frames itself. A header opens a frame and
gives its length, and the last word closes it. The frame reader keeps at most
three words in the stage or in flight, and streams up to one word per cycle
while the port is ready. It skips a cycle after the header and a cycle for
each LLR write or reconstruction read that takes the macro of its next word.

The stages run on ``east_rst`` (both resets asserted) and take a core reset
at a frame boundary, as ``rst_late``, two cycles after the rest of the decoder:

=========  ====================================================  ===============
stage      core reset alone (``rst_late``)                       ``east_rst``
=========  ====================================================  ===============
LLR port   An open frame is completed with zero words up to its  cleared at once
           length, the last with ``llr_last``. Words already in
           the stage go out as they are. The next frame waits
           until then.
UCI port   A word already offered stays until it is accepted.    cleared at once
           Words not yet offered are dropped.
=========  ====================================================  ===============

Everything else in the decoder, the LLR store's pointers included, is reset
by ``rst``. The unit's clock gate is open while ``rst`` or ``rst_late`` is
high, so a reset high at a single edge, as in capture mode, reaches every
flop of both. While a stage holds a word or finishes a frame, ``active`` stays
high, so the unit's clock keeps running after the core reset ends. A word
that the UCI stage held from before the reset is first offered up to
``rst_late``, when the stage drops the words not yet offered, and every word
it offers is counted and measured.
