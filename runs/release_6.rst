.. ==========================================================================
.. release_6.rst
.. Sixth release build, both levels signed off in one pass
.. ==========================================================================

=======================
Release Build 6
=======================

1. Run
======

Run release-6 was started at 16:31 on a clean clone of the repository at
aee052f with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``. The make ended with exit 0 at 18:25, after one pass: the
partition was signed off by 17:00, the top was routed by 17:30, its ECO
ended at 17:55 and its sign-off at 18:13, and the project's own checks
ran after that. The only change of aee052f against the last release-5
commit is ``signoff/pending``, from which the top's slack row was taken
out, so that a top that passes reads SIGNOFF PASS. The ECO is that of
a6d181d (its hold repair keeps the stages' 30 ps setup margin), which had
been judged only by trial eco-test-7 (runs/eco.rst section 7).

The results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-6-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable)                      +5.0 ps, 23.87 mW, IR
                                                                 0.258%
release-6-top                   SIGNOFF PASS (30 passed, 4 not   setup +1.0 ps (SS), hold
                                applicable)                      +1.8 ps (FF), 128.7 mW,
                                                                 IR 1.907%, 41,321 cells
release-6-checks                every own check passes           flat setup +2.6 ps, flat
                                                                 hold +1.8 ps, flat clock
                                                                 skew 83.6 ps (SS)
=============================== ================================ ==========================

The verdict lines::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the make, ``signoff run --release`` was run on each level in a
folder of its own (release-6-top-release, release-6-part-release),
and both gave SIGNOFF PASS with the same figures. The partition's ``final.def`` and ``final.v`` are byte-identical
to those of release-3, release-4 and release-5.

2. The Top's ECO
================

The top's clock tree database ``6_cts.odb`` is byte-identical to
release-5's. Its route stage is not (runs/repeatability.rst section 6):
the initial global route read slow setup -15.2 ps against -24.0 ps in
release-5, and the routed top came to the ECO with different misses. One
round closed them. From ``8_eco.log``:

.. code-block:: text

   [INFO FLW-0062] 8_eco_start: 10 setup, 38 hold and 3 slew misses
   [INFO FLW-0077] 8_eco: 10 hold cell steps given back on setup misses
   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 298 hold buffers.
   [INFO FLW-0065] 8_eco: 334 cells added, 0 removed, 302 resized or moved, 1280 nets changed
   [INFO FLW-0066] 8_eco: 0 routing markers
   [INFO FLW-0067] 8_eco_r1: 0 setup, 0 hold and 0 slew misses left
   [INFO FLW-0079] 8_eco: 8_eco_r1 taken, round 1 of 2

The before-and-after table, against release-5, is the following.

=============================== ========================== ==========================
Figure                          release-5 (587b54c ECO)    release-6 (a6d181d ECO)
=============================== ========================== ==========================
ECO start: setup, hold, slew    11 (-15.4 ps), 18          10 (-16.1 ps), 38
misses                          (-4.1 ps), 0               (-7.2 ps), 3
Rounds run, taken               2, round 1                 1, round 1
Hold cells added by the ECO     270                        298
Sign-off setup at SS            -13.8 ps (``in_data[38]``) +1.0 ps (``in_data[45]``)
Sign-off hold at FF             +2.3 ps                    +1.8 ps (shift)
Flat clock skew at SS           110.2 ps                   83.6 ps
Flat clock insertion at SS      497.8 to 608.1 ps          496.2 to 579.8 ps
Placed cells                    41,215                     41,321
=============================== ========================== ==========================

The worst setup path at SS is an ingress port, as in every earlier build
(clock tree lines left out)::

    0.5466 ^ u_ingress_lookup/g_stage[0].g_slice[4].data_slice[50]_reg/CLK (reference)
    0.4200    0.9666 v input external delay
    0.0038    0.9704 v in_data[45] (in)
    0.1196    1.0900 v hold13673/Y (HB4xp67_ASAP7_75t_R)
    0.1457    1.2357 v hold8267/Y (HB4xp67_ASAP7_75t_R)
    0.0832    1.3189 v u_ingress_port/_3871_/Y (AO21x2_ASAP7_75t_R)
              1.3900 ^ u_ingress_port/port_data[45]_reg/CLK
   -0.0300    1.3600   clock uncertainty
   -0.0332    1.3268   library setup time
              0.0010   slack (MET)

Both hold cells come from the clock tree stage. The port register's
early arrival is 97.6 ps ahead of the reference register's late arrival
at SS. Taken back through the 5% derates, about 48 ps of that is the
tree (which aims the port registers 25 ps ahead) and about 50 ps the
derates themselves, for which an input delay with a reference pin gets no
reconvergence credit. The same derate sets the hold need of the skid
registers at FF, so these paths hold two HB4xp67 and pass setup by
1 to 5 ps. The margin is thin, and a different route of the same tree can
miss it (release-5).

The worst hold path is a scan path at FF in shift and capture, from a
register of the core clock's tree into a register of the fabric clock's
tree, both on ``shift_clk0`` (clock tree lines left out)::

    0.4084 ^ access_index[4]_reg/CLK
    0.0400    0.4485 ^ access_index[4]_reg/QN (SDFHx1_ASAP7_75t_R)
    0.0428    0.4912 ^ hold15091/Y (HB4xp67_ASAP7_75t_R)
    0.0464    0.5376 ^ hold14879/Y (HB4xp67_ASAP7_75t_R)
              0.5384 ^ u_ahb_slave/hrdata[7]_reg/SI (SDFHx1_ASAP7_75t_R)
              0.5592 ^ u_ahb_slave/hrdata[7]_reg/CLK
    0.0080    0.5672   clock uncertainty
   -0.0240    0.5431   clock reconvergence pessimism
   -0.0065    0.5366   library hold time
              0.0018   slack (MET)

