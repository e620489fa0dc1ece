.. ==========================================================================
.. backend_scan.rst
.. Partition back end with the scan chains stitched
.. ==========================================================================

==================================
Partition Back End with Scan
==================================

1. Run
======

The partition was taken from its stitched database (``5_scan.odb``, twelve
segments of 618 flops) through the clock tree, routing and finishing
(``make final-views-rob_partition``, 8 threads). The figures after each
stage are listed in the following table, with setup at the slow corner and
hold at the fast corner.

================== ======= ============== ============ ========== ==========
Stage              Cells   Area (um2)     Setup (ps)   TNS (ps)   Hold (ps)
================== ======= ============== ============ ========== ==========
Tree built         23,814  4,541.6        -98.8        -309.1     -46.0
Clock tree repair  31,563  5,106.5        +10.3        0.0        +5.5
Global route       31,905  5,131.4        -8.3         -9.9       +9.5
Detailed route     31,905  5,131.4        +6.5         0.0        +9.3
Final, extracted   31,905  5,131.4        -18.5        -72.6      +3.8
================== ======= ============== ============ ========== ==========

The first run of this stage had stopped in hold repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

2. Diagnosis
============

With the chains stitched and ``scan_en`` left free for the repair, 4,835
endpoints missed hold, most of them scan inputs fed straight from a
neighbouring flop's output and the partition's input ports, whose minimum
input delay is 0 against a clock that arrives about 380 ps late inside the
partition. The repair's default limit of 20% of the instances ran out. It
now may add 40%, and it inserted 7,750 hold buffers, which took the
utilization from 55% to 62%.

The worst setup path after extraction is the same as before the chains
were stitched, from the ingress buffer's read pointer through its 5:1 read
select into the write rotator register, now 18.5 ps short.

3. Next
=======

The hold buffers cost a quarter of the partition's cells. Two causes can be
removed at their source: the port budgets can give a minimum input delay
for the top's clock-to-output, and the segments can be stitched in the
order of the clock tree's leaves, so that neighbours in a chain share a
clock buffer. The ingress buffer's read select needs a shallower structure
or a registered select. None of these has been tried.
