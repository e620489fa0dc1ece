.. ==========================================================================
.. release.rst
.. Release build of both levels from an empty folder
.. ==========================================================================

=======================
Release Build 1.0
=======================

1. Run
======

Run release-1 was made on a clean clone of the repository with an empty
build folder, on 8 threads. ``make -k -j3 signoff`` ran at 3d8d01f and
built both levels from synthesis to GDS, the ECO stage included, the
hand-off views, the sign-off command on the partition and the project's
own checks. The top's ECO left its layout worse than it found it (section
2), so the acceptance of an ECO was added to the finish stage at d5a1b60,
and ``make -k -j3 signoff`` ran again on the same folder with the
partition's final files held. By the stage stamps, it reran only the top's
finish, the top's views and the checks. The partition's synthesis ran
again because its design file names a new bench, and gave the same
netlist.

The partition's run failed only its record check, first on the release
latency (18 cycles with the registered table reads, 16 recorded) and then
on the figures of its new bench. It was run again with ``--record`` and
gave SIGNOFF PASS, and ``signoff run --release`` then passed as well. The
top's run failed on electrical and record and was open on slack. It was
run again with ``--record`` and the pending rows of those figures. The
results are listed in the following table.

=============================== ================================ ==========================
Run                             Result                           Main figures
=============================== ================================ ==========================
release-1-partition             SIGNOFF PASS with ``--release``  setup +17.7 ps, hold
                                (29 passed, 5 not applicable)    +4.7 ps, 23.8 mW, IR
                                                                 0.358%, 22,061 cells
release-1-top                   SIGNOFF FAIL: electrical and     setup -15.3 ps, hold
                                record fail, slack open, 27      +0.9 ps, 128.6 mW, IR
                                passed                           1.905%, 41,706 cells
own checks                      flat timing and clock skew fail, see the README
                                the rest pass
=============================== ================================ ==========================

2. ECO of the Top
=================

The ECO stage found 3 setup misses (worst -15.2 ps, the scan inputs into
partition 1 in func) and 33 slew misses on the routed top, and added 307
cells. After it routed every net again from its guides (0 markers), its
own timing read 149 setup, 2 hold and 147 slew misses::

    [INFO FLW-0062] 8_eco_start: 3 setup, 0 hold and 33 slew misses
    [INFO FLW-0065] 8_eco: 307 cells added, 0 removed, 12 resized or moved, 560 nets changed
    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco: 149 setup, 2 hold and 147 slew misses left

The worst path, from ``u_partition0/out_data[6]`` into
``u_egress_merge/merge_low_data[6]_reg``, missed setup by 1,750.5 ps. Its
new repair buffer ``u_egress_merge/wire18801`` drove 94.7 fF and the
partition pin 109.3 fF with a slew of 1.77 ns, so the buffer stood far
from the net it was to split. With every other cell locked, legalization
found no room for it near the spine. A later run of the stage found the cause in
the incremental global route, which detoured the changed nets (ECO on the
Routed Top, section 5): the net from the partition pin to that buffer had
114 guides. The finish stage now takes the ECO's
database only if it leaves no miss worse than it found and no more slew
misses, and otherwise the routed database::

    [INFO FLW-0091] ECO: worst miss -15.3 to -1750.5 ps, slew misses 33 to 147, 7_route.odb taken

On the top of d31c321, where the same stage met every setup and slew
miss, the rule takes the ECO's database (-12.4 to -2.7 ps, 44 to 0 slew
misses). The release top is therefore the routed top without the ECO. The
partition's ECO found nothing to repair and passed its database on.

3. Figures Before and After
===========================

The release figures are set against those of d31c321 in the following
table.

================================ ======================= =======================
Figure                           d31c321                 release-1
================================ ======================= =======================
Top setup, func SS               -12.4 ps (ingress)      -15.3 ps (scan inputs)
Top hold, every mode, FF         -3.2 ps                 +0.9 ps
Top slew misses                  44, 0.363 ns            33, 0.383 ns
Top mutants                      25 of 30                26 of 30
Partition setup, hold            +12.8 ps, +2.1 ps       +17.7 ps, +4.7 ps
Partition mutants at a release   not run                 27 of 30
Flat insertion, SS               459.0 to 590.7 ps       448.3 to 564.2 ps
Flat skew, SS                    131.8 ps                115.8 ps
Flat func setup, hold            -2.2 ps, -4.3 ps        -33.7 ps, -2.6 ps
Flat shift and capture hold      -19.0 ps                passes
Top cells placed                 35,908                  41,706
Top IR drop, workload            1.79%                   1.905%
================================ ======================= =======================

The top's growth comes from the two lookup stages of the new RTL (25,829
cells at synthesis against 23,867) and from its repairs. The flat setup
miss is the top's scan-input miss read through the partition's own
registers.

4. Not Checked
==============

The ECO was not run a second time on the release top, and no limit on the
displacement of its new cells was tried. The top's views and checks ran
on its layout once; the shift and BIST simulations of the hand-off
netlists (``make views-sim``) were not run on the release build.
