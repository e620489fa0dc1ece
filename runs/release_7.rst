.. ==========================================================================
.. release_7.rst
.. Seventh release build, slot check and shared bump array
.. ==========================================================================

=======================
Release Build 7
=======================

1. Run
======

Run release-7 was started at 03:06 on a clean clone of the repository at
f1fba01 with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``. It holds the slot check that takes the claimed limb count
(section 2), one 50 um bump array shared by the two rails with the grid
built for it (section 3), the floorplan check of both final layouts in the
own checks, and the document changes that go with them. The partition was
signed off and the top routed by 04:10. The make was stopped
at 04:37 in the top's ECO, when the stop meant for trial-10 beside it took
the release's make instead. It was started again in the same folder at
8bebae2 at 04:40, which changes only the ECO (section 4). By the stage
stamps it reran the partition's ECO, which passed its routed database on
unchanged, and the top's ECO, and then finished both levels, signed them
off and ran the own checks. So the layout up to the top's routed database
is that of f1fba01, from an empty folder, and the rest is that of 8bebae2.
The second pass ended at 06:36 with exit 2. Three targets failed: the
top's sign-off (SIGNOFF FAIL, run before the pending row of section 6 was
written), the flat timing at FF in func mode and the flat clock tree check
at SS. Every other target passed, among them the hand-off views with their
SDC read-back, the scan and BIST simulations on the hand-off netlists, the
scan chain check, the reset-x simulation, the shift IR check and the
floorplan check.

Trial-10 ran the same stages in a second clone at 489c55d and b126510,
whose layout inputs equal f1fba01's. Its top's ``6_cts.odb`` and
``7_route.odb`` are byte-identical to release-7's. It was stopped in the
top's ECO.

The results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-7-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable)                      +5.0 ps, 23.87 mW, IR
                                                                 0.258%
release-7-top                   SIGNOFF FAIL (29 passed, failed: setup +8.2 ps (SS), hold
                                electrical)                      +2.1 ps (FF), 128.8 mW,
                                                                 IR 1.427%, 41,921 cells
release-7-checks                two own checks miss              flat hold -2.4 ps (FF),
                                                                 flat clock 604.0 ps and
                                                                 skew 100.8 ps (SS)
=============================== ================================ ==========================

The verdict lines::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's one failed item is a slew at SS in every mode::

    slew/func/SS  1 pins over; worst u_egress_fifo/place3195/A 0.3247 ns (at most 0.32)

It stands in ``signoff/pending`` (section 6). The partition's figures are
those of release-3 to release-6.

2. Slot Check After a Schedule Rewrite
======================================

A schedule entry may be rewritten while its digit holds a slot, and the
rewrite applies from the digit's next use. ``ingress_distribute`` checked
each tile against its own lookup and let any limb of the owner digit that
was not yet accepted join the slot, whatever limb count the slot had been
claimed with. A count raised for the next use let a limb above the
claimed count into the current use, where its data never left and the
next use then waited for it for ever. A count lowered for the next use
discarded the rest of the current use with ``ERROR.LIMB_RANGE`` set, and
the slot was never released. The reference model made the same check in
the same order.

The scoreboard now brings each slot's claimed limb count to the hub. A
tile joins the digit on its slot only if the slot is owned by its digit
and its limb is below the claimed count and not yet accepted, and is then
accepted whatever its own lookup gives. Every other tile is range-checked
against its own lookup, and a tile in range claims a free slot or stalls
until its slot is free. The model follows the same order.

The slots run of the bench now holds ``count_grows_next_use`` and
``count_shrinks_next_use``, and the model's tests hold
``test_count_grows_for_next_use`` and ``test_count_shrinks_for_next_use``.
Before the mend (68e0654) the slots run failed with these lines::

    ERROR ... count grows for the next use: in_ready low for 2923 cycles with a tile waiting
    ERROR ... count grows: next use left 0 beats, 4 limbs, tag 0000, expected 64, 4, 60e2
    ERROR ... 001c SLOTS after the count grows reads 00000020, expected 00000000
    ERROR ... count shrinks: claimed use left 0 beats, 4 limbs, tag 0000, expected 64, 4, 62e1
    ERROR ... 000c ERROR.LIMB_RANGE after the count shrinks reads 00000001, expected 00000000
    BENCH FAIL (10 errors)

With the mend all twelve runs pass, and in the count-grows case limb 3
stalled 40 cycles before it claimed the next use. The model's lowered-count
test failed before the mend (``'discarded' == 'accepted'``) and passes
after it. Its raised-count test passes on both, because the model releases
a slot at its last limb, so the window in which the design went wrong does
not exist in the model. The slot lifecycle models (Rumur) give each digit
one limb count and do not model a rewrite.

