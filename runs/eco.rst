.. ==========================================================================
.. eco.rst
.. ECO stage on the routed top
.. ==========================================================================

=========================
ECO on the Routed Top
=========================

1. Probe
========

The probe ECO on the routed top of d31c321 (Top Sign-off from a Clean
Checkout, section 4) extracted the routed database in its own session,
repaired slew, setup and hold on those parasitics, placed the new and
resized cells with every other cell locked, removed the wires of the 168
nets that they touched and routed again incrementally. Its log shows the
extraction ahead of the first repair, with no database read in between::

    [INFO RCX-0045] Extract 37886 nets, 388770 rsegs, 388770 caps, 547323 ccs
    [INFO FLW-0040] 7_eco_start: 35894 cells, 6392.6 um2, slow setup -11.4 ps ...
    [INFO RSZ-0038] Inserted 74 buffers in 82 nets.
    [INFO FLW-0080] ECO: 82 cells new, resized or moved, 168 nets routed again
        Completing 30% with 664608 violations.
        Completing 60% with 1086698 violations.

The first pass of the router's own run on the same database had 3,659
markers at 30%. The cause was found on the unchanged routed database
(``7_route.odb`` of d31c321), without any ECO edit. Each net's wire was
decoded before and after ``extract_parasitics`` in one session. The
extractor writes every wire back as a tree, and the router's patches are
lost, as the following table shows.

=========================== ============ ================
Wire item (37,810 nets)     As routed    After extraction
=========================== ============ ================
Paths                       792,211      37,810
Points                      1,107,906    417,098
Vias                        401,000      401,000
Patches (RECT)              58,258       0
Junctions                   0            48,383
Pin references              0            125,838
=========================== ============ ================

The router's rule check (``drt::check_drc``) was then run on both
databases. As routed, it found 145 markers (corner spacing, end of line
keep-out, spacing, end of line, and min width, all on M2 to M6). After
extraction it found 79,377, the checker's limit of 10,000 in each class
for short, spacing, corner spacing, end of line, end of line keep-out,
min area and rect-only, and 9,376 enclosure markers, over M2 to M7. The
probe therefore handed the router a database whose every net had lost its
patches and was laid out again by the extractor. The new cells, the
removed wires, the guides and the fill are not the cause. The routed
database holds no fill (the finish stage adds it), and the first run of
the stage below routed an ECO five times the probe's size from the same
database with new guides and removed wires, without extraction in its
session, and its first pass read 2,120 markers at 30%.

2. Stage
========

The ECO stage (``make eco-LEVEL``, ``flow/scripts/eco.tcl``) reads
``7_route.odb`` and writes ``8_eco.odb``, which the finish stage reads.
Extraction runs only in sessions that write no database
(``flow/scripts/eco_timing.tcl``), one for each mode and corner, with the
kit's extraction rules read for the corner as in the finish stage. Those
sessions read the sequential views without the clock gates' ``when``
condition on CLK to GCLK. With the kit's views, a gate whose enable is
held in the test modes stops the shift clock, so the slice registers go
untimed. The constraints are read after the parasitics, because they
choose their reference registers from the clock arrivals. A first trial
with the kit's views and the constraints read first gave the core reset
hold as +6.3 ps at FF, and +1.8 ps with the order mended, where sign-off
reads -3.2 ps.

A database with no setup, hold or slew miss in any mode and corner is
copied to ``8_eco.odb`` unchanged. Otherwise the ECO session reads the
routed database and the extracted parasitics for each corner (placement
estimates first, so that the nets that the repairs change are estimated),
and makes the following edits in this order:

1. a delay cell (``eco_delay_cell``) ahead of each endpoint that misses
   hold in a test mode, one for each ``eco_delay_cell_ps`` short of
   ``eco_hold_margin``, since this session times func only,
2. ``repair_design`` to ``eco_slew_margin`` percent below the limit,
3. ``repair_timing -setup`` to ``eco_setup_margin``, and
   ``repair_timing -hold`` to ``eco_hold_margin`` where func misses hold.

The new and resized cells are then placed with every other cell locked,
every signal and clock wire is removed (the guides are kept), and global
routing ends its incremental run ahead of detailed routing. Every mode
and corner is timed again on the extracted result.

