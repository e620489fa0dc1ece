.. ==========================================================================
.. release_11.rst
.. Eleventh release build, the ingress port paths given structural slack
.. ==========================================================================

========================
Release Build 11
========================

1. Cause of Release-10's Miss
=============================

Release-10's top missed setup at SS by 0.6 ps on three ``in_valid`` skid
copies, and had ``port_data[377]`` at +1.6 ps and the ``out_ready``
registers of the egress FIFO at +1.8 ps. Probes of release-10's sign-off
database (the sign-off session's libraries, database, parasitics and
constraints, with report commands of their own) read:

* ``in_valid`` reaches the skid copies, the beat count, ``skid_valid``,
  ``port_valid`` and ``in_ready`` through four gates and a buffer tree.
  These registers were aimed 25 ps before the mean with the data registers
  (their early SS clock 469.0 ps, against the reference register's late
  557.4 ps), although their own paths had 279 ps (skid copies) and 147 ps
  (the others) to spare at SS and their hold 19 to 22 ps at FF.
* Each ``in_data`` pin feeds its skid register straight and its port
  register through an AO21. The tree stage's hold repair put one HB4xp67
  on the pin's net for both loads, and the route stage's hold repair a
  second one ahead of it on 250 pins, for skid registers a few picoseconds
  short at its estimate. ``in_data[377]``: skid register hold +64.1 ps at
  FF, port register hold +108.2 ps at FF and setup +1.6 ps at SS; on
  ``in_data[396]``, with one HB4xp67, the port register had +158.1 ps of
  setup.
* The ``out_ready`` paths (budget 470 ps outside) reach 80 read select and
  entry registers along the FIFO through a buffer tree. Those registers'
  own paths had 97.7 ps to spare at SS, the ``out_data`` outputs 142.8 ps,
  and the ``out_valid`` copies stood 22.7 ps after the mean at FF.

2. Changes and Trials
=====================

* edcf497: ``in_valid`` left out of the registers aimed early, and the
  tree stage splits each ingress data pin ahead of hold repair into a
  delay branch to its skid register and a BUFx4 branch to the rest
  (``hold_split``, cts.tcl).
* Trial t32 ran edcf497's clock tree stage on release-10's scanned top
  (6 threads, outside make): all 512 pins split, but 102 skid branches
  were short at the tree stage together with their port branches, and
  hold repair put an HB4xp67 on the pin ahead of both. It was stopped in
  the route stage.
* 96f5c6a: two HB4xp67 in the skid branch, and the ``out_ready`` registers
  aimed 10 ps after the mean. Trial t33 (same input, 6 threads): no pin
  with delay ahead of both branches, 76 port branches with an HB4xp67 of
  their own; tree stage setup +10.3 ps at SS (release-10: +2.2 ps), global
  route +9.4 ps (-2.1 ps), detailed route +23.1 ps (+0.9 ps). Its ECO
  started with 0 setup, 36 hold and 2 slew misses and left 2 slew misses
  (worst 8.9 ps over), so it was not carried further.

3. Run
======

Run release-11 was started at 02:59 on a clean clone at 96f5c6a with an
empty build folder, on 8 threads, by one ``make -k -j3 signoff``, and
ended at 05:39 with exit 2. The partition's ``final.def`` is
byte-identical to release-10's. The top's clock tree stage gave the same
figures as trial t33. The top came to the ECO with no setup or hold miss
and 35 slew misses::

    [INFO FLW-0062] 8_eco_start: 0 setup, 0 hold and 35 slew misses
    [INFO FLW-0067] 8_eco_r1: 0 setup, 1 hold and 0 slew misses left
    [INFO FLW-0067] 8_eco_r2: 2 setup, 0 hold and 0 slew misses left
    [WARNING FLW-0080] 8_eco_r2: 0 markers, worst miss -2.5 ps against -0.1 ps, 0 slew misses against 0, 8_eco_r1 taken instead
    [INFO FLW-0091] ECO: worst miss 0.0 to -0.1 ps, slew misses 35 to 0, 0 markers, 7_route.odb taken

Round 1 mended every slew miss but left
``u_egress_merge/merge_high_data[247]_reg`` 0.1 ps short of hold at FF (it
had +3.0 ps at the start; every round routes all signal nets again).
Round 2 mended it and left ``out_ready`` 2.5 ps short of setup into
``u_egress_fifo/read_select[2]_reg``. The finish stage compares the worst
miss first, so it took the routed database with its 35 slew misses. The
sign-off verdicts::

    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's timing passed (setup +6.5 ps at SS, hold +0.8 ps at FF in every
mode); slack failed only because nothing failed under the pending row
``rob_top:slack``, and electrical on the 35 slew pins (worst
``u_egress_merge/merge_low_data[392]_reg/SI``, 0.3372 ns against 0.32 ns).
Every own check passed, flat func hold at FF included.

4. Mend Stage and the Run Carried On
====================================

4d4fbbb adds a stage between the ECO and finish (mend.tcl): where the
ECO's taken round leaves only hold misses, it puts delay cells at their
pins with every other cell locked, routes only the nets whose pins
changed, times every mode and corner again, and takes the result only if
it is better and routes clean. On a copy of release-11's ECO database
(run mend-test-1)::

    [INFO FLW-0106] 8_mend: u_egress_merge/merge_high_data[247]_reg/D, hold -0.1 ps, setup 232.7 ps: 2 HB1xp67_ASAP7_75t_R
    [INFO FLW-0108] 8_mend: 2 delay cells on 1 endpoints, 3 nets routed again, 0 routing markers
    [INFO FLW-0109] 8_mend: 0 setup, 0 hold and 0 slew misses left, worst 0.0 ps against -0.1 ps

5593b20 removes the rows ``rob_top:slack`` and ``flat_timing`` from
``signoff/pending``. Release-11 was carried on at 06:13 in the same folder
at 5593b20 by ``make -k -j3 signoff``. The content stamps reran the
partition's new mend stage (nothing to mend), its finish, views and
sign-off. The partition's finish writes a new GDS with the time in its
header, and the GDS is an input of every top stage, so the top was built
again from its clock tree stage.

5. End of the Carried-On Run
============================

The carried-on run's log was last read at 07:10, while its top was in its
last stages. Its build folder and log were no longer on the machine when
work resumed, so its end and its verdicts were never read. It is not a
finished run, and no figure of it is given anywhere. Release-11's first
run (section 3) is its last finished one, and it was built at 96f5c6a,
without the mend stage. The next release build, release-12, is one
``make signoff`` from an empty folder at a commit that holds the mend
stage (:doc:`release_12`).
