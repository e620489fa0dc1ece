.. ==========================================================================
.. release_5.rst
.. Fifth release build of both levels from an empty folder, the ECO crash
.. that stopped it, and the ECO's hold repair that left one setup miss
.. ==========================================================================

=======================
Release Build 5
=======================

1. Run
======

Run release-5 was started at 10:11 on a clean clone of the repository at
807e97b with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``. It built and signed off the partition by 10:54 and routed the
top by 11:48. At 11:55 the top's ECO stage stopped with a segmentation
fault (section 2) and the make ended with exit 2. At 12:44 the clone was
checked out at 587b54c, whose changes after 807e97b are the ECO script
(``repair_design`` ahead of ``repair_timing`` in every round) and
``signoff/pending`` (the top's three rows of release-4 removed), and the
same make went on in the same folder. By the content stamps it ran the
partition's ECO again (its stamp holds ``eco.tcl``; nothing to repair,
``7_route.odb`` passed on), the partition's finish, views and sign-off
(``final.def`` and ``final.v`` byte-identical to release-4's), and the
top's ECO and every stage and check after it. The top's layout up to
``7_route.odb`` is therefore 807e97b's and its ECO and everything after it
587b54c's: this is not one pass at one commit.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-5-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable), twice (before and   +5.0 ps, 23.87 mW, IR
                                after the resume)                0.258%
release-5-top                   SIGNOFF FAIL, 29 passed: only    setup -13.8 ps (SS, one
                                slack fails, on one setup        endpoint), hold +2.3 ps
                                endpoint                         (FF), 128.7 mW, IR
                                                                 1.906%, 41,215 cells
=============================== ================================ ==========================

The verdict lines::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.013796 ns (at least 0), in_data[38] to u_ingress_port/port_data[38]_reg/D; 1 of 24668 endpoints miss, by 0.0138 ns in all

Electrical passes (release-4: one pin over), routing passes with no
marker (release-4: one M2 spacing marker), and lvs and parasitics pass.

2. The ECO Crash
================

The routed top came to the ECO with 11 setup misses at SS (ingress port
registers, worst -15.4 ps on ``port_data[17]``), 18 hold misses at FF
(egress merge high data registers, worst -4.1 ps) and no slew miss: the
shift clock's branch to the fabric clock mux, buffered along the spine
since 375ba53, no longer misses (release-4: 0.3219 ns there). Having no
slew miss, the round skipped ``repair_design``, and ``repair_timing
-setup``, the session's first repair, stopped on its first cell swap::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Probes on copies of the round's input (the ECO script with its start
timing reused, stopped after the setup repair):

=========================================== ====================================
Probe                                       Result
=========================================== ====================================
as in the stage                             the same crash, within 4 minutes
no hold cell trim                           the same crash
trim, without reading the parasitics again  EST-0104, inconsistent parasitics
``repair_timing -skip_vt_swap``             the same crash, on a sizing move
``repair_design`` ahead, as in every        no crash; setup repaired to
earlier ECO run (all had slew misses)       +10.7 ps (estimate), 20 VT swaps
``global_route -start_incremental`` ahead   Tcl: too many nested evaluations in
                                            the hold cell trim
``est::set_parasitics_src placement``       the same Tcl error
after reading the parasitics
=========================================== ====================================

The cause inside the tool was not found. 587b54c runs ``repair_design``
ahead of ``repair_timing`` in every round. On this database it found 31
slew violations by its own estimate and inserted 38 buffers on 29 nets.

3. The Top's ECO
================

Round 1 (587b54c) gave back 8 hold cell steps, inserted 38 buffers by
``repair_design``, resized 17 cells for setup, and repaired 273 hold
endpoints to 12 ps with 270 hold cells; it left one setup miss, no hold
miss and no slew miss. Round 2 left one setup miss of -3.9 ps and two
slew misses, which by the rule of 2366a1f is worse than its start, so the
finish stage took round 1::

    [INFO FLW-0062] 8_eco_start: 11 setup, 18 hold and 0 slew misses
    [INFO FLW-0065] 8_eco: 308 cells added, 0 removed, 268 resized or moved, 1165 nets changed
    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco_r1: 1 setup, 0 hold and 0 slew misses left
    [INFO FLW-0067] 8_eco_r2: 1 setup, 0 hold and 2 slew misses left
    [INFO FLW-0079] 8_eco: 8_eco_r1 taken, round 2 of 2
    [INFO FLW-0091] ECO: worst miss -15.4 to -13.8 ps, slew misses 0 to 0, 0 markers, 8_eco.odb taken