A first run removed only the wires of the 774 nets on new or resized
cells. Its first two passes went from 7,919 markers to 224, and the third
stopped on a register of the egress FIFO that the ECO had not touched::

    [ERROR DRT-1231] Pin u_egress_fifo/g_entry\[7\].g_slice\[0\].data_slice\[9\]_reg/D does not have access point

The stage therefore removes every wire and routes the whole top again
from the guides.

3. Result
=========

The stage ran as ``make eco-rob_top`` on the routed top of d31c321 at
083e7cb (eco-top-1), with the partition's outputs and ``7_route.odb``
held, since the new settings in the level's configuration change the
stamps of every stage. The timing figures before and after are those of
the stage's own sessions, each of one mode and corner on extracted
parasitics. Before the ECO they equal the whole sign-off run of d31c321
(signoff-top-full-2) to 0.1 ps. The figures are listed in the following
table, with hold and slew counted in endpoints and pins.

=============================== ======================= =======================
Figure                          Before (d31c321)        After (eco-top-1)
=============================== ======================= =======================
func setup, SS                  -12.4 ps, 3 endpoints   +6.7 ps
func hold, FF                   +1.3 ps                 -0.4 ps, 1 endpoint
shift and capture setup, SS     0.0 ps (lockup latches) 0.0 ps (lockup latches)
shift and capture hold, SS      +4.2 ps                 +15.8 ps
shift and capture hold, FF      -3.2 ps, 2 endpoints    -2.7 ps, 1 endpoint
Slew misses, SS, every mode     44 (worst 0.363 ns)     0
Router markers                  over 1,086,698 (probe)  0 after 12 passes
Cells added, resized            77, 4 (probe)           383, 36
Cells and area                  35,894, 6,392.6 um2     36,277, 6,441.4 um2
Run time of the stage           --                      53.6 minutes
=============================== ======================= =======================

The ECO inserted 381 slew buffers on 386 nets and resized 32 cells
(``repair_design`` at a 20% margin), swapped 4 cells to LVT on the
ingress data paths and put one HB1xp67 ahead of the core reset
synchronizer's first stage and of ``u_egress_merge/merge_low_data[196]``,
the two test-mode hold endpoints. The router went from 14,853 markers
after its first pass to none after its twelfth.

The slew misses and the setup miss are cleared, and so is the core reset
hold. Routing every net again moved hold on paths that the ECO did not
touch, so two new hold misses stand at FF::

    func            u_egress_merge/merge_high_data[413]_reg/D                  -0.38 ps
    shift, capture  u_ingress_port/g_skid_slice[7].skid_slice[5]_reg/D         -2.72 ps

A second round of the stage would mend both with delay cells, but it was
not run. The finish stage read ``8_eco.odb`` and wrote
the GDS (setup +7.1 ps at SS and hold -5.2 ps at FF in its two-corner
report).

4. Sign-off
===========

The sign-off command judged the finished layout with ``--only
layout,timing`` (signoff-eco-top-1). Placement, grid, macros, routing,
power, IR drop, corners, parasitics, clocks, sdc, constrained and
exceptions passed, and electrical passed every item, so its pending row
is removed. Slack read the same two hold misses as the stage, -0.38 ps in
func and -2.72 ps in shift and capture at FF. The other checks were not
run on this layout. The partition was not run through the stage, so its
pass-through of a clean database is untested, and a setup miss in a test
mode would be left by the stage, which mends the test modes only with
delay cells at hold endpoints.

5. Global Routing of the Changed Nets
=====================================

The release record read the release top's failed ECO as displacement of
its repair buffers. The stage was run again on that routed database with
the cells within 10 um of each new cell free to move (eco-test-2, three
threads). Legalization then moved no new cell more than 37.5 um, yet the
result was worse, 179 setup, 4 hold and 223 slew misses with 51 markers
left, and slews of up to 4.3 ns on the repair buffers' inputs. The cause
is the incremental global route. It kept the guides of every other net
and detoured the changed nets around them. A three-pin register net of
``u_ingress_port`` (``_0583_``), whose inverter the legalizer had moved
0.8 um, came back with 67 guides in place of 23 and 91.9 fF in place of
9.9 fF. In the release result, the net from ``u_partition0/out_data[6]`` to
its new buffer had 114 guides.

