.. ==========================================================================
.. release_4.rst
.. Fourth release build of both levels from an empty folder, and a
.. sign-off run of its first ECO round
.. ==========================================================================

=======================
Release Build 4
=======================

1. Run
======

Run release-4 was started at 04:35 on a clean clone of the repository at
d052081 with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``. At 06:30, while the top's route stage ran, the clone was
checked out at 1f168ff, whose only change to the flow is
``flow/scripts/eco.tcl`` (the commits between change records and the
README). The make went on in the same folder, so the partition, every
stage of the top up to ``7_route.odb`` and the partition's sign-off are
those of d052081, and the top's ECO, finish, views, sign-off and every own
check of the top ran with the ECO of 1f168ff. No stage before the ECO
reads ``eco.tcl``, so those stages are what a build of 1f168ff makes too,
but this is not one pass at one commit. The make ended at 09:40 with exit
2: ``signoff-rob_top`` and ``check-flat-timing-func-fast`` failed, and every
other target was made. The partition was then run again with ``signoff
run --release``.

The partition's figures equal those of release-3 (setup +12.5 ps, hold
+5.0 ps, 23.866 mW, 4,330 um2 of cells). The top's stages up to the
clock tree stage gave the same database as release-3 (``6_cts.odb``
byte-identical), and the route stage did not: from the same input its
global route reported 759,636 um of wire in place of 759,856 um, and its
repairs then inserted 568 buffers and 172 hold cells where release-3's
inserted 587 and 77. The top's layouts of two builds of one input are
therefore not the same; the cause was not found.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-4-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable), and again with      +5.0 ps, 23.87 mW
                                ``--release``
release-4-top                   SIGNOFF FAIL on the routed       setup -7.8 ps, hold
                                database, which the finish       -0.4 ps, worst slew
                                stage took after the ECO's       0.3395 ns, 128.8 mW,
                                second round: slack,             IR 1.907%, 40,952
                                electrical and routing (one      cells
                                M2 spacing marker) fail
eco-r1-signoff                  the ECO's first round of         slack passes; worst
                                release-4, finished and judged   slew 0.3219 ns on one
                                by the sign-off command: only    pin
                                electrical fails
=============================== ================================ ==========================

2. The Top's ECO
================

The routed top came to the ECO with 6 setup misses (ingress ports, worst
-7.8 ps), 4 hold misses at FF on egress merge registers and 1 slew miss
(``u_egress_port/out_data[482]_reg/D``, 339.5 ps at SS). Round 1 repaired
hold to 12 ps, locked 14,496 clock network or sized-down cells and 335
setup-critical neighbours, routed 185 of the 2,220 clock network nets
again and left no setup and no hold miss, and one slew miss, 1.9 ps over,
on ``u_test_clocking/u_fabric_mux.select1/A``. That pin is on the shift
clock's net from the gate by the south core muxes to the fabric clock mux
by the north edge, about 245 um without a repeater, a clock network net
that the repairs do not buffer. Round 2 ran for that miss alone. It
changed 30 cells, routed every signal net again and left 3 setup misses
(worst -12.5 ps) and 2 slew misses, so the finish stage, by its rule,
took the routed database::

    [INFO FLW-0062] 8_eco_start: 6 setup, 4 hold and 1 slew misses
    [INFO FLW-0074] 8_eco: 2035 of 2220 clock network nets keep their wires, 185 beside changed cells routed again
    [INFO FLW-0067] 8_eco_r1: 0 setup, 0 hold and 1 slew misses left
    [INFO FLW-0067] 8_eco_r2: 3 setup, 0 hold and 2 slew misses left
    [INFO FLW-0091] ECO: worst miss -7.8 to -12.5 ps, slew misses 1 to 2, 0 markers, 7_route.odb taken

The sign-off run of the routed database (release-4-top) reads::

    SIGNOFF FAIL rob_top (not signed off): 25 passed; failed: lvs, parasitics, electrical; open: routing, slack; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 1 pins over; worst u_egress_port/out_data[482]_reg/D 0.3395 ns (at most 0.32)
    fail setup/func/SS: -0.007754 ns (at least 0), in_data[320] to u_ingress_port/port_data[320]_reg/D; 6 of 24668 endpoints miss, by 0.02537 ns in all
    fail hold/func/FF: -0.000378 ns (at least 0), u_partition3/out_data[496] to u_egress_merge/merge_high_data[496]_reg/D; 4 of 24560 endpoints miss, by 0.001007 ns in all
    rules/Metal_Spacing/M2: 1 in violations.txt: inst:u_partition2 and partition_out_data[1473] at 112.596 102.915 um

