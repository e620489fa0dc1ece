.. ==========================================================================
.. backend_top_5.rst
.. Top register tree balance and the west arm's hold
.. ==========================================================================

======================================
Top Register Tree and Ingress Hold
======================================

1. Cause
========

At aba2c67 the top's global route overflowed 2,375 times at the west arm's
end (backend-top-3), and 1,392 times with a hold margin of 5 ps
(backend-top-4), whose clock tree stage added 8,636 hold buffers in func.
The clock arrivals at the top's 9,956 core registers in backend-top-4 were
read at placement after the tree (slow corner) and grouped by the cell that
drives each register's clock pin. They spread from 487 to 580 ps.
The tree builder had balanced the 155 slice clock gates against the free
branches with whole delay buffers, so the gates' register groups stood
between 519 and 570 ps, and the free leaves, which carried four delay
buffers each, between 498 and 580 ps.

Balancing the tree alone did not clear the arm (backend-top-5, 3,673
overflows). The hold misses before repair were then listed by start and
end point. At SS, 825 of the 902 were from ``in_data`` to the ingress port
registers, at up to -94 ps. The worst path is shown below::

    u_egress_merge/merge_low_data[322]_reg/CLK     453.19   reference pin, early
    in_data[146] (in)                              456.41   data arrival
    u_ingress_port/g_skid_slice[2].skid_slice[18]_reg/CLK
                                                   540.41   capture, late
    library hold time, uncertainty                 550.61   data required
    slack (VIOLATED)                               -94.19

Input delays count from the reference register's early arrival, and the
capture register takes its late arrival. With 5% derates on a clock path
of about 500 ps, the two differ by some 50 ps before any skew, and the
skid registers were clocked late besides. Each of the 512 data bits took
three or four buffers, all within 40 um of the west pins.

2. Fix
======

The tree builder's 22 delay buffers are now removed after the tree is
built, and ``flow/scripts/clock_balance.tcl`` gives each node of the core
tree the whole BUFx4 steps (28.5 ps at SS) that every register below it
still leads the latest leaf by, in five passes. Registers on a node whose
later branches hold it back get a chain between the node and themselves.
The registers that the ingress ports reach aim ahead of the rest (35 ps in
backend-top-6, 25 ps from backend-top-7), and hold repair may use the HB
delay cells, so one cell mends a path that took three buffers. In
backend-top-7 the clock muxes are LVT and the slice clock gates ICGx4,
which took 41 ps off the latest leaf before the balance.

The results at placement after the tree (slow corner, before the partition
branches are balanced) and at global routing are listed in the following
table.

============================== ============= ============= ============= =============
Figure                         backend-top-4 backend-top-5 backend-top-6 backend-top-7
============================== ============= ============= ============= =============
Latest leaf, before balance    --            521.5 ps      521.5 ps      480.1 ps
Top register arrivals          487 to 580    493 to 535    473 to 535    438 to 494
Ingress port registers         489 to 557    --            473 to 514    438 to 471
Hold buffers, func             8,636         8,544         5,175         4,760
Hold buffers, shift, capture   --            820, 425      227, 123      212, 136
Port buffers                   192           137           373           258
Global route overflow          1,392         3,673         0             0
Setup at global route, SS      --            --            +15.3 ps      +5.7 ps
Hold at global route, FF       --            --            +9.5 ps       +10.0 ps
Top registers at global route  --            --            536 to 601    495 to 555
Partition clk pins, global     --            --            286 to 302    246 to 263
============================== ============= ============= ============= =============

backend-top-4 ran at aba2c67 with a hold margin of 5 ps, backend-top-5 at
b88ef55, backend-top-6 at a2a80a0 and backend-top-7 at 4cad587, all from
the same scan database and partition views. Arrivals at placement are
estimates with the clock wires on M5, and those at global routing use the
router's estimate. The routed tree of the trial top read 60 to 80 ps later
than at placement (:doc:`signoff_top_1`). Flat insertion adds the
partition's own 276 ps to its clk pin.