The one miss is a path that had none at the ECO's start. Round 1's hold
repair put an HB4xp67 (``hold16052``, 123.8 ps at SS) on ``in_data[38]``
ahead of the HB4xp67 that the tree stage had put there (``hold8287``,
149.8 ps), and the path then read -13.8 ps at SS in the ECO's extracted
timing and at sign-off alike. The ECO's hold repair, unlike those of the
tree and route stages, kept no setup margin. The ECO script after
release-5 gives it the stages' margin (30 ps at the top); only a trial
of that on this build's routed top has run (section 6).

4. Own Checks
=============

The project's own checks of release-5, from its ``make signoff``:

================================ =============================================
Check                            Result
================================ =============================================
Flat timing, func                setup -7.9 ps at SS on one endpoint: FAIL;
                                 hold at FF passes (release-4: -4.0 ps on the
                                 egress port valid registers)
Flat timing, shift and capture   pass at SS and FF
Flat clock tree, SS and FF       SS: 497.8 to 608.1 ps, skew 110.2 ps: FAIL;
                                 FF: 290.1 to 383.8 ps, skew 93.7 ps: pass
SLVT share                       0% SLVT, 5.9% LVT of 133,259 cells: pass
Utilization                      top 31.4% of the free area, partition 55.3%
                                 of the core with its banks
Scan chains and lockup latches   CHECK SCAN PASS: 48 chains of 849 to 851
                                 flops, 48 lockup latches
Scan shift on the views          979 shifts of 48 chains, 0 failed
BIST on the final netlists       BIST GATES PASS, all 34 macros; on the
                                 views done within 2,574 core cycles
Shift IR at 1.25 times           top 1.446% (VSS), partition 0.238%: pass
Four-state reset                 RESET_X PASS
================================ =============================================

The flat clock's latest sink is ``u_egress_fifo/reserve_pointer[1]_reg``
behind ``clkbuf_leaf_74_clktrunk_top_1_out_regs``. Its input net,
``clknet_4_3__leaf_clktrunk_top_1_out_regs`` (about 40 fF to seven leaf
buffers), takes the late arrival at SS from 471.4 ps at its driver's
output to 602.6 ps at the leaf buffer's output. The routed database ahead
of the ECO, timed with the ECO's start extraction, reads 603.2 ps at that
register and the final one 608.1 ps, so the route stage made the late
leaf, not the ECO. Release-4, whose clock tree stage differs only by the
fabric branch buffers, passed at 574.6 ps. Why the route stage made that
net slow here was not found, and no fix was tried.

5. Not Kept
===========

Release-4's flat hold miss on ``out_ready`` led to a trial of a repair
guard: while hold is repaired, a listed port's minimum input delay is set
20 ps earlier on the same reference register. On four threads from
release-4's ``5_scan.odb`` it put one HB4xp67 behind the ``out_ready``
logic ahead of the nine valid registers (tree stage estimate: hold 86.2 ps
at FF for 22.8, setup into the valid registers +21.2 ps at SS for
+193.8 ps after routing in release-4). Release-5's layout, without it,
read that port's worst hold at +35.7 ps at FF after extraction, and its
flat timing passes hold, so the guard has no build that needs it and was
not committed. A first form of it, a larger hold uncertainty on the clock
pins of the 91 registers that the port reaches, added 485 cells, most on
the egress port's data registers, and was dropped at once.

6. Not Checked
==============

``signoff run --release`` was not run on release-5's partition; its final
DEF and netlist are byte-identical to release-4's, whose partition passed
it.

The ECO's hold repair with a setup margin has been tried only on a copy
of release-5's routed top (ECO trial eco-test-7, runs/eco.rst); no build
from an empty folder has run with it. No build from an empty folder has
yet run at one commit from 2366a1f on.
