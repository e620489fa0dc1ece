.. ==========================================================================
.. release_10.rst
.. Tenth release build, the fabric reset at the pin's fall
.. ==========================================================================

========================
Release Build 10
========================

1. Run
======

Run release-10 was started at 21:58 on a clean clone of the repository at
754c1f8 with an empty build folder, on 8 threads, by one ``make -k -j3
signoff``, and ended at 00:32 with exit 2. It is the first build with the
fabric reset asserted at the fall of ``fabric_rst_n`` (04b8870): the pin is
ANDed with its synchronized copy in `reset_sync`, and its path into the
fabric registers is bounded to 1 ns. The bench's ``reset_fabric`` run holds
the writes cut by a fabric reset (design review case R23).

The partition's ``final.def`` is byte-identical to release-9's, and its
sign-off gave the same figures. The top was built again from synthesis.
Its clock tree stage matched the trial top ``t31`` (same RTL, partition
reused), and the route stage differed from it from global routing on, as
the route is not repeatable across build folders (runs/repeatability.rst
section 7). The top came to the ECO with 48 setup misses (worst -50.7 ps
on ``port_data[428]``), 4 hold and 16 slew misses. The ECO's lines::

    [INFO FLW-0062] 8_eco_start: 48 setup, 4 hold and 16 slew misses
    [INFO FLW-0077] 8_eco: 42 hold cell steps given back on setup misses
    [INFO FLW-0061] 8_eco_r1 func slow: setup -26.3 ps TNS -28.8 ps hold 30.8 ps, 0 slew misses
    [INFO FLW-0061] 8_eco_r2 func slow: setup -0.6 ps TNS -1.7 ps hold 31.8 ps, 0 slew misses
    [INFO FLW-0079] 8_eco: 8_eco_r2 taken, round 2 of 2

Round 1 repaired every miss of the start, but ``port_data[152]``, which had
passed, came out at -26.3 ps, behind a BUFx2 that drives 16.9 fF to the
port register, with both tree-stage HB4xp67 hold cells still on the path.
Round 2 left three ingress registers just short.

The results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-10-partition            SIGNOFF PASS (29 passed, 5 not   setup +12.5 ps, hold
                                applicable)                      +5.0 ps, 23.87 mW, IR
                                                                 0.258%
release-10-top                  SIGNOFF FAIL (27 passed; failed: setup -0.6 ps (SS), hold
                                crossings, slack, record)        +0.2 ps (FF), 128.9 mW,
                                                                 IR 1.427%, 41,910 cells
release-10-checks               one own check misses             flat hold -1.9 ps (FF,
                                                                 one endpoint); flat
                                                                 clock passes
=============================== ================================ ==========================

The verdict lines of the make::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 27 passed; failed: crossings, slack, record; not applicable: frozen, antenna, rebuilt, faults

2. Failures of the Top
======================

The three failed checks and their causes:

* slack: ``setup/func/SS: -0.000564 ns (at least 0), in_valid to
  u_ingress_port/skid_copy[5]_reg/D; 3 of 24667 endpoints miss, by
  0.001657 ns in all``. The ECO's second round left these three
  registers, ``skid_copy[5]``, ``[6]`` and ``[3]`` behind ``in_valid``, at
  -0.56 to -0.53 ps. A third ECO round did not mend them (section 4).
* crossings: ``other/fabric_rst_n: hreadyout_reg, hresp_reg,
  hrdata[*]_reg: matches no crossing``. The entry for the fabric reset's
  asynchronous assertion named three registers by top-level names that the
  netlist keeps under ``u_ahb_slave``. 2cce72b names ``u_ahb_slave.*`` and
  ``u_ahb_bridge.*`` only, and ``signoff run --only crossings`` on
  release-10's build then passed (11 of 11), with the pin's 46 crossings
  into the fabric registers listed with their reason and not verified by
  the tool, and the synchronizer's first stage under the reset scheme.
* record: ``excepted_endpoints 292, recorded as 198`` and ``max_delays_ns
  1.941, recorded as 3.441``. The fabric reset's bound moved from 2.5 ns to
  1 ns and now reaches the fabric registers. ``signoff run --only
  exceptions --record`` on release-10's build wrote the new figures to
  runs/signoff.csv (cb86abe).

The fabric reset's path passes its bound at SS by 122.6 ps
(``fabric_rst_n`` to ``u_ahb_slave/state[0]_reg``, 841 ps against 1 ns
less setup). Three HB4xp67 cells sit on the pin's net ahead of its port
buffer; the tree stage places them for hold in shift and capture, where
the pin is timed from ``shift_clk0`` and reaches every register through
the test-mode bypass.

3. Own Checks
=============

Every own check passes except the flat timing of func mode at FF: hold
-1.9 ps on one endpoint, ``in_data[396]`` into
``u_ingress_port/g_skid_slice[6].skid_slice[12]_reg``, by the mechanism
of runs/release_7.rst section 6 (release-9: -2.1 ps on 14 endpoints). The
flat clock tree check passes at SS with 503.1 to 584.5 ps and 81.4 ps of
skew (release-9: 607.6 ps and 104.2 ps) and at FF with 294.6 to 360.7 ps
and 66.1 ps. The scan chain check, the shift simulation of the hand-off
netlists, BIST on the gate netlists, the reset-x simulation, the shift IR
check, the views' SDC and the floorplan check pass.

4. Third ECO Round (release-10b)
================================

ebdb30f let the ECO run one round beyond its two when the last round left
only setup misses within the 10 ps setup margin. Run release-10b took a
copy of release-10's ``rob_partition`` and ``rob_top`` folders at 00:07,
after the top's finish, and ran ``make -k -j3 signoff`` on a clone at
ebdb30f, pulled to 2cce72b and then cb86abe before its sign-off step. The
content stamps reran the ECO of both levels. The partition's ECO found
nothing to repair. The top's first two rounds gave byte-identical
databases to release-10's, and the third round ran::

    [INFO FLW-0065] 8_eco: 9 cells added, 4 removed, 43 resized or moved, 132 nets changed
    [INFO FLW-0067] 8_eco_r3: 1 setup, 0 hold and 0 slew misses left
    [WARNING FLW-0080] 8_eco_r3: 0 markers, worst miss -0.9 ps against -0.6 ps, 0 slew misses against 0, 8_eco_r2 taken instead

The round mended the three ``skid_copy`` registers and left
``port_data[150]`` at -0.93 ps, after routing every signal net again, so
the stage took the second round and ``8_eco.odb`` was byte-identical to
release-10's. The rule cost half an hour and changed nothing, and b0ce5a8
reverts it. Release-10b's sign-off of the same layout, with the crossing
entry of 2cce72b and the record of cb86abe, failed only the slack check::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The open cause is the ingress port paths, which pass or miss
setup at SS by about a picosecond after each reroute, with two tree-stage
hold cells on the ``in_data`` paths and the input delay counted from a
reference register's late clock.
