.. ==========================================================================
.. repeatability.rst
.. Repeatable partition layout from one commit
.. ==========================================================================

==============================
Repeatable Partition Layout
==============================

1. Runs
=======

Two builds of one commit had given partition layouts that differ after
global routing, though both passed sign-off (signoff-partition-3 and
signoff-partition-4). The partition's stages were therefore run outside
make, most of them twice, each run on a copy of the same input database
from the build folder of d31c321 and in a folder of its own. Every run used
the flow of 8164eb3, whose flow inputs equal those of d31c321, with 4
threads. A stage run has the following form, with the stage's
settings added (``GLOBAL_ROUTE_ONLY=1`` for global routing and its
repairs, ``CTS_SOURCE=5_scan`` for the clock tree stage and
``ROUTE_RESUME=1`` for detailed routing)::

    env LEVEL=rob_partition BUILD_DIR=build/A/rob_partition FLOW_DIR=flow \
      THREADS=4 ASAP7_USE_VT="RVT LVT" GLOBAL_ROUTE_ONLY=1 \
      openroad -no_init -no_splash -exit -threads 4 -log build/A/groute.log \
      flow/scripts/route.tcl

Each database was then written as DEF (``read_db``, ``write_def``) and
compared byte for byte with the other run and with the build's own
database. The results are listed in the following table.

==================== ============== ================ ==================================
Stage                Input          Run              Result
==================== ============== ================ ==================================
Placement            3_pdn.odb      repeat-place-1   two runs equal to each other and
                                                     to the build
Clock tree           5_scan.odb     repeat-cts-1     three runs, two equal, five cells
                                                     mirrored otherwise in the build,
                                                     one cell in the third run
Global route, repair 6_cts.odb      repeat-groute-1  two runs equal to each other and
                                                     to the build
Detailed route       7_groute.odb   repeat-droute-1  one run, differs from the build
Whole route stage    6_cts.odb      repeat-route-1   one run, equal to the build
==================== ============== ================ ==================================

The placement runs were made in folders whose names differ in length, and
the global routing runs read setup +18.0 ps at SS and hold +10.0 ps at FF
with 21,611 cells, as the build did. The third clock tree run, made with a
copy of the stage script that writes the database before mirroring,
differs again.

2. Cause
========

In every clock tree run the stage's figures and the wire length before
mirroring were the same, and the layouts differ only in the orientation
of cells that ``optimize_mirroring`` chose, as its report shows.

========================= ============ ============ ============
Figure                    Build        Runs 1, 2    Run 3
========================= ============ ============ ============
Cells mirrored            11,614       11,615       11,616
Wire length before (um)   222,258.9    222,258.9    222,258.9
Wire length after (um)    218,274.8    218,275.3    218,275.0
========================= ============ ============ ============

The first lines that differ between the build and run 1 are::

    7636c7636
    <     - u_egress_buffer/_7025_ INVx1_ASAP7_75t_R + PLACED ( 76734 78570 ) FS ;
    >     - u_egress_buffer/_7025_ INVx1_ASAP7_75t_R + PLACED ( 76734 78570 ) S ;
    7641c7641
    <     - u_egress_buffer/_7030_ INVx1_ASAP7_75t_R + PLACED ( 76950 75870 ) S ;
    >     - u_egress_buffer/_7030_ INVx1_ASAP7_75t_R + PLACED ( 76950 75870 ) FS ;

Clock tree run 3 differs from run 1 in
``u_egress_buffer/out_data[241]_reg`` alone. The database that run 3 wrote
before mirroring was then mirrored in seven fresh sessions (with one and
four threads, from folders of two name lengths and with a larger
environment), and all seven gave the same DEF, with 11,616 cells mirrored.
The command's result therefore follows the state of the session that built
the tree and repaired it, and not the database alone.