The stage now routes every net globally again, as the route stage does,
and checks the overflow against the level's limit before detailed routing.
It ran on the routed top of the second release build (release-2, eight
threads) as shown in the following table.

=============================== ======================= =======================
Figure                          Routed (7_route.odb)    After the ECO
=============================== ======================= =======================
Setup misses, func SS           9, worst -24.5 ps       3, worst -13.3 ps
Hold misses                     4 in the test modes,    32 in func and 31 in
                                worst -10.5 ps          each test mode at FF,
                                                        worst -10.7 ps
Slew misses, SS                 2                       0
Cells added, resized or moved   --                      39, 28
Largest move of a new cell      --                      8.5 um
Overflow, router markers        0, 0                    0, 0
=============================== ======================= =======================

The new hold misses lie on the egress merge queue's tag registers, which
the ECO did not touch, with no hold buffer on their paths. On the
registers that both timing reports list, the clock arrived 1.5 to 3.6 ps
apart before and after, so the routing of the data nets, not the clock
tree, moved them. Their paths were not traced further, and a second round
of the stage, which would mend them with hold repair, was not run. The
finish stage took the ECO's database by its rule (worst miss -25.5 to
-13.3 ps, slew misses 2 to 0).

6. Rounds, Margins and What Legalization May Move
=================================================

The release-3 top (0316815) left one hold miss after its ECO,
``u_partition3/out_data[249]`` into ``u_egress_merge/merge_high_data[249]_reg``
at -6.1 ps at FF, on a path that had no miss before the stage and got no
hold cell from it. The stage had routed every signal net again, and the
net from the partition pin to the merge logic came back at 12.7 fF in
place of 19.0 fF (8_eco_start.spef against 8_eco.spef), which made the
partition's output faster at FF. Neither the register nor the merge gate
moved. Routing every signal net again thus moves hold on untouched paths
by several picoseconds; the help text of the sign-off command reports the
same (slack within 7 ps).

From d052081 the stage repairs hold at the top to 12 ps in place of 5 ps,
and runs a second round, from the first round's database and extracted
timing, while misses are left and the first round routed clean. It also
locks the cells of the clock network (registers, latches, clock gates and
tree buffers) during legalization, so that no leaf net loses its pins.

Two trials ran the stage by hand on a copy of the release-3 build folder,
from its ``7_route.odb``, on four threads:

=============================== ======================= =======================
Figure                          eco-test-5 (d052081)    eco-test-6 (1f168ff)
=============================== ======================= =======================
Start: setup, hold, slew misses 8, 25, 2                8, 25, 2
Hold endpoints repaired (12 ps) 330, 319 hold cells     as eco-test-5
Cells locked in legalization    14,483 clock network    14,499 clock network
                                                        or resized, 350
                                                        setup-critical
Largest move of a new cell      11.7 um                 9.4 um
Clock nets routed again         1,296 of 2,220          167 of 2,220
Round 1: router markers         0                       0
Round 1: setup, hold, slew left 5 (worst -23.5 ps), 0,  6 (worst -10.1 ps),
                                0                       0, 0
=============================== ======================= =======================

In eco-test-5 the worst setup miss, ``in_data[175]`` into
``u_ingress_port/port_data[175]_reg``, went from -3.6 ps at the start to
-23.5 ps. Of its two hold cells the ECO had sized one down (HB4xp67 to
HB3xp67), and legalization then moved that cell 11.7 um away; two more
sized-down hold cells moved 8.5 and 7.8 um, and unchanged ingress port
gates and port buffers near new cells moved 10 to 16 um. The same trial
routed 1,296 clock nets again, because its test for a clock net beside a
changed cell took the box of the net's pins widened by 2 um. A script on
the same two databases found that only 162 of those nets had a wire shape
on M1 or M2, or a via from them, within 0.1 um of a changed cell, and
none had such a shape without the box test also finding it.

