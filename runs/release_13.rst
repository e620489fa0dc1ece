.. ==========================================================================
.. release_13.rst
.. Thirteenth release build: the flow's own mirroring, and what still
.. differs between build folders
.. ==========================================================================

========================
Release Build 13
========================

1. Runs
=======

A clean checkout of 57fc543 built in another folder, on another machine,
failed the top's sign-off on two items, where release-12 (84f614c, the
same flow) had passed them here:

* electrical: slew at SS in every mode on 2 pins,
  ``u_egress_fifo/place3438/A`` 0.3289 ns and
  ``u_egress_merge/merge_high_data[392]_reg/SI`` 0.3244 ns, against
  0.32 ns;
* record: cell area 7,632 um2 against the recorded 7,464.6 um2 (within
  149 um2).

The following runs were made for it, each on 8 threads.

================ ======== ==================================================
Run              Commit   What it is
================ ======== ==================================================
release-13       f4687c4  ``make -k -j3 signoff`` on a clean clone with an
                          empty build folder (a link), started 16:18,
                          ended 18:53 with exit 2 in the top's ECO, so
                          neither the top's sign-off nor the own checks
                          ran
release-13r      f4687c4  ``make -k -j3 finish-rob_top`` on a clean clone
                          in a folder whose path is 64 characters longer,
                          with ``build/`` a plain folder, started 16:18
release-13 (2)   549d152  release-13's folder carried on from the top's ECO
release-13 (3)   3c4f77a  release-13's folder carried on from the top's ECO
eco-test-13      9fcdbbb  the ECO stage of 9fcdbbb run by hand on
                          release-13's ``7_route.odb``, in its folder
partition-13a    549d152  a clone with ``optimize_mirroring`` put back in the
                          placement stage, ``make -k signoff-rob_partition``,
                          stopped after routing
partition-13b    340fd31  ``make -k -j3 signoff-rob_partition`` on a clean
                          clone with an empty build folder; stopped once
                          in its route stage by a command meant for another
                          run, and resumed in the same folder
================ ======== ==================================================

A carry-on of release-13's folder at 9fcdbbb was stopped within a
minute: ``mirror.tcl`` had changed since f4687c4, so the partition's
stages from the floorplan on would have run again, and since the
partition's GDS carries the time in its header, every top stage after
them. Its ECO stage was therefore run by hand (eco-test-13). The make that
was stopped had started the partition's floorplan stage again, so
release-13's folder may no longer hold a consistent partition from that
stage on.

2. Mirroring
============

f4687c4 replaces the kit's ``optimize_mirroring`` in the placement and
route stages of both levels with ``mirror_cells`` (``flow/scripts/
mirror.tcl``). The kit's command chose a different set of cells from one
database in sessions whose folders differ in path length (sections 2 and
7 of :doc:`repeatability`). ``mirror_cells`` visits each placed standard
cell once, most nets first and then in database order, mirrors it about
its vertical axis and keeps the mirror where the summed x extent of its
nets' pins shrinks. On the partition's placed database of a trial it
took 16 s, and two sessions in folders whose paths differ in length
wrote the same DEF. In release-13 it mirrored::

    [INFO FLW-0112] 4_place: 7952 of 21326 cells mirrored, net x extent 2347.4 um shorter    (partition)
    [INFO FLW-0112] 7_route: 10613 of 22984 cells mirrored, net x extent 3825.4 um shorter   (partition)
    [INFO FLW-0112] 4_place: 5981 of 29746 cells mirrored, net x extent 2119.2 um shorter    (top)
    [INFO FLW-0112] 7_route: 13934 of 41159 cells mirrored, net x extent 5218.4 um shorter   (top)

The placement stage's mirroring does not reach the clock tree's
database: partition-13a wrote a ``4_place.odb`` that differs from
release-13's and a ``6_cts.odb`` equal to release-13's byte for byte. A
later stage sets every orientation again; which one was not traced.

3. Release-13 against release-13r
=================================

Each database was compared byte for byte, and, where the files differ,
as DEF written by ``write_def``.

=============================== ==========================================
Database                        Release-13 against release-13r
=============================== ==========================================
partition ``4_place``           equal
partition ``6_cts``             equal
partition ``7_groute``          DEF equal (the .odb files differ)
partition ``final.def``         equal
top ``6_cts``                   equal
top ``7_groute``                DEF equal
top ``7_route``                 DEF differs
=============================== ==========================================