A few cells of 11,600 are enough, because each moves pins that global
routing and the repairs after it see. Global routing of the database of
clock tree run 1, with the flow of the build, started from setup -11.6 ps
at SS against the build's -6.2 ps and ended with 21,560 cells against
21,611 (setup +18.8 ps at SS, hold +9.2 ps at FF), so its DEF differs from
the build's from the component count on::

    454c454
    < COMPONENTS 23507 ;
    ---
    > COMPONENTS 23456 ;

3. Detailed routing
===================

Detailed routing was run once from the first global routing run's database
(``ROUTE_RESUME=1``, repeat-droute-1). It ended with no markers, as the
build did, and with the same figures, which the route stage reads with
placement estimates. Its wires differ from the build's from the first pass
on, which left 10,550 markers against the build's 10,545. The first lines
that differ are::

    63781c63781,63782
    <       + ROUTED M3 ( 82341 90873 ) ( * 90924 )
    ---
    >       + ROUTED M3 ( 72189 91020 ) ( * 91035 )
    >       NEW M3 ( 82341 90873 ) ( * 90924 )

The build routed in the session of its global routing, while a resumed
run reads the route guides from the saved database, so the two runs do
not start from the same state. The whole route stage was therefore run
once more in one session on the build's ``6_cts.odb``, with the flow of
the build (repeat-route-1). Its first pass left 10,545 markers, and its
routed DEF is equal to the build's byte for byte. The route stage thus
repeated as the flow runs it, while a run resumed from ``7_groute.odb``
gives a different routing that is just as clean.

4. Fix
======

The clock tree stage no longer mirrors its cells. The route stage mirrors
them first thing after reading ``6_cts.odb``, where the result depends on
the database only, and skips this when it resumes from ``7_groute.odb``.
Placement keeps its own mirroring, since its runs were equal. The results
of the flow of 2e8c46b, from the same inputs in two folders whose names
differ in length, are listed in the following table.

==================== ====== ============================================
Stage                Runs   Result
==================== ====== ============================================
Clock tree           2      equal, and equal to run 3 before mirroring
Global route, repair 2      equal
==================== ====== ============================================

The two clock tree runs are repeat-cts-2 and the two global routing runs
repeat-groute-2. The route stage now mirrors 11,616 cells, as the fresh
sessions did, where the build's clock tree stage had mirrored 11,614, so
the layout is not the build's. Global routing and its repairs end with
21,533 cells against 21,611, setup +20.0 ps at SS against +18.0 ps, and
hold +9.2 ps at FF against +10.0 ps, which is below the 10 ps margin that
hold repair aims at.

5. Not checked
==============

The top, whose clock tree stage mirrored its cells in the same way, was not
run again. No whole build of either level was made from a clean checkout
with the fix, the fixed flow was not taken through detailed routing, and
its layout was not judged by the sign-off command. The clock tree stage's
report now reads the layout before mirroring, so its figures differ
slightly from the build's (setup +15.3 ps at SS against +16.5 ps, hold
+10.0 ps at FF against +5.9 ps). The placement stage mirrors its cells in a
session that has placed and repaired them, the case that failed in the
clock tree stage, and it is covered only by its three equal runs.


6. The Top Between Two Release Builds
=====================================

Release-3 (0316815) and release-4 (d052081) built the top from an empty
folder on 8 threads; between the two commits no file that a stage up to
routing reads changed in content that the stages use (the level's
configuration gained two ECO settings). The partition's final DEF, the
top's synthesized netlist and its databases up to ``6_cts.odb`` are
byte-identical between the two builds. The route stage is not: from the
same ``6_cts.odb`` its first global route reported 759,856 um of wire in
release-3 and 759,636 um in release-4 (``GRT-0018``), its repair then
inserted 587 and 568 buffers and 77 and 172 hold cells, and the routed
tops came to the ECO with 8 setup, 25 hold and 2 slew misses and with 6,
4 and 1. So two builds of one input at the pinned thread count give the
same partition but not the same routed top. The cause inside the global
router was not traced, and no run at a single thread was made to tell
threading from another source.


7. The Mirroring of the Top's Route Stage
=========================================

