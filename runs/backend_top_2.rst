.. ==========================================================================
.. backend_top_2.rst
.. Top congestion at the arms' mouths and its floorplan fix
.. ==========================================================================

================================
Top Floorplan for Routing
================================

1. Cause
========

The first top run (:doc:`backend_first`) stopped in global routing with
1,675 overflows where the arms meet the spine. The placed database of
c381b03 was routed again globally with ten congestion iterations and
congestion allowed, and the overflowing gcells were drawn over the placed
cells of each unit. The router ended with::

    M2  640860  133688  20.86%   5 /  0 / 298
    M6  584196  163588  28.00%   5 /  0 / 190
    Total       4311217 1151564 26.71%  18 / 20 / 970

Every overflowing gcell lay in the strips of spine along the partitions'
pin edges, between y = 95 and 150 um, and its nets were
``partition_out_data``, ``partition_in_data`` and the egress merge and
FIFO nets. The south partitions were placed MX and R180, so bit i of a
south partition lay exactly as far below the arm as bit i of the north one
lay above it. The low merge register of bit i takes partitions 0 and 2,
and the high one partitions 1 and 3, so the placer put all 512 registers
of each column at the arm's mouth, where their wires turned into the FIFO
at the hub. The ingress broadcast nets had the same centre.

2. Fix
======

The south partitions are now placed R0 and MY at y = 1.152 um, so bit i of
a south partition lies a fixed 137.664 um below bit i of the north one,
and the centres of the merge pairs and broadcast nets spread over the
spine's height. The placement density of the top went from 0.60 to 0.50,
which spreads the egress FIFO along the spine. The partitions got a
placement halo of 4.32 um. After the clock tree, the gcells across three
partition corners still overflowed, because the partition's abstract has a
sliver without obstruction along two edges, which the router took as free
space beside the arm. The floorplan now blocks M1 to M6 over each
partition but for a strip of 0.5 um along its pin edge.

The results are listed in the following table. Each trial started from the
same synthesized netlist and partition views, and its global route had
ten congestion iterations with congestion allowed.

===================================== ========== ========== ================
Floorplan                             Stage      Overflow   Overflow on M6
===================================== ========== ========== ================
South copies MX and R180, density 0.6 placement  970        190
South copies R0 and MY                placement  934        449
R0 and MY, density 0.5                placement  506        390
R0 and MY, density 0.5, halo 4.32 um  placement  0          0
Same, after the clock tree            CTS        168        145
Same, with partition obstructions     CTS        203        178
Route stage of bca3e5a                CTS        0          0
===================================== ========== ========== ================

The two rows after the clock tree were probes with two congestion
iterations, whose overflow lay in four gcells or fewer at partition
corners. The last row is the route stage's own global route of the same
floorplan (commit bca3e5a), with ten iterations. Global routing may now
leave a set number of overflows to the detailed router
(``route_overflow_limit``, 20 for the top, summed over the gcells of the
congestion report), but none was left in that run.

3. Not checked here
===================

The east arm now holds the egress port and the read side of the FIFO,
whose storage stands mainly in the spine beside the hub. The floorplan
check (``scripts/check_floorplan.py``) was not run on the top in this
round.
