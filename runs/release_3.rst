.. ==========================================================================
.. release_3.rst
.. Third release build of both levels from an empty folder
.. ==========================================================================

=======================
Release Build 3
=======================

1. Run
======

Run release-3 was made on a clean clone of the repository at 0316815 with
an empty build folder, on 8 threads, by one ``make -k -j3 signoff``,
started at 23:53 and not interrupted. It is the first release build that
ran as one pass at one commit. Against release-2 the commit brings the
partition's balanced clock tree with the bounded trim (candidate 4, Clock
Tree of the Partition, section 7), hold repair that leaves 30 ps of
estimated setup slack at the top, the south pins ordered by partition
(The Top's Slack Misses, sections 1 and 2), and an ECO that keeps the
clock-typed nets' wires (section 3 there). The partition was then run
again with ``signoff run --release``.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-3-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable), and again with      +5.0 ps, 23.87 mW, IR
                                ``--release``                    0.258%, skew 27.9 ps
release-3-top                   SIGNOFF FAIL: routing, lvs and   setup 0.0 ps, hold
                                parasitics fail, slack open, 26  -6.1 ps, 128.7 mW, IR
                                passed                           1.906%, 41,070 cells
own checks                      see section 4
=============================== ================================ ==========================

The partition's layout, stage for stage, equals that of the trial
signoff-partition-pclk-4 built at the same thread count: the clock tree
stage, the route stage and the final database report the same cells and
slacks (22,483 cells, final setup +12.5 ps and hold +15.8 ps).

2. The Top's ECO
================

The routed top came to the ECO with 8 setup misses, all ingress ports
behind two HB4xp67 (worst -8.5 ps, ``in_data[337]``), 25 hold misses at
FF in func, on egress merge registers fed from partition outputs (worst
-4.3 ps), and 2 slew misses. No scan input missed. In the sign-off
run the worst scan input meets setup by 54.5 ps in func at SS
(``scan_in[0]`` into partition 0), and those into partition 1 by 83.6 ps
or more, where release-1 missed by 15.3 ps. The ingress ports meet setup
by 0.04 ps at the least (``in_data[342]``). The stage added 133 cells and resized or moved
145::

    [INFO FLW-0062] 8_eco_start: 8 setup, 25 hold and 2 slew misses
    [INFO FLW-0074] 8_eco: 2181 clock nets keep their wires
    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco: 0 setup, 1 hold and 0 slew misses left
    [INFO FLW-0091] ECO: worst miss -8.5 to -6.1 ps, slew misses 2 to 0, 0 markers, 8_eco.odb taken

The sign-off run then found what the ECO's own timing could not: ten
clock nets open and one short. The ECO had kept the wires of every
clock-typed net, and collected the nets to route again from signal nets
only, so the leaf nets of registers that legalization moved kept wires
that no longer reach their pins, and a new repair buffer, ``wire15247``,
stands on a kept leaf wire::

    fail opens: 10 of 42892 signal nets open: clkbal_2_20_0_out (clkbal_2_20_0/Y on M1 at 117.269 137.124 um does not reach clkbuf_3_1_0_u_ingress_lookup/g_stage[0].g_slice[7].slice_clock/A), ...
    fail shorts: 1 shorts: clkbal_2_20_0_out to u_ingress_lookup/g_stage[1].g_slice[6].data_slice[55] on M3 at 117.297 136.665 um

The routing, lvs and parasitics checks fail on these nets, and the slack
check reads the one hold miss that the ECO left::

    fail hold/func/FF: -0.006109 ns (at least 0), u_partition3/out_data[249] to u_egress_merge/merge_high_data[249]_reg/D; 1 of 24560 endpoints miss

From c9abb9b the ECO routes again the clock nets of new, resized and
moved cells, and those whose pins lie within 2 um of such a cell
(``near_changed`` in ``flow/scripts/eco.tcl``). No sign-off run has judged
that stage yet.

3. Figures Before and After
===========================

================================ ======================= =======================
Figure                           release-2               release-3
================================ ======================= =======================
Partition setup, hold            +14.0 ps, +0.7 ps       +12.5 ps, +5.0 ps
Partition clock skew, latency    62.1 ps, 258 ps         27.9 ps, 284.4 ps
Top setup, func SS               -13.3 ps (ingress)      0.0 ps
Top hold, FF                     -10.7 ps, 94 misses     -6.1 ps, 1 miss
Top slew misses                  0, 0.317 ns             0, 0.308 ns
Top routing, lvs, parasitics     pass                    fail (10 open clock
                                                         nets, 1 short)
Top port skew, core_clk SS       32.1 ps                 36.1 ps
Flat clock, SS                   443.0 to 556.1 ps,      497.3 to 578.5 ps,
                                 skew 113.1 ps           skew 81.2 ps
Top IR drop, workload            1.926%, 129.8 mW        1.906%, 128.7 mW
Top mutants                      26 of 30, 18 of 20      26 of 30, 18 of 20
Top cells placed (sign-off)      41,343                  41,070
================================ ======================= =======================

4. Own Checks
=============

The project's own checks of the same build, from its ``make signoff``:

================================ =============================================
Check                            Result
================================ =============================================
Flat timing, func                setup +8.2 ps at SS; hold -1.5 ps at FF on
                                 ``u_egress_merge/merge_high_data[249]_reg``
                                 from ``u_partition3``: FAIL
Flat timing, shift and capture   pass; hold +27.7 ps at SS and +2.9 ps at FF
Flat clock tree, SS and FF       SS: 497.3 to 578.5 ps, skew 81.2 ps: pass;
                                 FF: 289.8 to 350.3 ps, skew 60.5 ps: pass
                                 (the FF session ran again on the same
                                 build after the build's own run was cut
                                 off with its session)
SLVT share                       0% SLVT, 6.0% LVT of 133,114 cells: pass
Utilization                      top 31.4% of the free area, partition 55.3%
                                 of the core with its banks
Scan chains and lockup latches   CHECK SCAN PASS
Scan shift on the views          979 shifts of 48 chains, 0 failed
BIST on the final netlists       BIST GATES PASS, all 34 macros, with one
                                 stuck bit reported; on the views done within
                                 2,574 core cycles
Shift IR at 1.25 times           top 1.446% (VSS), partition 0.238%: pass
Views SDC read back              pass at both levels in every mode
Four-state reset                 0 unknown samples
================================ =============================================

5. Not Checked
==============

The ECO of c9abb9b, which routes again the clock nets beside changed
cells, and the hold cell sizing of 54d9682 and dfb8312 have not been
judged by a sign-off run. A second ``make signoff`` at c9abb9b was started
on a copy of this build folder. Its ECO found the same 8 setup, 25 hold
and 2 slew misses, gave back 7 hold cell steps, kept the wires of 1,672
of the 2,220 clock network nets, routed 537 beside changed cells again,
and routed globally with no overflow. It was stopped in detailed routing,
to leave the cores to this build's own checks, and its database was not
timed.
