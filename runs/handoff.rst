.. ==========================================================================
.. handoff.rst
.. Hand-off views and simulations on the builds of d31c321 and release 1.0
.. ==========================================================================

=================================
Hand-off Views of d31c321
=================================

1. Run
======

The hand-off views of both levels were written by ``make views`` into a copy
of the build of d31c321 (handoff-1). The copy's stage stamps matched the
checkout, so ``make`` ran no flow stage, and every view was read from the
final database, netlist, parasitics and layout of each level. The
partition's LEF and Liberty views are those that the top was built against.
The top's LEF and its Liberty views at SS, TT and FF took one openroad
session each, and each of the six SDC files another. The run that wrote the
top's views and SDC files and read all six back took 7 min 37 s on three
cores.

The top's Liberty views had to be written from constraints without driving
cells, as the partition's are, because ``write_timing_model`` counts the
clock port's driving cell into every arc. The top's own constraints are
read by the flow and the sign-off, so the hand-off reads them through
``constraints/rob_top_views.sdc``, which skips their ``set_driving_cell``.

2. Constraints
==============

Each SDC was written by ``write_sdc`` after the level's constraints were read
in one mode on the final database with its parasitics at SS, TT and FF. Each
file was then read back by ``sta`` on the hand-off netlist, where any error
or warning fails the check. A first trial file that named a missing
register as ``-reference_pin`` stopped the reader with ``Error 130``. The
committed bad case names a misspelt port, which the reader skips with a
warning only, and ``make views`` reads it first and requires it to fail.
The results are listed in the following table.

============================== ====== =======================================
File                           Result Clocks, worst setup slack without
                                      parasitics
============================== ====== =======================================
``tests/cases/views_bad.sdc``  fail   ``Warning 366``, port ``in_vaild`` not
                                      found, as required
``rob_partition_func.sdc``     pass   ``clk``, +103.9 ps
``rob_partition_shift.sdc``    pass   ``clk``, +1,668.0 ps
``rob_partition_capture.sdc``  pass   ``clk``, +1,668.0 ps
``rob_top_func.sdc``           pass   ``core_clk``, ``fabric_clk``, +125.3 ps
``rob_top_shift.sdc``          pass   ``test_clk``, ``shift_clk0`` to
                                      ``shift_clk3``, 0.0 ps
``rob_top_capture.sdc``        pass   ``test_clk``, ``shift_clk0`` to
                                      ``shift_clk3``, 0.0 ps
============================== ====== =======================================

In functional mode the top's files name
``u_egress_fifo/g_entry[0].g_slice[4].data_slice[11]_reg`` for ``core_clk``
and ``u_ahb_bridge.u_core_reset_sync.stage1_reg`` for ``fabric_clk`` as the
reference registers of the port budgets. The sign-off, one session for each
corner, named other registers for ``core_clk`` at every corner and for
``fabric_clk`` at TT and FF, each nearest the mean at its own corner.

3. Clock Insertion
==================

The sessions of the top's Liberty views also measured the core clock's
insertion from the pin, with the pin driven by a BUFx4 as in the
constraints. The mean of the top's registers was 516.0 ps at SS, 386.9 ps at
TT and 312.6 ps at FF, against the sign-off's 517.2, 387.7 and 313.2 ps in
signoff-top-full-2. The figures by port group are given in the Beaminster-ROB
Integration Notes, section 1.1.

The Liberty view's minimum clock tree path of ``core_clk`` stops at the
partitions' ``clk`` pins (213.7 ps at SS) and leaves out the partitions' own
trees, so it reads far below the earliest flop or macro pin (459.0 ps at SS
in the flat clock tree check). The views are handed over as the tool wrote them, and the integration notes say
so.

4. Simulations on the Views
===========================

``make views-scan-sim`` and ``make views-bist-sim`` ran on the hand-off
netlists and the chain records in the views folder. The shift script had
cell models for the stitched netlists only, while the final netlists also
hold the clock gates ``ICGx4`` and ``ICGx8DC``, fillers and decaps. It now
writes the clock gate model for every drive and empty modules for the
physical cells, as the BIST script does. The summary lines were these::

  build 235 s, run 2 s
  957 shifts of 48 chains, 0 failed
  SCAN SHIFT PASS

  run all_pass: 1 s,
    BIST done within 2574 core cycles
    STATUS 0000000d, expected 0000000d
    BIST_BANKS 00000000, expected 00000000
  run one_fault: 0 s, +macro_fault=u_partition2*gen_bank5*u_macro:17:1 ...
    BIST done within 2574 core cycles
    STATUS 00000005, expected 00000005
    BIST_BANKS 00200000, expected 00200000
  BIST GATES PASS

The chains read 827 to 829 flops, with 20, 22 and 6 chains of each length.
With the top's record of chain 5 shortened by one flop, the shift
simulation failed on that chain alone, as it must::

  mismatch chain 5 shift 827: scan_out 0, expected 1
  957 shifts of 48 chains, 1 failed
  SCAN SHIFT FAIL

The results before and after are listed in the following table.

============================== ============================= =============================
Item                           Before                        After
============================== ============================= =============================
Top LEF and Liberty            None                          LEF, SS, TT and FF
Hand-off SDC                   Sign-off constraints, which   Plain SDC of each mode, read
                               need the sign-off's script    back by ``sta``
Parasitics                     One SPEF for each level       The same, stated to serve
                                                             every corner
Shift simulation netlists      Stitched only                 Stitched or hand-off
BIST simulation netlists       Final netlists in the build   The same, or the views folder
============================== ============================= =============================

5. Simulations on the Release 1.0 Views
=======================================

The two simulations ran again on the hand-off netlists and chain records
of the release build of ecaeeda (rel-views-sim-1), with the scripts of
that checkout. The summary lines were these::

  build 186 s, run 4 s
  979 shifts of 48 chains, 0 failed
  SCAN SHIFT PASS

  run all_pass: 1 s,
    BIST done within 2574 core cycles
    STATUS 0000000d, expected 0000000d
    BIST_BANKS 00000000, expected 00000000
    BIST_TABLES 00000000, expected 00000000
  run one_fault: 0 s, +macro_fault=u_partition2*gen_bank5*u_macro:17:1 ...
    STATUS 00000005, expected 00000005
    BIST_BANKS 00200000, expected 00200000
  BIST GATES PASS

The release chains hold 979 shifts in place of 957, because the release
top has more flops after the registered table reads. ``make signoff`` now
runs both simulations after the views are written.

6. Not Checked
==============

The Liberty views were not compared with flat timing of the same build, and
the read-back check proves that each SDC reads, not that it times as the
sign-off does. How far each file's reference register stands from the mean
at each corner was not measured. The GDS, netlists and SPEF are copies of the files that the
sign-off runs of d31c321 judged, and were not judged again. The switching
of ``scan_en`` between shift and capture is not timed by the constraints.
