.. ==========================================================================
.. release_14.rst
.. Fourteenth release build: the current flow from an empty folder, and
.. the router short at a partition edge that the top's ECO left
.. ==========================================================================

========================
Release Build 14
========================

1. Runs
=======

Each run was on 8 threads.

================ ======== ==================================================
Run              Commit   What it is
================ ======== ==================================================
release-14       46cfcdd  ``make -k -j3 signoff`` on a clean clone with an
                          empty build folder (a link), started 22:19; it
                          read both sign-offs and every own check but the
                          flat clock tree at FF, which was stopped by hand
                          at 04:00, 5 h 41 min after the start
release-14r      46cfcdd  ``make -k -j3 finish-rob_top`` on a clean clone
                          in a folder whose path is 64 characters longer,
                          with ``build/`` a plain folder, started 22:19;
                          stopped by hand in the top's ECO at about 02:12, to
                          leave the cores to release-14
release-14-top   46cfcdd  the top's sign-off in release-14's make
mend-test-14     eb1bc8c  the mend stage run by hand on a copy of
                          release-14's ECO database: first without the
                          ``pin_access`` line, then as committed in
                          eb1bc8c (section 4)
release-14b      eb1bc8c  a copy of release-14's build folder carried on
                          at eb1bc8c; stopped by hand after 2 min, before
                          the top's mend stage, when mend-test-14 had
                          failed
================ ======== ==================================================

2. Release-14 against release-14r
=================================

Each database was compared byte for byte.

=============================== ==========================================
Database                        Release-14 against release-14r
=============================== ==========================================
partition ``final.def``         equal
top ``6_cts.odb``               equal
top ``7_groute.odb``            equal
top ``7_route.odb``             equal
=============================== ==========================================

The detailed router's violation counts were the same in every iteration
of both top route stages, and the ECO's FLW lines were the same up to the
point where release-14r was stopped (its first round's marker pass 1).
The ECO's start parasitics differ only in their header's date. So at
46cfcdd the top repeated across the two folders through its routed
database, where release-13's two builds of f4687c4 (section 3 of
:doc:`release_13`) had routed the top differently. Two pairs of builds
do not show that the top's detailed routing repeats in every folder; the
weakness stays listed.

3. Results
==========

Partition
---------

``rob_partition`` read SIGNOFF PASS (29 passed), with the same
``final.def`` as partition-13b (340fd31): setup +16.4 ps at SS, hold
+5.5 ps at FF, clock slew 57.3 ps at TT against 60 ps, 23,004 placed
cells of 4,329.5 um2, 23.87 mW, IR drop 0.257%::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's route stage ended with no violation. Its ECO did not meet
RSZ-0074 (the route stage no longer mirrors cells on clock nets), so
FLW-0114 was not raised. The ECO started from::

    [INFO FLW-0062] 8_eco_start: 17 setup, 4 hold and 1 slew misses
    [INFO FLW-0040] 8_eco_start: 42420 cells, 7583.0 um2, slow setup -10.1 ps TNS -144.3 ps hold 30.0 ps, fast setup 187.2 ps TNS 0.0 ps hold 3.9 ps

Its first round mended every one of them, and its detailed route left one
marker, which both marker passes left in place::

    [INFO FLW-0066] 8_eco: 1 routing markers
    [INFO FLW-0075] 8_eco: marker pass 1 after 1 markers, wires of 29 of 29 nets removed, 29 of them on block pins within 1.5 um
    [INFO FLW-0066] 8_eco: 1 routing markers
    [INFO FLW-0075] 8_eco: marker pass 2 after 1 markers, wires of 29 of 29 nets removed, 29 of them on block pins within 1.5 um
    [INFO FLW-0067] 8_eco_r1: 0 setup, 0 hold and 0 slew misses left
    [WARNING FLW-0068] 8_eco_r1: detailed routing left 1 markers

The marker is a short on M6 between ``partition_out_data[1270]`` and
``u_partition2``, at (112.501, 58.108) to (112.590, 58.140) um: a wire end
of the net 89 nm inside the partition's east edge, on the M6 track
between the M6 pins ``in_data[244]`` and ``in_data[245]``. The net's own
pin, ``out_data[246]``, is an M4 pin at y 58.464 to 58.488 um, and its
guide climbs from M4 to M7 in the 0.27 um strip between the partition's
edge and the gcell's east side. Release-7's top met a short of the same
kind at the same partition's edge pins (:doc:`release_7`).

