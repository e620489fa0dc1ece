.. ==========================================================================
.. backend_first.rst
.. First clock tree, routing and finishing runs
.. ==========================================================================

==========================
First Back-End Runs
==========================

1. Partition
============

The partition was taken from its placed database, before the scan chains
were stitched, through the clock tree, global and detailed routing,
finishing and the hand-off views (``flow/backend.mk``, 4 threads). The
results are listed in the following table, with setup at the slow corner
and hold at the fast corner.

====================== ================ ========= ========= ======== ==========================
Stage                  Setup WNS / TNS  Hold WNS  Overflow  DRC      Cells, area
====================== ================ ========= ========= ======== ==========================
Clock tree, first try  --               -54.9     --        --       stopped by RSZ-0060
Clock tree             +7.6 / 0         +8.9      --        --       26,338, 4,727 um2
Global route           +6.0 / 0         +10.0     0 (34%)   --       26,462, 4,736 um2
Detailed route         +15.1 estimated  --        --        0        259 mm of wire
Final, extracted       -5.7 / -13.0     +7.8      --        0        4,736 um2
====================== ================ ========= ========= ======== ==========================

The first clock tree stopped in hold repair::

    [ERROR RSZ-0060] Max buffer count reached.

The stock tree had put the bank clock pins at 880 ps against 342 ps for the
flops, because it builds a separate tree for macro clock pins. The sixteen
bank clock gates were then taken off the clock net before the tree was
built, sized to ICGx4, placed beside their bank and hung two buffer levels
above the registers, after which hold repair needed 2,484 buffers.

After extraction five paths miss setup by up to 5.7 ps, all from the
ingress buffer's read pointer through its 5:1 read select into the write
rotator register. The detailed router took 21 minutes and seven iterations
to go from 10,521 markers to none.

2. Top
======

The top was placed again against the routed partition's views (+2.5 ps,
25,828 cells) and its clock tree built with an own trunk from the
``core_clk`` pin at the middle of the south edge up the spine to the hub,
and branches of 226 to 229 um to the four partition clock pins. Setup
missed by 15.3 ps on ``out_ready`` into the FIFO's reservation count, and
hold met with +3.9 ps after 3,539 hold buffers.

Global routing did not converge. Two runs with layer adjustments of 0.5,
0.3 and 0.2, and of 0.3, 0.2 and 0.1, were stopped after 11 and 14 extra
iterations, and a third that allowed congestion ended with 1,675 overflows
(M2 527, M3 261, M4 287, M5 195, M6 329, M7 76). They lie where the arms
meet the spine, at x 100 to 120 um and 180 to 200 um and y 100 to 160 um,
among the egress merge, the FIFO and the partitions' ``out_data`` nets. The
two merge registers each take the data of one west and one east partition,
so the low merge's 512 bits and the ingress broadcast both cross the spine
there. The fix needs a floorplan change (the arms' and spine's sizes, or
where the merge registers sit) and has not been made.

3. Clock insertion
==================

The flat clock check (``scripts/check_clock_tree.tcl``, both levels linked,
the partition's final parasitics and the top's estimated ones) failed. At
the slow corner the insertion ran from 554 to 708 ps, with 154 ps of skew,
against 600 ps and 100 ps. At the fast corner it ran from 299 to 429 ps.
The partition's own tree takes 343 to 428 ps, against the plan's 280 ps,
and the top's register tree about 430 ps from the hub. The balancing read
the partition's latency from its first buffer, about 60 ps short of the pin,
because 130 um of wire with a 205 ps slew sits between the last branch
buffer and that buffer. The next run puts the last branch buffer at the
partition's clock pin and builds a shallower tree inside the partition.

4. Not run
==========

These runs used the database without scan chains, so shift paths got no
hold repair. No sign-off run, DRC or LVS was made on them.
