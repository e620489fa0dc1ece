.. ==========================================================================
.. release_9.rst
.. Ninth release build, not signed off
.. ==========================================================================

=======================
Release Build 9
=======================

1. Run
======

Run release-9 was started at 15:26 on a clean clone of the repository at
10a1c80 with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``, and ended at 17:31 with exit 2. It differs from release-8
(7a9a700) only in ``signoff/pending``, from which the top's slew row of
release-7 was removed; no flow stage reads that file. Two targets failed,
both own checks: the flat timing at FF in func mode and the flat clock tree
check at SS (section 3). Every other target passed: the sign-off of both
levels, the hand-off views with their SDC read back, the scan and BIST
simulations on the hand-off netlists, the scan chain check, the reset-x
simulation, the shift IR check, the threshold flavour and utilization
figures and the floorplan check of both final layouts.

Release-9 repeated release-8: every figure of both sign-off reports is
equal, and so are the top's insertion reports of the hand-off view
sessions at SS, TT and FF, the flat timing log of func mode at FF, the
flat clock tree log at SS, the floorplan check's log and the shift IR
drops. The top's ECO gave the same lines as in release-8
(runs/release_8.rst section 2)::

    [INFO FLW-0081] 8_eco: 4 cells added or resized for slew on the stage's global route
    [INFO FLW-0083] 8_eco: global routing overflow 0 after the slew repair (limit 20)
    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco_r1: 0 setup, 0 hold and 0 slew misses left
    [INFO FLW-0079] 8_eco: 8_eco_r1 taken, round 1 of 2

The results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-9-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable)                      +5.0 ps, 23.87 mW, IR
                                                                 0.258%
release-9-top                   SIGNOFF PASS (30 passed, 4 not   setup +9.2 ps (SS), hold
                                applicable)                      +4.7 ps (FF), 128.8 mW,
                                                                 IR 1.427%, 41,925 cells
release-9-part-release          SIGNOFF PASS with ``--release``  as release-9-partition
release-9-top-release           SIGNOFF PASS with ``--release``  as release-9-top
release-9-checks                two own checks miss              flat hold -2.1 ps (FF),
                                                                 flat clock 607.6 ps and
                                                                 skew 104.2 ps (SS)
=============================== ================================ ==========================

The verdict lines of the make::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` runs were made after the make, on the same build, each
into a folder of its own (``build/signoff_release/``), and gave the same
verdict lines: SIGNOFF PASS for ``rob_partition`` (29 passed) and for
``rob_top`` (30 passed). The top's release run ended at 18:56.

Run release-9-top-release2 repeated the top's ``--release`` run on the same
build at c611974, whose ``signoff/pending`` lists the two own-check misses
of section 3 under the keys ``flat_timing`` and ``clock_tree``. It gave the
same verdict line, SIGNOFF PASS for ``rob_top`` (30 passed), and ended at
20:10 (``build/signoff_release2/rob_top``).

2. Sign-off Figures
===================

The top's main figures are listed in the following table, from
release-9-top.

=============================== ==========================================
Item                            Result
=============================== ==========================================
Setup, func, SS                 +9.2 ps, ``in_data[390]`` into
                                ``u_ingress_port/port_data[390]_reg``
Hold, func, FF                  +4.7 ps, ``u_partition2/out_data[19]`` into
                                ``u_egress_merge/merge_low_data[19]_reg``
Hold, shift and capture, FF     +7.9 ps
Slew at SS                      0 pins over, worst 0.313 ns at
                                ``u_egress_merge/merge_low_data[390]_reg/SI``
                                (limit 0.32 ns)
Port register skew, SS          33.0 ps (``core_clk``, limit 47.05 ps)
Routing                         0 opens, 0 violations, 692,429 um of wire
Power at the workload, TT       128.8 mW
Static IR drop                  1.425% (VDD), 1.427% (VSS), limit 2.0%
Placed cells                    41,925, 7,520.8 um2
=============================== ==========================================

The partition's figures are those of release-3 to release-8, with the same
``final.odb``.

3. Own Checks and Open Items
============================

The own checks gave the figures of release-8 (runs/release_8.rst section
3). Two miss:

* Flat timing in func mode at FF: hold -2.1 ps on 14 ingress skid
  registers (TNS -9.1 ps), worst ``in_data[219]`` into
  ``u_ingress_port/g_skid_slice[3].skid_slice[27]_reg``. The top's
  sign-off, which reads the partitions through their views, passes hold
  at FF by 4.7 ps. The cause is given in runs/release_7.rst section 6.
* Flat clock tree at SS: insertion 503.4 to 607.6 ps against 600 ps and
  skew 104.2 ps against 100 ps; the latest sink is
  ``u_egress_merge/merge_high_data[395]_reg``. At FF the check passes
  (294.9 to 370.0 ps, skew 75.1 ps).

Both are listed as misses in the README's table of targets. Neither was
mended in this build.