With a marker left, no second round ran, the mend stage passed the ECO's
database on, and the finish stage took the route stage's database, as it
does for any ECO result with a marker::

    [INFO FLW-0091] ECO and mend: worst miss -39.0 to 0.0 ps, slew misses 1 to 0, 1 markers, 7_route.odb taken

Release-14-top therefore judged the routed top before its ECO::

    SIGNOFF FAIL rob_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

* slack: setup -10.1 ps at SS in func on 17 ingress stall registers
  (TNS -144.3 ps), worst ``descriptor_data[10]_reg`` into
  ``u_ingress_distribute/port_stall[5]_reg``; hold in shift and capture
  -19.6 ps at SS, -30.4 ps at TT and -39.0 ps at FF on
  ``u_ahb_slave/request_index[8]_reg/SI``.
* electrical: slew at SS in every mode on one pin, ``place3095/A``,
  0.3335 ns against 0.32 ns.
* record: ``hold_slack_ns`` -0.039028 against the recorded 0.000911.
* Other figures: 42,434 placed cells of 7,583.6 um2, 129.0 mW, IR drop
  1.427%. The record of cell area passed (7,583.6 against 7,464.6 um2,
  within 149 um2).

The two slew pins of the build made elsewhere at 57fc543
(``u_egress_fifo/place3438/A`` and
``u_egress_merge/merge_high_data[392]_reg/SI``) do not exist in this
layout, so their fix is not shown; this layout has its own slew pin.

Own checks
----------

The flat timing check failed with the same paths: func setup -10.1 ps at
SS on 17 endpoints, shift and capture hold -19.6 ps at SS and -39.0 ps at
FF on one endpoint; func hold at FF passed. The flat clock tree at SS
passed (503.1 to 562.1 ps, skew 59.0 ps); its FF session was stopped
after 17 min with the make and was not read. The scan check, the shift
simulation, the BIST on gate netlists, the VT share, shift IR drop,
utilization, floorplan, reset-X and hand-off SDC checks passed.

4. A guarded reroute in the mend stage, tried and taken out
===========================================================

eb1bc8c let the mend stage take a database with routing markers at hard
block edges: it read the ECO's marker report, put a routing obstruction
on the marker's M6 track, 0.4 um each way along the layer, routed again
the marker's net and the nets with an M6 guide across the obstruction
(eight nets), and removed the obstruction before writing. Mend-test-14
ran it on a copy of release-14's ECO database::

    [INFO FLW-0117] 8_mend: guard on M6 at (112.101 58.108) - (112.990 58.140) for partition_out_data\[1270\] beside u_partition2
    [ERROR DRT-1231] Pin u_egress_fifo/g_entry\[2\].g_slice\[5\].data_slice\[15\]_reg/SE does not have access point

The detailed route stopped there after 16 min. With ``pin_access`` run
first, as the route and ECO stages do, it stopped on the same pin after
9 min. The register stands at (167.3, 77.0) um, far from the guard, and
its scan enable net was not among the eight nets routed again; its
access point is stored in the ECO's database. Why the router's session in
the mend stage finds no access for it was not traced. 560923f takes the
change out again, so the mend stage is 46cfcdd's.

5. Open
=======

* The top is not signed off at 46cfcdd. Its sign-off failed on the route
  stage's database, because the ECO's only round left one M6 short at
  ``u_partition2``'s east edge; ``signoff/pending`` lists slack,
  electrical and record with release-14's figures, and the flat timing
  miss.
* The marker's cause lies in the partition's edge pins: M4 pins between
  M6 pins at a 0.192 um pitch, with the net's via stack in a 0.27 um strip
  outside the edge. A mend at that cause (the pin layers or spacing, or
  the partition's edge keep-out at the top) changes the partition's pins
  and so needs a whole build; none was made.
* The top's rows of ``runs/signoff.csv`` were not renewed, since no
  build of the current top passed.