3. Own Checks
=============

Every own check of release-6 passes. The figures are listed in the
following table.

=============================== ==========================================
Check                           Result
=============================== ==========================================
Flat timing, func               setup +2.6 ps (SS, ``port_data[45]``), hold
                                +5.8 ps (FF)
Flat timing, shift and capture  hold +1.8 ps (FF), +31.5 ps (SS)
Flat clock tree, SS             40,678 flop and 66 macro clock pins,
                                insertion 496.2 to 579.8 ps, skew 83.6 ps
Flat clock tree, FF             insertion 288.7 to 358.0 ps, skew 69.4 ps
Scan chains                     48 chains of 849 to 851 flops, spread
                                0.24%; 979 shifts of 48 chains, 0 failed,
                                on the gate netlists and on the views
BIST on the gate netlists       all 34 macros within 2,574 core cycles
Threshold flavours              133,365 cells, 0% SLVT, 5.9% LVT
Shift IR drop at 1.25 times     top 1.386% (VDD), 1.446% (VSS); partition
                                0.213%, 0.238%
Utilization                     top 31.4% of the free area, partition
                                55.3% of the core
Views SDC read-back, reset-x    pass
=============================== ==========================================

At SS the earliest sink is a bank clock pin of ``u_partition3`` and the
latest is ``u_ingress_lookup/schedule_beat_data[251]_reg``. The top's
registers span 506.9 to 579.8 ps and the partitions 496.2 to 576.7 ps.
The registers behind the leaf net that made release-5's latest sinks
(608.1 ps, section 4) are not the latest here, although the routed top
before the ECO read 598.5 ps at them (section 5). What the ECO changed on
that net was not traced.

4. Trials Run Beside the Build
==============================

The second round of trial eco-test-7 (the same ECO on a copy of
release-5's routed top) left 0 setup, 0 hold and 0 slew misses by the
flow's extracted timing (runs/eco.rst section 7). Together with release-6
it shows the ECO of a6d181d closing two different routes of the same
tree, in one round and in two.

A probe on release-5's routed top compared each register's clock arrival
at SS on the placement estimate, which the leaf balance uses, with the
extracted one. Over 11,280 top register pins the extracted arrival is
5.4 ps later on average (standard deviation 6.4 ps, -12.4 to +47.5 ps).
The 12 outliers near +46 ps are the egress port valid registers and the
egress FIFO reserve pointers, behind the leaf net
``clknet_4_3__leaf_clktrunk_top_1_out_regs``. That net spans 110 um (127
um half-perimeter, 175 um routed, mostly on M4); the estimate put 30.7 fF
on it and extraction 39.9 fF, and the delay through its far loads rose
from 51 to 90 ps. The leaf balance had added a BUFx4 step in front of
one of those leaves, which the estimate showed early. A clock tree stage
that measures each register's difference between the placement estimate
and global routing parasitics once, in a session of its own, and takes
it into the leaf balance's offsets, was started as trial cts-gr-1 on a
copy of release-5's placed and scanned top (section 5).

5. Trial cts-gr-1
=================

Trial cts-gr-1 ran the clock tree stage of aee052f, with the change of
section 4 in its leaf balance, on a copy of release-5's ``5_scan.odb`` (4
threads), then the route stage, and timed the routed top at SS on its
extracted parasitics. Three earlier attempts reached no layout. An
incremental global route after each balance pass did not end within 15
minutes of maze routing and was stopped. A global route inside the clock
tree session was followed by an initial global route in the route stage
with an overflow of 3,260 (release-5: 0), whose cause was not traced, so
the measurement moved to a session of its own. That session then stopped
on a procedure missing from the trial script. The fourth attempt ran::

    [INFO FLW-0075] leaf balance: 11004 registers corrected to global routing, worst -25.9 ps
    [INFO FLW-0071] leaf balance pass 4: 1319 leaves, means 481.1 to 510.3 ps
    [INFO FLW-0061] t func slow: setup 5.5 ps TNS 0.0 ps hold 33.3 ps, 1 slew misses

Every correction was negative: global routing put each register 6 to
26 ps later than the placement estimate. The routed tops before the ECO
compare as follows (top register clock pins at SS, extracted, scan lockup
latches and test clocking left out).

=============================== ============ ============ ============
Figure (11,275 pins)            release-5    release-6    cts-gr-1
=============================== ============ ============ ============
Mean arrival                    543.7 ps     545.4 ps     545.1 ps
99th percentile                 567.9 ps     571.0 ps     579.2 ps
Latest                          603.2 ps     598.5 ps     604.1 ps
Extracted less estimate, mean   5.4 ps       7.1 ps       7.5 ps
Extracted less estimate, most   47.5 ps      42.7 ps      47.2 ps
=============================== ============ ============ ============

The trial did not remove the late outliers: its latest registers
(``u_egress_fifo/g_tag[1].tag`` bits) again sit 47 ps after their
placement estimate, which the global routing measurement had not shown,
and its 99th percentile is later. The change was not kept. The
release-6 routed top itself read 598.5 ps at the reserve pointers before
its ECO, while its flat clock check after the ECO reads 579.8 ps for the
latest top register, so the flat clock margin at SS also rests on the
route and the ECO of a given build. This trial's extracted setup before
the ECO (+5.5 ps against -16.2 ps in release-6) was not followed further.

6. Not Run or Not Checked
=========================

The route stage of the top is still not repeatable at 8
threads, so a second build of aee052f can end with different top figures.
Its cause, the route stage's mirroring, and a trial without it are in
runs/repeatability.rst section 7; the trial's layout repeats but does not
close, and the change was not kept. The top's setup margin at SS is 1.0 ps, on the
ingress ports.
