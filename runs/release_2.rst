.. ==========================================================================
.. release_2.rst
.. Second release build of both levels from an empty folder
.. ==========================================================================

=======================
Release Build 2
=======================

1. Run
======

Run release-2 was made on a clean clone of the repository with an empty
build folder, on 8 threads. ``make -k -j3 signoff`` started at 96cf45f,
which loads every partition output with 20 fF, times the scan pins at a
quarter period in func, frees the neighbours of the ECO's new cells and
runs the views simulations in ``make signoff``. It built the partition to
its views and signed it off (SIGNOFF PASS), and routed the top.

The top's extracted timing before the ECO showed that the ECO's
incremental global route detoured the nets that it changed (ECO on the
Routed Top, section 5). The first pass was stopped in the top's ECO stage,
the ECO was changed to route every net globally again (6927381), and
``make -k -j3 signoff`` ran a second time on the same folder with the
partition's final files and its ECO database held. By the stage stamps it
reran the top's ECO, finish, views and sign-off, the partition's sign-off
and every own check. The top's layout up to ``7_route.odb`` is therefore
that of 96cf45f, whose flow scripts and constraints equal those of
6927381 for every stage before the ECO.

The results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-2-partition             SIGNOFF PASS (29 passed, 5 not   setup +14.0 ps, hold
                                applicable), twice               +0.7 ps, 24.1 mW, IR
                                                                 0.371%, 22,457 cells
release-2-top                   SIGNOFF FAIL: slack and sdc      setup -13.3 ps, hold
                                fail, 28 passed                  -10.7 ps, 129.8 mW, IR
                                                                 1.926%, 41,343 cells
own checks                      flat timing and clock skew fail, see section 4
                                the rest pass
=============================== ================================ ==========================

2. Partition Outputs
====================

In release-1, 31 of the top's 33 slew misses lay on partition output nets
into the egress merge, at up to 0.383 ns. Each output was driven by the
INVx1 behind its register's QN, because the partition's constraints
loaded every output with 5 fF, while the top's net from
``u_partition0/out_data[6]`` reads 22.8 fF extracted. The load is now
20 fF. The partition's repair gave its outputs BUFx3 and INVx2 drivers,
and the slow view's rise transition of ``out_data[6]`` at 23 fF fell
from 328.6 ps to 166.4 ps. The top's routed layout of release-2 had 2
slew misses before its ECO, neither on a partition net, and none after it.

3. Scan Budget in Func
======================

Release-1 missed setup by 15.3 ps on three scan inputs into partition 1
in func. Release-2 timed the scan pins at a quarter period in func, which
the sign-off's sdc check rejects, because a port without a budget of its
own is held to half the period::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 45 more: [0, 0.235] ns against the mean clock arrival at SS (min at most 0, max at least 0.47)

CI's early sign-off of 6927381 failed on the same item. The constraints
are back at half a period at c60b33b. No run has judged the scan inputs
at half a period on a release-2 layout.

4. Results
==========

The top's ECO found 9 setup misses (worst -24.5 ps on ingress inputs), 4
test-mode hold misses and 2 slew misses, and left 3 setup misses
(-13.3 ps) and 32 hold misses at FF (-10.7 ps) on the egress merge queue
tags, with no slew miss (ECO on the Routed Top, section 5). The setup
miss runs from ``in_data[426]`` through two HB4xp67 hold cells into
``u_ingress_port/port_data[426]_reg``, whose clock arrives 84 ps before
that of the reference register at SS::

    fail setup/func/SS: -0.013341 ns (at least 0), in_data[426] to u_ingress_port/port_data[426]_reg/D; 3 of 24668 endpoints miss
    fail hold/func/FF: -0.010723 ns (at least 0), u_scoreboard/release_egress_tag[1]_reg/QN to u_egress_merge/g_queue[0].tag[1]_reg/D; 32 of 24560 endpoints miss

The figures are set against release-1 in the following table.

================================ ======================= =======================
Figure                           release-1               release-2
================================ ======================= =======================
Top setup, func SS               -15.3 ps (scan inputs)  -13.3 ps (ingress)
Top hold, FF                     +0.9 ps                 -10.7 ps (egress merge)
Top slew misses                  33, 0.383 ns            0, worst 0.317 ns
Top sdc                          passes                  fails (scan budget)
Top mutants                      26 of 30, 18 of 20      26 of 30, 18 of 20
Top port skew, core_clk          35.4 ps                 32.1 ps
Top IR drop, workload            1.905%, 128.6 mW        1.926%, 129.8 mW
Partition setup, hold            +17.7 ps, +4.7 ps       +14.0 ps, +0.7 ps
Partition power, IR              23.8 mW, 0.358%         24.1 mW, 0.371%
Flat insertion, SS               448.3 to 564.2 ps       443.0 to 556.1 ps
Flat skew, SS                    115.8 ps                113.1 ps
Flat insertion and skew, FF      273.7 to 353.9 ps,      270.1 to 356.0 ps,
                                 80.2 ps                 85.9 ps
Flat func setup, hold            -33.7 ps, -2.6 ps       -6.9 ps, -10.7 ps
Flat shift and capture hold      passes                  -10.7 ps at FF
Shift IR at 1.25 times           1.438%, 0.238%          1.448%, 0.238%
Scan shift, BIST on views        979 shifts, 2,574       979 shifts, 2,574
                                 cycles                  cycles
SLVT share                       0%                      0% (6.0% LVT)
================================ ======================= =======================

The flat check with the bounded partition trial (Partition Clock Tree
Balance, section 6) in place of the release-2 partition reads 482.2 to
573.2 ps and a skew of 91.0 ps at SS.

5. Not Checked
==============

``signoff run --release`` ran on the partition only, where every check
passes, and gave SIGNOFF PASS. ``make -k -j3 signoff`` of the second pass
ended with exit status 2 on the top's sign-off, flat timing and the flat
clock check at SS. CI passed at c60b33b and 7b8cb9a. ``runs/signoff.csv`` holds the figures of release-1, and the
record check of both release-2 runs passed against them within its
tolerance. No second round of the ECO was run on the top's hold misses,
and the constraints of the final commit have not been through a top
layout. The figures of the README name this run.
