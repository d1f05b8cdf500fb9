First synthesis and the choice of LANES
=======================================

The whole design was synthesized at the slow corner with LVT and RVT cells
and a 1,017.25 ps clock, once with ``LANES`` = 1 and once with ``LANES`` = 2
(a copy of ``pucch_pkg`` with the parameter changed, nothing else), from the
RTL of commit a9ce4f5, before any unit had been trimmed.

=========  =======  =========  ===========  ==================  =====================
``LANES``  cells    registers  area (um2)   worst slack (ps)    miss by the layout
                                                                estimate (ps)
=========  =======  =========  ===========  ==================  =====================
1          112,718  19,525     31,966       -192                8
2          140,437  21,200     35,547       -349                9
=========  =======  =========  ===========  ==================  =====================

One lane is nearer the planned 50,000 cells, so ``LANES`` stays 1. Both counts
are well above the estimate. Synthesizing each unit on its own gave:

================  ======  =========
unit              cells   registers
================  ======  =========
``irc_weights``   32,194  4,891
``chan_est``      22,578  3,311
``uci_decoder``   11,925  3,134
``dft_engine``    7,822   1,311
``sequencer``     6,767   1,603
``combiner``      6,099   1,010
``residual``      3,725   427
``re_ingest``     3,646   960
``rebuild``       3,373   780
``re_ring``       2,130   503
``soft_demap``    1,619   329
``reg_bridge``    1,291   381
================  ======  =========

The weight unit and the estimator hold half of the cells: both keep their
matrices and pipelines in wide flops and use 25-bit multipliers. They are the
first places to look when the size is reduced. The synthesis estimate of the
worst path (-192 ps) runs from the UCI output queue's valid flop to the
``uci_valid`` port, a path that layout buffers.

Inferred clock gating, tried and not taken
------------------------------------------

Most registers load under an enable, which synthesis builds as a multiplexer
in front of each flop. With ``set_clock_gating`` and the kit's ICG, the same
RTL (commit 092ce30) gave:

=================  =======  ===========  ====================
gates from         cells    area (um2)   clock gates inferred
=================  =======  ===========  ====================
none (the flow)    108,204  31,385       0
8 bits up          98,284   30,537       1,312
32 bits up         97,946   30,339       285
=================  =======  ===========  ====================

That is 10% fewer cells. It was not taken: the inferred gates tie their test
enable low, so every one would need rewiring to ``scan_en`` in the scan stage,
the clock tree would have 285 gated branches to balance besides the units'
nine, and the equivalence job would need synthesis hints. The size stays an
open item.