So with ``mirror_cells`` the partition repeats to its final layout, and
the top repeats to its global route and repairs. The top's detailed
routing does not repeat: from equal global routes, its 0th iteration left
16,773 violations in both folders, and its 1st left 3,136 in release-13
and 3,132 in release-13r. Both ended with no violation, but the wires
differ, and so does the extracted timing that the ECO starts from::

    [INFO FLW-0062] 8_eco_start: 16 setup, 30 hold and 2 slew misses    (release-13)
    [INFO FLW-0062] 8_eco_start: 16 setup, 29 hold and 2 slew misses    (release-13r)

The detailed router is the kit's; the cause inside it was not traced.
Builds of the same commit in folders whose paths differ in length can
therefore still route the top differently, and the top's ECO has to close
whatever route comes out.

4. Partition
============

Release-13's partition passed its ECO and mend stages unchanged (no miss)
and read SIGNOFF FAIL on one check, clocks: clock slew at TT on 12
register clock pins, worst
``u_egress_buffer/gen_entry[1].data[210]_reg/CLK`` at 64.5 ps against
60 ps, in every mode. Its other figures were setup +16.3 ps at SS, hold
+4.9 ps at FF, 23.87 mW and 4,330.6 um2. Since the placement stage's
mirroring does not reach the clock tree (section 2), the route stage's
mirroring of registers and tree cells, after the tree was built and
balanced, moved those clock pins. 340fd31 therefore leaves every cell
with a pin on a clock net as the tree placed it.

Partition-13b, one ``make signoff-rob_partition`` at 340fd31 from an
empty folder, mirrored 7,641 of 15,070 cells in its route stage (net x
extent 1,663.1 um shorter), passed its ECO and mend stages unchanged and
read SIGNOFF PASS (29 passed): setup +16.4 ps at SS, hold +5.5 ps at FF,
clock slew at TT 57.3 ps against 60 ps
(``u_egress_buffer/out_data[225]_reg/CLK``), worst slew 0.287 ns at SS,
23.87 mW, 4,329.5 um2 of cells and 255,650 um of wire::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its repeatability across build folders was not run again at 340fd31.

5. Top
======

In release-13 and release-13r alike, the top's ECO stopped in its first
round on RSZ-0074, after its own global route, when the repair read the
parasitics of that route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_test_clocking/divider\[1\]_reg/QN' and net 'u_test_clocking/_00_' at grid (139935, 58995): found route to 1 pins, expected 2

``u_test_clocking/_00_`` is a clock network net whose wire the ECO keeps.
549d152 caught the error around ``estimate_parasitics -global_routing``,
but the trees are built at the next timing update, so release-13 (2)
stopped in the same way inside the ``repair_design`` that followed.
3c4f77a makes the test a timing update (``report_worst_slack``), and on
RSZ-0074 the slew repair reads placement estimates for the nets that the
stage changed and the extracted wires of the others, with warning
FLW-0114.

Eco-test-13 ran 9fcdbbb's ECO stage on release-13's routed top. It
started from 16 setup, 30 hold and 2 slew misses (setup -14.0 ps at SS,
hold -9.3 ps at FF). In its first round the late slew repair met RSZ-0074
on the same net, went on as above and added or resized 4 cells::

    [WARNING FLW-0114] 8_eco: parasitics of the stage's global route unread (RSZ-0074); the slew repair reads placement estimates and extracted wires
    [INFO FLW-0081] 8_eco: 4 cells added or resized for slew on the stage's global route
    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco_r1: 0 setup, 22 hold and 0 slew misses left

Round 1 thus left setup +14.2 ps at SS, no slew miss and no routing
marker, with 22 hold misses at FF (func -3.4 ps, shift and capture
-4.5 ps) and 42,645 cells of 7,606.4 um2. Its second round was stopped
before it ended, at the session's end, so neither the round nor the mend
stage that would follow it was read, and this top was not judged by the
sign-off command. Its layout is also not the current flow's, which no
longer mirrors cells on clock nets in the route stage.

6. Open
=======

* The top has not been built to sign-off with the current flow (340fd31
  and later): its route stage now leaves cells on clock nets unmirrored,
  as the partition's does, and no build of it was started, since a
  whole build takes about 3 h 40 min.
* The top's detailed routing is not repeatable across build folders whose
  paths differ in length (section 3), so a build of the current flow
  elsewhere can still route the top differently from a build here, and
  its ECO and mend stages must close that route. The mend stage still
  mends hold misses only.
* The top's rows of ``runs/signoff.csv`` are older than release-12 (cell
  area 7,464.6 um2); they are renewed with ``--record`` once a build of
  the current top passes.
* The fallback of FLW-0114 repairs slew on placement estimates for the
  nets that the ECO changed; the net whose global route could not be read
  (``u_test_clocking/_00_``) was not traced to a cause.
