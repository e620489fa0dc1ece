.. ==========================================================================
.. release_12.rst
.. Twelfth release build, the first signed off with the fabric reset mend
.. ==========================================================================

========================
Release Build 12
========================

1. Run
======

Run release-12 was started at 02:45 on a clean clone at 84f614c with an
empty build folder, on 8 threads, by one ``make -k -j3 signoff``, and
ended at 06:22 with exit 0, in one pass. 84f614c holds the fabric reset
mend (04b8870), the ingress pin split and port offsets of 96f5c6a and the
mend stage of 4d4fbbb; after 4d4fbbb it changes only ``signoff/pending``
(emptied in 5593b20) and run records.

2. Partition
============

The partition's ECO and mend stages found no miss and passed the routed
database on::

    [INFO FLW-0062] 8_eco_start: 0 setup, 0 hold and 0 slew misses
    [INFO FLW-0104] 8_mend: nothing that delay cells mend, 8_eco.odb passed on
    [INFO FLW-0091] ECO and mend: worst miss 0.0 to 0.0 ps, slew misses 0 to 0, 0 markers, 8_mend.odb taken

Its sign-off figures are those of release-3 to release-11: setup +12.5 ps
at SS (``u_ingress_buffer/read_select[0]_reg`` to
``u_write_rotator/write_data[337]_reg``), hold +5.0 ps at FF, worst slew
0.2985 ns, port register skew 11.6 ps, 23.87 mW, IR drop 0.258%, 23,011
placed cells, 4,330.0 um2.

3. Top
======

The top's clock tree, route and ECO gave the same figures as release-11's
first run (section 3 of :doc:`release_11`). The ECO's first round left one
hold miss, its second round two setup misses, so the first round was
taken; the mend stage then mended the hold miss with two delay cells::

    [INFO FLW-0062] 8_eco_start: 0 setup, 0 hold and 35 slew misses
    [INFO FLW-0067] 8_eco_r1: 0 setup, 1 hold and 0 slew misses left
    [INFO FLW-0067] 8_eco_r2: 2 setup, 0 hold and 0 slew misses left
    [WARNING FLW-0080] 8_eco_r2: 0 markers, worst miss -2.5 ps against -0.1 ps, 0 slew misses against 0, 8_eco_r1 taken instead
    [INFO FLW-0106] 8_mend: u_egress_merge/merge_high_data[247]_reg/D, hold -0.1 ps, setup 232.7 ps: 2 HB1xp67_ASAP7_75t_R
    [INFO FLW-0108] 8_mend: 2 delay cells on 1 endpoints, 3 nets routed again, 0 routing markers
    [INFO FLW-0109] 8_mend: 0 setup, 0 hold and 0 slew misses left, worst 0.0 ps against -0.1 ps
    [INFO FLW-0091] ECO and mend: worst miss 0.0 to 0.0 ps, slew misses 35 to 0, 0 markers, 8_mend.odb taken

These are the lines of run mend-test-1 on a copy of release-11's ECO
database (section 4 of :doc:`release_11`).

4. Verdicts
===========

::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top figures of run release-12-top:

* Setup +12.8 ps at SS in func mode, ``descriptor_data[10]_reg`` to
  ``u_ingress_distribute/port_stall[5]_reg``; at TT and FF the worst path
  is ``out_ready`` to ``u_egress_fifo/read_select[2]_reg`` (+138.0 ps and
  +200.6 ps).
* Hold +1.0 ps at FF in func mode, ``u_partition2/out_data[277]`` to
  ``u_egress_merge/merge_low_data[277]_reg``; shift and capture +3.5 ps at
  FF.
* Worst slew 0.3023 ns at SS (``u_egress_fifo/place3301/A``) against
  0.32 ns, 0 pins over in every mode and corner; worst capacitance 10.7 fF
  against 23.04 fF.
* Port register skew of ``core_clk`` 36.4 ps at SS (limit 47.05 ps), of
  ``fabric_clk`` 5.3 ps.
* 128.94 mW at the workload, static IR drop 1.427% (VSS).
* 42,577 placed cells, 7,597.0 um2 of cells, 0 router violations, DRC and
  LVS clean.
* Bench 17 of 17, lines 98.1%, branches 97.9%, mutants 26 of 30 and 18 of
  20; 16.0 residues per cycle in and out, release latency 18 cycles.

After the make, ``signoff run --release`` on the same build, each level
with a folder of its own (runs release-12-part-release and
release-12-top-release), read::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5. Own Checks
=============

Every own check in ``make signoff`` passed on this build:

* Flat timing (both netlists, per copy parasitics): func setup +12.5 ps at
  SS, func hold +2.4 ps at FF; shift and capture hold +3.5 ps at FF
  (release-9's miss: func hold -2.1 ps at FF).
* Flat clock tree of ``core_clk``: SS 500.5 to 594.3 ps, skew 93.7 ps
  (limits 600 ps and 100 ps; release-9's miss: 607.6 ps, 104.2 ps); FF
  292.2 to 370.7 ps, skew 78.5 ps.
* Scan: 48 chains of 849 to 851 flops, 979 shifts with no failure, on the
  layout and on the hand-off netlists.
* BIST of all 34 macros on the gate netlists within 2,574 core cycles, and
  the stuck bit of the fault case reported.
* SLVT share 0%, LVT 6.0% of 134,621 cells.
* Shift IR drop at 1.25 times shift power: top 1.139% (VSS), 1.089% (VDD);
  partition 0.238% (VSS), 0.213% (VDD).
* Utilization: top cells and taps 32.0% of the free area, 78.2% of the core
  with the macros; partition 45.0% and 55.3%.
* Floorplan: 0 of 1,252 top pins and 0 of 1,090 partition pins off their
  edge, no plain channel, and the partitions in their planned places.
* Hand-off views of both levels with each SDC read back, the bad SDC case
  seen to fail, and the reset-x check (0 unknown samples).

6. Weaknesses
=============

* The ECO's rounds route every signal net again, so a round can leave a
  miss on a path that passed before it (here
  ``u_egress_merge/merge_high_data[247]_reg``, +3.0 ps at hold before the
  ECO and -0.1 ps after its first round); here the mend stage closed it. The mend stage passes on a database with
  a setup or slew miss unchanged, since delay cells mend neither.
* The partition's finish stage writes a GDS with the time in its header, so
  its content differs at each run and every top stage runs again after it.
  A run from an empty folder is not affected.
* The top's route is not repeatable across build folders whose paths differ
  in length (section 7 of :doc:`repeatability`); release-11 and release-12,
  in folders of the same length, gave the same figures.