Release-5 and release-6 built byte-identical top databases up to
``6_cts.odb``, as release-3 and release-4 had. The first line in which
their route stages differ is the mirroring that the stage runs first
thing after reading that database:

========== ================== ======================
Build      ``6_cts.odb`` MD5  Cells mirrored
========== ================== ======================
release-3  8476ceba...        14,237
release-4  8476ceba...        14,239
release-5  d5577c42...        14,293
release-6  d5577c42...        14,294
========== ================== ======================

The mirroring was then run alone, in fresh sessions on 8 threads with the
stage's own libraries read first (mirror-probe-6). Five sessions on
release-6's database with a short build folder mirrored 14,294 cells each
and wrote the same DEF. Two sessions on release-5's file, whose content is
the same, with a build folder three characters longer, mirrored 14,293.
The two other pairings of file and folder mirrored 14,294. So the
command's choice follows the session's memory layout and not the database
alone, as section 2 found for the partition's clock tree stage. The partition's route stage mirrored the same cells in all of
release-3 to release-6.

Two route stages without the mirroring (repeat-route-2) were run from
release-6's ``6_cts.odb`` in folders whose names differ in length, side
by side on 8 threads each. They gave the same ``7_groute.odb`` and the
same ``7_route.odb``, byte for byte, with the same figures::

    [INFO FLW-0040] 7_groute_initial: 40121 cells, 7296.5 um2, slow setup -22.9 ps TNS -457.0 ps hold 36.1 ps, fast setup 182.4 ps TNS 0.0 ps hold 3.1 ps
    [INFO FLW-0040] 7_groute: 41008 cells, 7432.8 um2, slow setup 5.3 ps TNS 0.0 ps hold 42.4 ps, fast setup 187.2 ps TNS 0.0 ps hold 12.0 ps

The mirroring had shortened the top's wire by 0.8% (633,068 to
627,958 um).

Both folders were then taken through the ECO and finish stages of the
same flow. They gave byte-identical ``8_eco.odb``, ``final.def`` and
``final.v``, so from one ``6_cts.odb`` the top without mirroring is
repeatable to its final files. That layout does not close, though. Its
ECO started from 7 setup, 2 hold and 3 slew misses (setup -22.4 ps at
SS), and its one round left 2 setup misses (-2.9 ps), 2 slew misses and
one router marker, a short on M6 between the rerouted net
``partition_out_data[1479]`` and ``u_partition2``'s obstruction at (112.50,
100.48) um. Two marker passes did not clear it, so no second round ran
and the finish stage took ``7_route.odb``::

    [INFO FLW-0067] 8_eco_r1: 2 setup, 0 hold and 2 slew misses left
    [WARNING FLW-0068] 8_eco_r1: detailed routing left 1 markers
    [INFO FLW-0091] ECO: worst miss -22.4 to -3.0 ps, slew misses 3 to 2, 1 markers, 7_route.odb taken

Because the stages before routing repeat, a build of the flow without
mirroring would give this layout every time, and it would fail the top's
slack, electrical and routing checks. The change was therefore taken back
out (the revert after a9a8f99), and the flow stays as release-6 built
it, whose top routes differently from build to build. The ECO's handling
of a marker against a partition's obstruction is the open item before
the mirroring can go. No sign-off run was made on either layout.



8. The Flow's Own Mirroring
===========================

The placement and route stages of both levels now mirror cells with the
flow's ``mirror_cells`` (``flow/scripts/mirror.tcl``), whose order and
choices depend on the database only, in place of ``optimize_mirroring``.
Since 340fd31 it leaves cells with a pin on a clock net as the clock tree
placed them.
Release-13 and release-13r, two builds of f4687c4 in folders whose paths
differ by 64 characters, gave the same partition up to its final DEF, and
the same top up to its global route and repairs; the top's detailed
routing differed from its first optimization iteration on (sections 2 and
3 of :doc:`release_13`). That cause, inside the kit's detailed router,
was not traced, so the top's route is still not repeatable across build
folders whose paths differ in length.
