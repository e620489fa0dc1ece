.. ==========================================================================
.. release_8.rst
.. Eighth release build, the ECO's slew repair on its own global route
.. ==========================================================================

=======================
Release Build 8
=======================

1. Run
======

Run release-8 was started at 10:02 on a clean clone of the repository at
7a9a700 with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``, and ended at 12:09 with exit 2. It differs from release-7's
second commit (8bebae2) only in the top's ECO (section 2). Three targets
failed: the top's sign-off, the flat timing at FF in func mode and the flat
clock tree check at SS. Every other target passed, among them the hand-off
views with their SDC read back, the scan and BIST simulations on the
hand-off netlists, the scan chain check, the reset-x simulation, the shift
IR check and the floorplan check of both final layouts.

The partition's ``final.odb`` is byte-identical to release-7's (its ECO
found nothing to repair). The top's route stage report is identical to
release-7's, and its ECO started from the same figures (0 setup, 4 hold
and 3 slew misses by extracted timing).

The results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-8-partition             SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable)                      +5.0 ps, 23.87 mW, IR
                                                                 0.258%
release-8-top                   SIGNOFF FAIL (29 passed, failed: setup +9.2 ps (SS), hold
                                electrical, on the pending row   +4.7 ps (FF), 128.8 mW,
                                alone)                           IR 1.427%, 41,925 cells
electrical-rel8                 PASS (19 of 19), the electrical  worst slew 0.313 ns at SS
                                check alone at 10a1c80           (limit 0.32 ns)
release-8-checks                two own checks miss              flat hold -2.1 ps (FF),
                                                                 flat clock 607.6 ps and
                                                                 skew 104.2 ps (SS)
=============================== ================================ ==========================

The verdict lines::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's one failed item is the pending row of release-7, under which
nothing failed any more::

    pending/slew/*/SS  nothing fails under the pending row rob_top:electrical:slew/*/SS: remove the row

Every slew, capacitance and port-buffer item of the electrical check
passed, the worst slew at SS being 0.313 ns at
``u_egress_merge/merge_low_data[390]_reg/SI`` against 0.32 ns. The row
was removed at 10a1c80, which changes only ``signoff/pending``, and the
electrical check alone was run again on release-8's build at that commit
(run electrical-rel8): 19 of 19 items passed. That run is not a
sign-off of the top, since it ran one check; release-9 rebuilds the top
from an empty folder at 10a1c80.

2. The ECO's Slew Repair on Its Own Global Route
================================================

Release-7's one slew pin at SS was ``u_egress_fifo/place3195/A``, on the
net ``u_egress_fifo/_06557_`` from an AND3x1 in the hub at (156.9, 109.9)
um to a BUFx3 at (215.8, 117.7) um, 67 um away. Extracted at the start of
the ECO it carried 13.4 fF with a slew of 224 ps, and after the ECO's
first round 19.8 fF and 325 ps. The ECO routes every signal net again
(release-7, section 4), and the repairs ahead of it had read the route
stage's shorter wire.

At 7a9a700 the ECO estimates parasitics from its own global route, runs
``repair_design`` to its slew margin on those guides, legalizes only the
cells that it adds with every other cell locked, routes their nets
incrementally, frees the kept clock wires beside them and checks the
overflow again before detailed routing. From release-8's ECO::

    [INFO FLW-0062] 8_eco_start: 0 setup, 4 hold and 3 slew misses
    [INFO FLW-0071] 8_eco: global routing overflow 0 (limit 20)
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
    [INFO FLW-0081] 8_eco: 4 cells added or resized for slew on the stage's global route
    [INFO FLW-0082] 8_eco: legalization moved them up to 0.5 um; 3 clock network nets beside them routed again
    [INFO FLW-0083] 8_eco: global routing overflow 0 after the slew repair (limit 20)
    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco_r1: 0 setup, 0 hold and 0 slew misses left
    [INFO FLW-0079] 8_eco: 8_eco_r1 taken, round 1 of 2

Round 1 left nothing to repair, so the second round, which in release-7
left a short at ``u_partition2``'s edge pins, did not run. The ECO's
slack after round 1 was +9.2 ps (setup, func, SS), +4.7 ps (hold, func,
FF) and +7.9 ps (hold, shift and capture, FF), and the top's sign-off
gave the same setup and hold figures.

Trial eco-slew-1 had run the same ECO by hand, at 8 threads, on a copy of
release-7's routed top before the commit: 2 slew violations found on the
guides, 4 buffers on 2 nets, 0 markers, round 1 taken, setup +9.2 ps and
hold +4.7 ps. A sign-off run of its slack, electrical, routing,
parasitics and clocks checks passed all but the pending row, as in
release-8.

3. Own Checks and Open Items
============================

The own checks' figures are listed in the following table.

=============================== ==========================================
Check                           Result
=============================== ==========================================
Flat timing, func               setup +12.5 ps (SS); hold +30.6 ps (SS),
                                -2.1 ps at FF on 14 ingress skid
                                registers (miss, TNS -9.1 ps)
Flat timing, shift and capture  hold +7.6 ps (FF), +34.0 ps (SS)
Flat clock tree, SS             insertion 503.4 to 607.6 ps, skew
                                104.2 ps (miss, limits 600 ps and 100 ps)
Flat clock tree, FF             insertion 294.9 to 370.0 ps, skew 75.1 ps
Scan chains                     48 chains of 849 to 851 flops, spread
                                0.24%; 979 shifts of 48 chains, 0 failed
BIST on the gate netlists       all 34 macros within 2,574 core cycles
Threshold flavours              133,969 cells, 0% SLVT, 6.0% LVT
Shift IR drop at 1.25 times     top 1.089% (VDD), 1.139% (VSS)
Utilization                     top 31.7% of the free area, partition
                                55.3% of the core
Floorplan                       pass at both levels, the top's figures as
                                in release-7 (section 5 there)
=============================== ==========================================

The flat hold miss has the cause given for release-7 (section 6 there):
the ingress port's input delay counts from a register inside
``u_partition1``, whose early clock in the flat netlist is earlier than
the skid registers' late clock, so the port's hold need in the flat
netlist exceeds what the top's sign-off with the partition's views sees
(+4.7 ps there). The worst endpoint is
``u_ingress_port/g_skid_slice[3].skid_slice[27]_reg/D``.

The flat clock's latest sink at SS is now
``u_egress_merge/merge_high_data[395]_reg`` at 607.6 ps (604.0 ps in
release-7); the top's registers span 526.2 to 607.6 ps and the
partitions' 503.4 to 565.7 ps. At FF the check passes.

Neither flat miss was mended in this build. The top's sign-off has no
pending row at 10a1c80.
