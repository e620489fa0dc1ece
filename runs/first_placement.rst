.. ==========================================================================
.. first_placement.rst
.. First placement of both levels at 941 ps
.. ==========================================================================

========================
First Placement
========================

1. Runs
=======

Both levels were taken through synthesis, floorplan, power grid, scan flop
swap and timing-driven placement at 941 ps (``make place-rob_partition`` and
``make place-rob_top``, 4 threads). The top read the placed partition's LEF
and slow Liberty view. The results are listed in the following table.

========================= ============ ============
Figure                    Partition    Top
========================= ============ ============
Standard cells            22,215       25,791
Setup WNS (ps)            +47.2        +6.9
Setup TNS (ps)            0.0          0.0
Utilization               55%          75% with partitions
========================= ============ ============

The tool's closing lines were::

    [INFO FLW-0030] 22215 standard cells, setup WNS 47.2 ps, TNS 0.0 ps
    [INFO FLW-0030] 25791 standard cells, setup WNS 6.9 ps, TNS 0.0 ps

2. Paths
========

The partition's worst path runs from the ingress buffer's read pointer
through its 5:1 read select into the write rotator register, with 47 ps to
spare.

The top's worst path ran from the ``out_ready`` input, whose budget leaves
471 ps of the period, through the egress pop into the reservation count of
``egress_fifo``::

    470.0  470.0 v input external delay
     ...
    861.7 ^ u_egress_fifo/reserved_count[3]_reg/D (SDFHx1_ASAP7_75t_R)
      6.9   slack (MET)

Only 6.9 ps is left before the clock tree, whose port budgets follow the mean
clock arrival. The RTL was changed in b86334e so that the pop reaches the
reservation count a cycle later, which holds a freed entry one cycle longer.
The bench still passes every run at full rate. Placed again at 39c3971,
the top has +8.1 ps of setup slack with 25,869 cells. Its worst path still
starts at ``out_ready``, now into the FIFO's duplicated read selects, which
the pop must advance in the same cycle.

3. Not checked
==============

Hold, routing congestion and clock insertion are not measured before the
clock tree. The figures rest on the typical-only macro views with a 10%
derate, so they are estimates.