The changed slot check feeds the stall registers and the hub's valid,
claim and error registers. A timing run of release-7's final top at SS,
with its SPEF, the partitions' slow views and the func constraints, read
the worst of these 48 endpoints at +19.9 ps, from ``descriptor_data[8]_reg``
through the slot check to ``u_ingress_distribute/port_stall[5]_reg``
(probe slot-path-probe-1, not a script of the project). The top's worst
setup path is an ingress port (+8.2 ps).

3. Bump Array and Grid
======================

The requirement gives bumps at a 50 um pitch over the whole block. The
former sign-off sources, the shift IR check and the M9 straps placed a
50 um array for each rail, 60 bumps on a die that holds 30. The bumps are
now one array of 6 by 5 at 50 um, (25.984 + 50i, 25.82 + 50j), VDD where
``i + j`` is even, and ``scripts/bump_sources.py`` writes the sign-off
sources from the settings of ``flow/config/rob_top.tcl``.

The grid was judged by the shift IR check on one placed top of the mended
RTL (probe ir-grid-probe-1, placed with the former grid, each grid laid
again on that placement by ``pdngen -ripup``). The drops at 1.25 times
shift power are listed in the following table (limit 2.5%).

================================================ ========== ==========
Grid and bumps                                   VDD        VSS
================================================ ========== ==========
Former straps, 60 bumps (former model)           1.449%     1.519%
M9 pair at each bump column, 1.6 um, M8 12.5 um  2.057%     1.947%
Same, M9 3.2 um wide (over the deck's 2.0 um)    1.794%     1.787%
Same as row 2, a second M9 pair between columns  2.030%     1.909%
Same as row 2, M8 at 10 um                       1.663%     1.977%
M9 and M8 alternating at 3.125 um, 2.0 um wide   1.187%     1.197%
================================================ ========== ==========

With one bump a rail on every other site, the drop over the partitions
rose by a third on the former straps. The M9 straps of a rail stood only
at the bump columns, 50 um apart, so current from a bump reached the
middle of a partition over M8 alone. With the straps of both rails
alternating on M9 and on M8, each rail has a 2.0 um strap every 6.25 um
on both layers (both at the deck's 2.0 um width limit, spaced 1.125 um),
and every 16 um pad covers two straps of its rail. That grid is the one
built. Its first trial laid no M9 strap west of the grid's offset, so
three pads landed on one strap only (1.189%/1.199%); the offset is now
taken modulo the pitch, and every pad lands on two straps.

On release-7's final top the sign-off read 1.425% (VDD) and 1.427% (VSS,
9.99 mV) at the workload of 128.8 mW against the top's 2.0%, with its
sources at the 150 points of the 30 bumps, and the shift IR check read
1.089% and 1.139% at 1.25 times shift power against 2.5%. Release-6 had
read 1.907% and 1.446% with 60 bumps on the former straps. The worst
nodes lie over ``u_partition3`` and ``u_partition1``.

4. The Top's ECO
================

The routed top came to the ECO with 0 setup, 4 hold and 3 slew misses by
its extracted timing. In trial-10, with the ECO of f1fba01, round 1 ended
its detailed route with 0 markers only at its 40th iteration, after shorts
at the partitions' spine edge had moved from net to net through the
iterations. Each short lay on M6 just inside a partition's outline, where
the net of an M4 pin was taken up to M6 beside the M6 pins of its
neighbours, for example::

    violation type: Short
        srcs: net:partition_out_data\[1269\] inst:u_partition2
        bbox = (112.5010, 99.3240) - (112.5900, 99.3560) on Layer M6

The ECO ran its global route without the pin access analysis that the
route stage runs first, and its marker passes freed only the nets that a
marker names. At 8bebae2 the ECO runs ``pin_access`` ahead of its global
route, and a marker pass also frees the nets of every hard-block pin within
1.5 um of a marker. From the release's ECO::

    [INFO FLW-0062] 8_eco_start: 0 setup, 4 hold and 3 slew misses
    [INFO FLW-0067] 8_eco_r1: 0 setup, 0 hold and 1 slew misses left
    [INFO FLW-0078] 8_eco: round 2 of 2 on 8_eco_r1
    [INFO FLW-0066] 8_eco: 1 routing markers
    [INFO FLW-0075] 8_eco: marker pass 1 after 1 markers, wires of 30 of 30 nets removed, 29 of them on block pins within 1.5 um
    [INFO FLW-0075] 8_eco: marker pass 2 after 1 markers, wires of 30 of 30 nets removed, 29 of them on block pins within 1.5 um
    [INFO FLW-0067] 8_eco_r2: 0 setup, 0 hold and 0 slew misses left
    [WARNING FLW-0080] 8_eco_r2: 1 markers, worst miss 0.0 ps against 0.0 ps, 0 slew misses against 1, 8_eco_r1 taken instead
    [INFO FLW-0091] ECO: worst miss -1.9 to 0.0 ps, slew misses 3 to 1, 0 markers, 8_eco.odb taken

Round 1 ended with 0 markers. Round 2 mended the last slew miss but left
one short, on ``partition_out_data[1273]`` at (112.501, 105.660) um against
``u_partition2``, which both marker passes found again, so round 1 was
taken with its slew miss. That pin's net runs 60 um from an AND3x1 in the
hub (``u_egress_fifo/_09699_``) to a BUFx3 at x = 216 um. The ECO routes
every signal net again, and such long egress FIFO nets near the slew limit
can come back over it. In trial-10's round 1 the net left over was
another of the same kind (``place3219/A``, 333 ps).

Two probes (eco-marker-probe-1) were run on round 2's database after the
make had taken round 1, each freeing the same 30 nets as the marker passes.
With via-in-pin limited to M1 the detailed router stopped on clock buffer
pins without an access point (DRT-1231). With another router seed
(``-or_seed 7``, 4 threads) it ended at 0 markers after four iterations
(97, 9, 3, 0 violations). So a marker pass with another seed cleared the
short on that database. Round 2 had read 0 setup, 0 hold and 0 slew misses
before the probe, and the probe's rerouted database was not timed.

Trial eco-seed-1 then ran the whole ECO stage of 8bebae2 on a copy of
release-7's routed top (8 threads), with its marker passes given router
seeds 7 and 14. Round 1 repeated release-7's, and round 2 again ended its
first detailed route with the short on ``partition_out_data[1273]``. Both
seeded passes left it, so round 1 was taken as in the release::

    [INFO FLW-0067] 8_eco_r2: 0 setup, 0 hold and 0 slew misses left
    [WARNING FLW-0068] 8_eco_r2: detailed routing left 1 markers
    [INFO FLW-0079] 8_eco: 8_eco_r1 taken, round 2 of 2

A seed alone therefore does not clear the marker inside the stage at 8
threads, although the probe cleared it on the stored database at 4
threads. The seed change was not committed. The marker and the slew pin
behind it stay open.

5. Floorplan Check of the Top
=============================

The floorplan check now runs on both final layouts in the own checks. On
release-7 it passed with 0 failures. The top's figures are listed in the
following table.

=============================== ==========================================
Item                            Result
=============================== ==========================================
Partition places                (1.080, 138.816), (189.378, 138.816),
                                (1.080, 1.152), (189.378, 1.152) um, as
                                planned, with their orientations
Spine, north and south          76.79 um, 18.7% and 27.8% top logic
Arms, west and east             26.15 um, 46.0% and 30.3% top logic
Plain channels                  none (limit 12 um)
Pin sides                       0 of 1,252 pins off their edge
Clock pin                       ``core_clk`` 0.008 um from the middle of
                                the south edge
Utilization                     28.8% of the free rows after the scan
                                swap, 40.6% placed (limit 70%)
=============================== ==========================================

Every gap between partitions holds top logic, so none is a plain channel.
The check failed on a placed top whose ``u_partition1`` had been moved
20 um west (place, overlap and keep-out), and ``scripts/bump_sources.py
--check`` failed on a configuration with ``bump_x`` moved.

6. Own Checks and Open Items
============================

The own checks' figures are listed in the following table.

=============================== ==========================================
Check                           Result
=============================== ==========================================
Flat timing, func               setup +12.5 ps (SS); hold -2.4 ps at FF on
                                19 ingress skid registers (miss)
Flat timing, shift and capture  hold +7.6 ps (FF), +34.3 ps (SS)
Flat clock tree, SS             insertion 503.2 to 604.0 ps, skew
                                100.8 ps (miss, limits 600 ps and 100 ps)
Flat clock tree, FF             insertion 294.7 to 368.1 ps, skew 73.3 ps
Scan chains                     48 chains of 849 to 851 flops, spread
                                0.24%; 979 shifts of 48 chains, 0 failed
BIST on the gate netlists       all 34 macros within 2,574 core cycles
Threshold flavours              133,965 cells, 0% SLVT, 6.0% LVT
Shift IR drop at 1.25 times     top 1.089% (VDD), 1.139% (VSS); partition
                                0.213%, 0.238%
Utilization                     top 31.7% of the free area, partition
                                55.3% of the core
Floorplan                       pass at both levels (section 5)
=============================== ==========================================

The flat hold miss is an ingress port path, ``in_data[235]`` through one
HB4xp67 into ``u_ingress_port/g_skid_slice[3].skid_slice[43]_reg``. Its
input delay counts from a register inside ``u_partition1``, whose early
clock in the flat netlist is 283.0 ps against the skid register's late
325.4 ps, so the port's hold need exceeds what the top's sign-off with the
partition's views sees (+2.1 ps there). The top's sign-off passes hold,
and the own check does not. Both the flat misses and the top's slew pin
belong to this layout and were not mended in this session.

The top's slew pin stands in ``signoff/pending`` with its figure. The
top is not signed off in release-7.
