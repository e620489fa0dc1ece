.. ==========================================================================
.. backend_top_9.rst
.. Top trial of partition branch delay and repair wire limit
.. ==========================================================================

==========================================
Top Trial: Branch Delay and Wire Limit
==========================================

1. Cause
========

Flat timing of the d31c321 layouts (own checks, SS) put the top's
registers at 517.0 to 590.7 ps and the partitions' at 459.0 to 568.1 ps,
a skew of 131.8 ps. The top's register mean was 551 ps and the partitions'
515 to 528 ps, where the tree stage's estimate had them 3 to 14 ps apart
(``clock balance pass`` lines of 6_cts.log: top 496.5 ps, partitions
482.2 to 493.4 ps). Read again with the global route's estimate on the
routed database, the top's mean was 547.4 ps and the partition pins 245.7
to 260.1 ps, against 551.0 ps and 236.4 to 250.0 ps extracted.

The 44 slew misses of signoff-top-full-2 were all BUFx2 repair buffers on
113 to 181 um of wire along the spine and arms (egress merge and ingress
broadcast nets), at 0.320 to 0.363 ns at SS, although the route stage
repairs slew to 25% below the limit on the global route's estimate.

2. Trial
========

Run backend-top-9 was built from b323ea0 (the RTL of cb239d1) on the
partition of d31c321, with two changes: no repair buffer drives more than
90 um (``max_wire_length``), and each partition branch took one delay
buffer (about 22 ps at SS) beyond the balance. The balance had already
given partition 3 one buffer, so it took two. The results are listed in
the following table.

================================ ======================= =======================
Figure (SS unless named)         d31c321                 backend-top-9
================================ ======================= =======================
Flat insertion                   459.0 to 590.7 ps       476.0 to 614.4 ps
Flat skew, SS and FF             131.8 ps, 80.7 ps       138.4 ps, 106.2 ps
Top registers                    517.0 to 590.7 ps       494.4 to 556.6 ps
Partitions 0 to 3                465.1, 459.0, 471.8,    518.2, 477.4, 476.0,
(earliest sink)                  459.6 ps                486.0 ps
Slew misses, worst               44, 0.363 ns            27, 0.381 ns
Setup, func                      -12.4 ps, 3 endpoints   -26.2 ps, 17 endpoints
Hold, shift and capture, FF      -3.2 ps                 -25.2 ps
Cells routed                     35,908                  41,664
================================ ======================= =======================

The slew, setup and hold figures of backend-top-9 come from a timing-only
sign-off run on its layout. The routed top registers came out about 25 ps
earlier than in d31c321 for the same tree-stage estimate (497.4 ps), and
partition 0 about 53 ps later with one buffer, so the offset between the
estimate and the routed tree is not the same from run to run, and a fixed
branch delay cannot correct it. The branch delay was dropped. The wire
limit stayed: it cleared the spine's repair buffers, and the 27 pins left
are partition ``out_data`` nets of 59 to 89 um, which the ECO stage
repairs on extracted parasitics. The setup misses are again ingress data
paths that carry two HB4xp67 hold cells, and the test-mode hold miss is
a scan path from ``u_schedule_table/lookup_data[38]_reg`` into
``u_ahb_slave``, new with the registered table reads.

3. Not Checked
==============

The hold buffers rose from 6,154 to 6,836 in the tree stage, and were not
split between the new RTL and the branch delay. No whole sign-off run was
made on this layout.