From 1f168ff a cell sized to a master no wider than before stays where it
stands, neighbours with less than 30 ps of setup slack stay locked, and a
kept clock net is routed again only where such a shape lies near a
changed cell. eco-test-6 shows the effect: the worst setup miss after
round 1 is -10.1 ps in place of -23.5 ps, and 167 clock nets are routed
again. Its six setup misses all lie on ingress ports whose last gate, an
AO21x1 beside the west pins, drives 9 to 15 fF to a register about 30 um
away (``port_data[324]``: 14.7 fF, 170.7 ps of slew at SS); routing those
nets again moves their setup by up to about 10 ps. Round 2 of eco-test-5
was stopped for eco-test-6, and round 2 of eco-test-6 was stopped once the
release-4 build had run the same stage on its own routed top; neither
second round was timed. The release-4 record gives that build's two
rounds and a sign-off run of its first round's database.

7. The Session's First Repair and the Hold Repair's Setup Margin
================================================================

Release-5's routed top came to the ECO with 11 setup, 18 hold and no slew
misses, and the stage crashed in ``repair_timing``, the session's first
repair, on its first cell swap (runs/release_5.rst section 2). From
587b54c ``repair_design`` runs ahead of it in every round, as it had in
every earlier ECO run. With that, release-5's first round left one setup
miss, ``in_data[38]`` at -13.8 ps, on a path to which the round's hold
repair had added an HB4xp67; the ECO's hold repair kept no setup margin,
while those of the tree and route stages keep 30 ps at the top.

From a6d181d the ECO's hold repair keeps that margin. Trial eco-test-7 ran
the ECO of a6d181d by hand on a copy of release-5's ``7_route.odb``, with
the start timing of release-5's ECO, on four threads (the release ran on
eight):

=============================== ======================= =======================
Figure                          release-5, round 1      eco-test-7, round 1
                                (587b54c, 8 threads)    (a6d181d, 4 threads)
=============================== ======================= =======================
Start: setup, hold, slew misses 11, 18, 0               11, 18, 0
Hold endpoints repaired (12 ps) 273, 270 hold cells     273, 270 hold cells
Cells added                     308                     308
Router markers                  0                       0
Setup, hold, slew misses left   1 (-13.8 ps), 0, 0      3 (-5.5 ps), 6
                                                        (-1.2 ps at FF), 0
=============================== ======================= =======================

The margin kept the HB4xp67 off ``in_data[38]``, but the hold repair still
placed 270 cells, three other ingress ports miss setup by up to 5.5 ps and
six egress merge registers miss hold by up to 1.2 ps at FF after routing.
Neither round 1 closes; the trial's thread count also differs from the
release's, so its layout is not the release's.

The trial's second round was started again by hand, from the first
round's database and extracted timing (the session that ran it first had
ended during its detailed routing), with the same script, on four
threads. The stage's round rule applies: round 2 runs because misses are
left and round 1 routed clean. From ``8_eco_r2.log``:

.. code-block:: text

   [INFO FLW-0062] 8_eco_r1: 3 setup, 6 hold and 0 slew misses
   [INFO FLW-0077] 8_eco: 3 hold cell steps given back on setup misses
   [INFO RSZ-0046] Found 240 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 239 hold buffers.
   [INFO FLW-0065] 8_eco: 246 cells added, 3 removed, 307 resized or moved, 1086 nets changed
   [INFO FLW-0066] 8_eco: 0 routing markers
   [INFO FLW-0067] 8_eco_r2: 0 setup, 0 hold and 0 slew misses left
   [INFO FLW-0079] 8_eco: 8_eco_r2 taken, round 2 of 2

=============================== ======================= =======================
Figure (extracted, flow's       eco-test-7, round 1     eco-test-7, round 2
sessions)                       (a6d181d, 4 threads)    (a6d181d, 4 threads)
=============================== ======================= =======================
func setup at SS                -5.0 ps                 +3.9 ps
func hold at FF                 -1.2 ps                 +4.2 ps
shift and capture hold at FF    +4.0 ps                 +4.0 ps
Setup, hold, slew misses left   3, 6, 0                 0, 0, 0
Router markers                  0                       0
=============================== ======================= =======================

So the ECO of a6d181d closes the release-5 routed top in two rounds by the
flow's own extracted timing. The hold repair counts 240 endpoints under
its 12 ps margin in round 2 as in round 1 and adds about as many cells
again (239); most of them lie between 0 and 12 ps, so each round spends
cells on endpoints that already pass. No sign-off run was made on this
database: the flow's sessions pick the constraints' reference registers
after reading parasitics, sign-off before (its reference can differ by
about 8 ps), so +3.9 ps is not a sign-off figure.