lvs and parasitics fail only on their pending rows of release-3, since
nothing fails under them now (no open, no short, no partial parasitics);
those rows are removed. Routing and slack are open under rows that named
release-3's misses; the rows now name these.

From 2366a1f a round runs again only while setup or hold misses are left
or slew misses fall, and a round that ends worse than it started gives way
to the round before. With that rule this build's ECO would have stopped
after round 1.

3. Sign-off of the First ECO Round
==================================

To judge round 1, its database and extracted timing were copied by hand
into a separate folder with the partition of this build, the finish stage
of 1f168ff ran there on four threads (it took the ECO's database: worst
miss -7.8 to 0.0 ps), and the sign-off command judged the result (run
eco-r1-signoff). This is a trial, not a build that a make target
rebuilds. Its result:

================================ =============================================
Check                            Result
================================ =============================================
slack                            passes in every mode and corner
routing, lvs, parasitics         pass: no open, no short; the ECO that keeps
                                 the clock network's wires and routes again
                                 those beside changed cells left none
electrical                       fails on one pin: ``u_test_clocking/
                                 u_fabric_mux.select1/A``, 0.3219 ns at SS
                                 against 0.32 ns, in every mode
levels, record                   fail for the trial's folder: no run of the
                                 partition's own is in the trial's output,
                                 so levels finds none for its GDS, and the
                                 power then leaves out the partitions
                                 (33.3 mW against the recorded 128.57 mW)
pending rows                     the rows of routing, lvs, parasitics and
                                 slack of that time fail with "nothing fails
                                 under the pending row"
the other checks                 pass (23 in all); IR drop 1.564%, port skew
                                 36.3 ps at SS, mutants 26 of 30 and 18 of
                                 20, 41,264 cells placed
================================ =============================================

Setup is 0.0 ps at SS (the lockup latches' zero-slack paths) and hold
+3.8 ps at FF. The verdict line of the run::

    SIGNOFF FAIL rob_top (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The shift clock's branch to the fabric mux gets buffers along the spine
in the clock tree stage from 375ba53 (``clock_trunk.tcl``): a trial of that
stage on four threads from release-4's ``5_scan.odb`` put three BUFx12 on a
263.6 um branch, with the same slack after the tree (setup +3.2 ps at SS,
hold +10.9 ps at FF) and 68 more cells after test-mode hold repair
(40,121 against 40,053).
No layout of that commit has been routed.

4. Own Checks
=============

The project's own checks of release-4, from its ``make signoff``, on the
routed database that the finish stage took:

================================ =============================================
Check                            Result
================================ =============================================
Flat timing, func                setup +0.7 ps at SS; hold -4.0 ps at FF on
                                 nine endpoints, ``u_egress_port/out_valid_reg``
                                 and ``valid_copy[*]_reg`` the worst: FAIL
Flat timing, shift and capture   pass at SS and FF
Flat clock tree, SS and FF       SS: 499.6 to 574.6 ps, skew 74.9 ps: pass;
                                 FF: 291.5 to 351.8 ps, skew 60.3 ps: pass
SLVT share                       0% SLVT, 5.9% LVT of 132,996 cells: pass
Utilization                      top 31.3% of the free area, partition 55.3%
                                 of the core with its banks
Scan chains and lockup latches   CHECK SCAN PASS: 48 chains of 849 to 851
                                 flops, 48 lockup latches
Scan shift on the views          979 shifts of 48 chains, 0 failed
BIST on the final netlists       BIST GATES PASS, all 34 macros, with one
                                 stuck bit reported; on the views done within
                                 2,574 core cycles
Shift IR at 1.25 times           top 1.446% (VSS), partition 0.238%: pass
Views SDC read back              pass at both levels in every mode, and the
                                 bad case fails as it should
Four-state reset                 RESET_X PASS
================================ =============================================

5. Not Checked
==============

No build has run from an empty folder at 2366a1f or later, so the ECO's
round rule and the fabric branch buffers are judged only by the trial of
section 3 and by the reasoning there. The own checks were not run on the
trial's layout.
