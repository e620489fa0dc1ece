.. ==========================================================================
.. integration.rst
.. Notes for integrating Beaminster-ROB into the chip
.. ==========================================================================

================================
Beaminster-ROB Integration Notes
================================

Beaminster-ROB is delivered as one hard block, `rob_top`, which contains four
placements of the hardened partition `rob_partition`. The accelerator carries
eight of these blocks, one for each key-switch pipeline. The NTT unit drives
the ingress stream on the west edge, basis extension takes the egress stream
on the east edge, the AHB-Lite fabric connects on the north edge and the test
pins lie on the south edge. Ports, registers and behaviour are given in the
Beaminster-ROB Interface document. A figure below is measured where the run
that gave it is named, and planned otherwise.

Every measured figure below comes from the twelfth release build (run
release-12, Release 1.4, commit 84f614c): one ``make signoff`` from an
empty folder on a clean clone, in which both levels read SIGNOFF PASS in
every mode and every one of the project's own checks passes. That sign-off
holds for release-12's build only. A build of a later commit with the
same flow, in another folder, failed the top's slew at SS and its area
record, because the top's route differs between build folders. The
current flow, which mirrors cells with its own procedure, took the
partition through sign-off (release-14) but not the top, whose sign-off
failed on slack, slew and the record of hold slack, on the route stage's
database, after the top's ECO left one router short at a partition edge.
The block is therefore not signed off at the current commit, and the
figures below are release-12's, not those of a build of the current
flow.

1. Clocks
=========

The block has three clock inputs, listed in the following table. The four
shift clocks are made inside the block from ``test_clk`` and need no pins.

============== ========== ============================= =======================
Clock          Frequency  Source                        Relation
============== ========== ============================= =======================
``core_clk``   1.06 GHz   Core clock of the pipeline,   Common to the NTT and
                          941 ps                        basis-extension units
``fabric_clk`` 400 MHz    AHB-Lite fabric clock         Asynchronous to
                                                        ``core_clk``
``test_clk``   400 MHz    Tester                        Used only in test mode
============== ========== ============================= =======================

Both ``core_clk`` and ``fabric_clk`` must run during either reset. In
functional mode ``test_clk`` may be stopped. In test mode the block uses only
``test_clk``, and ``core_clk`` and ``fabric_clk`` are held low.

The core clock is timed at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner for hold, with 30 ps of setup and 8 ps of hold
uncertainty. The specification's insertion limit is 600 ps from the
``core_clk`` pin to every flop and macro clock pin at SS, with every sink
within 100 ps of the others.

1.1 Core clock insertion
------------------------

The insertion of ``core_clk`` is listed below as release-12-top's
sign-off reads it, one session for each corner. The pin is driven by a
BUFx4, as in the constraints, and every figure counts from the pin and is
the mean of the early and late arrival at a register's clock pin with the
5% derates, as the sign-off takes it. The figures are listed in the
following table, in ps, each group as its lowest to highest register and,
in brackets, its average.

======= ============== ==================== ================== ====================
Corner  Mean of the    Ingress data         ``in_valid``       Egress port
        11,002 top     registers (1,040)    registers (32)     registers (537)
        sinks
======= ============== ==================== ================== ====================
SS      522.5          486.6 to 519.4       517.5 to 533.0     517.0 to 559.0
                       (498.7)              (524.7)            (532.0)
TT      391.1          366.0 to 388.9       386.9 to 401.6     389.0 to 426.4
                       (374.6)              (393.8)            (400.2)
FF      315.7          293.4 to 314.1       312.0 to 326.1     315.1 to 349.3
                       (303.3)              (318.7)            (324.2)
======= ============== ==================== ================== ====================

The port budgets of section 3 count from the mean of the top's registers.
The NTT and basis-extension units therefore balance their own interface
registers to 522.5 ps at SS and 315.7 ps at FF after the ``core_clk`` pin of
each block. The tree aims the port and skid registers that ``in_data`` and
``in_tag`` reach 25 ps ahead of the rest, and at SS they stand 23.8 ps
ahead of the mean on average. The registers that ``in_valid`` reaches are
aimed at the mean, and those of the egress FIFO that ``out_ready`` reaches
10 ps after it. The egress port registers stand 9.4 ps after the mean on
average at SS, and up to 36.5 ps after it.

The flat clock tree check of the same build reads the latest arrival at
the 40,678 flop and 66 macro clock pins as 500.5 to 594.3 ps at SS, a skew
of 93.7 ps, within the specification's limits of 600 ps and 100 ps. The
earliest sinks are bank clock pins of ``u_partition3`` and the latest is
``u_egress_port/valid_copy[6]_reg``. The top's own sinks arrive 518.2 to
594.3 ps, and the partitions' sinks 500.5 ps (``u_partition3``) to
566.6 ps (``u_partition0``). At FF the same check reads 292.2 to 370.7 ps,
a skew of 78.5 ps.

The Liberty views of the top give the insertion as clock tree paths without
derate. In the views of release-12, at SS the maximum is 560.0 ps on the
rising edge and 627.2 ps on the falling edge. The minimum on the rising
edge, 199.4 ps at SS, 152.0 ps at TT and 124.4 ps at FF, stops at the
partitions' ``clk`` pins and leaves out the partitions' own trees, so it is
not the earliest sink of the block.

2. Resets
=========

Both resets are active low and asynchronous at the pins, and each is
synchronized in its own clock domain. Their minimum lengths are listed in the
following table.

================ ============================================ ====================
Reset            Minimum length                               Domain cleared
================ ============================================ ====================
``core_rst_n``   16 ``core_clk`` cycles and 4 ``fabric_clk``  Every core register,
                 cycles                                       the partitions,
                                                              slots, pipelines,
                                                              ``CONTROL``, status
                                                              and BIST
``fabric_rst_n`` 4 ``fabric_clk`` cycles                      AHB-Lite slave and
                                                              the fabric half of
                                                              the bridge
================ ============================================ ====================

The two resets may be asserted and released in any order, and each may be
asserted alone. A fabric reset alone does not disturb ingress or egress
traffic. Its fall resets the fabric registers at a ``fabric_clk`` edge no
later than the first one that comes 1 ns or more after it, and ``hreadyout``
is low from that edge until one cycle after the fabric domain leaves reset.
A write whose data phase is cut by the fall is either not performed or
performed with the data driven before the fall. A core reset alone ends
every AHB-Lite transfer to the block with ERROR while it lasts and ends a
running BIST. The macros keep their contents through both resets. In test
mode each reset bypasses its synchronizer and is timed like a data input on
``shift_clk0`` (section 6.3).

The following sequence brings the block up. Both clocks run while both resets
are asserted for at least their minimum lengths, and the resets are then
released. The AHB-Lite master is reset by ``fabric_rst_n`` with the block.
The first address phase to the block after ``fabric_rst_n`` rises must not
end before the third rising edge of ``fabric_clk`` after the rise, unless the
bus routes the block's ``hreadyout`` to its ``hready``, which then holds the
transfer until that edge. A transfer
started within 2 ``core_clk`` and 4 ``fabric_clk`` cycles of the rise of
``core_rst_n`` may end with ERROR, and software then repeats it. Software
programs the descriptor and schedule tables and sets ``CONTROL.ENABLE``, and
``in_ready`` can rise from then on.

3. Ports and Budgets
====================

Every input is captured by a register beside its pin, and every output is
driven by one, with no combinational path through the block. The pins lie on
the edges and layers listed in the following table, as read from the top's
final layout of release-12. Positions are measured along the edge from the
die's lower left corner, and every signal pin is 0.24 um deep.

====== ===== ============= =================== ===============================
Edge   Pins  Layers        Span (um)           Ports, in order along the edge
====== ===== ============= =================== ===============================
West   522   M4 319,       y 113.164 to        ``in_valid``, ``in_tag``,
             M6 203        138.316             ``in_data``, ``in_ready``
East   530   M4 324,       y 113.164 to        ``out_valid``, ``out_tag``,
             M6 206        138.316             ``out_data``, ``out_ready``
North  99    M5 64,        x 113.424 to        ``fabric_clk``,
             M7 35         188.508             ``fabric_rst_n``, ``haddr``,
                                               ``hburst``, ``hprot``,
                                               ``hrdata``, ``hready``,
                                               ``hreadyout``, ``hresp``,
                                               ``hsel``, ``hsize``,
                                               ``htrans``, ``hwdata``,
                                               ``hwrite``
South  101   M5 60,        x 113.424 to        ``scan_in`` bits 0 to 11 and
             M7 41         188.508             24 to 35, ``test_clk``,
                                               ``test_mode``, ``scan_en``,
                                               ``core_rst_n``, ``scan_out``
                                               bits 0 to 22, ``core_clk``,
                                               ``scan_out`` bits 23 to 47,
                                               ``scan_in`` bits 36 to 47 and
                                               12 to 23
====== ===== ============= =================== ===============================

``core_clk`` is on M7 at x 150.992 um of the south edge and ``fabric_clk`` on
M7 at x 113.424 um of the north edge. The west and east pins face the arms
between the partitions, and the north and south pins the spine. The scan
inputs of each partition stand at the end of the south edge nearer that
partition's scan pins, which lie at the south end of its spine edge.

The functional budgets are listed in the following table. Each counts from
the mean clock arrival of its reference clock at the top's registers
(section 1.1), and applies to every port of its interface in the direction
given. The time inside the block is the period less the external delay and
the setup uncertainty. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

================= ====== ============== ============== ============= ==========
Interface         Edge   Reference      Inputs (min,   Outputs (min, Inside
                         clock          max)           max)
================= ====== ============== ============== ============= ==========
NTT ingress       West   ``core_clk``   0, 420 ps      0, 420 ps     491 ps
Basis extension   East   ``core_clk``   0, 470 ps      0, 470 ps     441 ps
AHB-Lite          North  ``fabric_clk`` 0, 1.1 ns      0, 1.1 ns     1.325 ns
Scan, functional  South  ``core_clk``   0, 470 ps      0, 470 ps     441 ps
================= ====== ============== ============== ============= ==========

``core_rst_n`` is bounded to 941 ps from the pin to the first stage of its
synchronizer. ``fabric_rst_n`` is bounded to 1 ns from the pin to the first
stage of its synchronizer and to every fabric register that it resets. Both
bounds exclude clock latency and carry no hold check. ``test_mode`` and
``scan_en`` are held by case analysis in every mode and carry no timing. The test mode budgets and the
rule for changing ``scan_en`` are given in section 6.3.

The input ``out_ready`` drives the enable of the egress register and the pop
of the egress FIFO directly, so it has the tightest input path of the block.
The pop is registered before it frees a FIFO entry, so ``out_ready`` does not
reach the credit path.

4. AHB-Lite Slave
=================

The slave takes single 32-bit transfers on the fabric clock. Its deviations
from the AMBA AHB-Lite protocol are listed in the following table.

======================== ======================================================
Item                     Behaviour of this slave
======================== ======================================================
``hreadyout`` in reset   Low from the ``fabric_clk`` edge at which the fall
                         of ``fabric_rst_n`` resets the fabric registers, no
                         later than the first edge 1 ns or more after the
                         fall, until one cycle after the fabric domain leaves
                         reset. It holds a transfer off only where the bus
                         routes it to ``hready``; otherwise the first address
                         phase after the rise must not end before the third
                         ``fabric_clk`` edge (section 2)
Bursts                   Not supported as bursts. Each beat is taken as a
                         single transfer with its own wait states, and
                         ``hburst`` and ``hprot`` are not read
Transfer size            Words only. Any other ``hsize``, or ``haddr[1:0]``
                         not 0, ends with ERROR
Wait states              Every register and table transfer waits while it
                         crosses to the core clock and back, so the number of
                         wait states depends on the clock ratio
Core in reset            Every transfer ends with ERROR, and so does a transfer
                         in flight when the core enters reset
Table access in BIST     Ends with ERROR
======================== ======================================================

A write of the low word of a schedule entry is staged and takes effect with
the write of the high word, so software writes the low word first.

5. Traffic Rules
================

The NTT producer sends tiles of 16 beats, with the limb tag on the first beat
of each tile. ``in_valid`` may fall between beats. The producer must send the
limbs of a digit before any limb of a later digit on the same slot, and each
limb of a digit exactly once. A tile whose slot is still held by another
digit, or whose limb was already accepted or lies outside the limb count
that its digit claimed the slot with, stalls the whole ingress until that
slot has been read out, so a producer that breaks this rule can block the
block. A tile that is not accepted into its slot's digit, and whose limb
index is not below the limb count of its own schedule lookup, is discarded
and sets ``ERROR.LIMB_RANGE``.

Basis extension may change ``out_ready`` in any cycle. Digits leave in
release order, each as 64 beats with its egress tag on every beat, and an
L-limb digit carries ``4L`` residues per beat.

The workload run of the top-level bench measures 16 residues per cycle each
way for four-limb digits, and a release latency of 18 cycles without
contention against the specification's 20. The latency counts the rising
edges of ``core_clk`` from the edge that accepts a digit's last beat to the
edge after which ``out_valid`` is high with its first egress beat.

6. Test Mode
============

The test pins are listed in the following table.

============== ====== ======================================================
Pin            Width  Use
============== ====== ======================================================
``test_clk``   1      400 MHz test clock, divided by four inside the block
``test_mode``  1      High in both test modes, low in functional mode
``scan_en``    1      High in shift, low in capture
``scan_in``    48     Chain inputs
``scan_out``   48     Chain outputs
============== ====== ======================================================

The divider is a two-bit Johnson counter on ``test_clk`` that steps through
00, 01, 11 and 10. ``shift_clk0`` is its bit 0, ``shift_clk1`` its bit 1,
and ``shift_clk2`` and ``shift_clk3`` the inverses of bits 0 and 1, each
through its own clock gate. Partition ``p`` runs on ``shift_clk<p>`` and
every register of the top on ``shift_clk0``, each selected by a clock mux on
``test_mode``. The macros are held off in both test modes and are tested by
BIST from the AHB-Lite port (section 7).

6.1 Entering and leaving test mode
----------------------------------

Test mode is entered as follows.

1. Assert both resets and run ``test_clk``. The divider is held at its start
   state 00 while ``test_mode``, synchronized to ``test_clk`` by two flops,
   is low. In that state ``shift_clk0`` and ``shift_clk1`` are low and
   ``shift_clk2`` and ``shift_clk3`` are high.
2. Raise ``test_mode`` while both resets are asserted, because the clock
   muxes are plain multiplexers and the partition clocks can glitch as they
   switch. Partitions 2 and 3 see their clock go high at this point unless
   ``core_clk`` was already high. Hold ``core_clk`` and ``fabric_clk`` low
   from then on.
3. ``shift_clk0`` first rises at the third rising edge of ``test_clk`` after
   ``test_mode`` rises, and ``shift_clk<p>`` rises ``p`` edges later. Every
   phase then rises once in every four ``test_clk`` cycles (10 ns).
4. Drive the resets as pattern inputs on ``shift_clk0``, and set
   ``scan_en`` for shift or capture, both as section 6.3 gives.

Test mode is left by asserting both resets, lowering ``test_mode`` and then
releasing the resets after their minimum lengths with ``core_clk`` and
``fabric_clk`` running.

6.2 Shift phases
----------------

Chain ``c`` shifts in on the phase of its partition and out on
``shift_clk0``, as listed in the following table. Edge numbers count rising
edges of ``test_clk`` from the rise of ``test_mode``, with ``n`` = 0, 1, 2
and so on.

=========== ============== ================================ ==================
Chains      Phase          ``scan_in`` sampled at edge      ``scan_out``
                                                            changes after edge
=========== ============== ================================ ==================
0 to 11     ``shift_clk0`` ``3 + 4n``                       ``3 + 4n``
12 to 23    ``shift_clk1`` ``4 + 4n``                       ``3 + 4n``
24 to 35    ``shift_clk2`` ``5 + 4n``                       ``3 + 4n``
36 to 47    ``shift_clk3`` ``6 + 4n``                       ``3 + 4n``
=========== ============== ================================ ==================

Every lockup latch between a partition and the top is clocked by
``shift_clk0`` and is transparent while it is low, so each phase's bit
reaches the top's first flop at the next rising edge of ``shift_clk0``.

6.3 Tester timing
-----------------

The constraints of shift and capture differ only in ``scan_en``, so the
timing of every pin in the following table holds in both modes. Each delay
counts from the mean arrival of the reference clock at the registers. For
``shift_clk0`` that arrival, counted from ``test_clk``, was 781.4 ps at SS,
565.6 ps at TT and 444.1 ps at FF in release-12-top.

================================ ============================= =================================
Pin                              Reference                     Timing in shift and capture
================================ ============================= =================================
``test_clk``                     --                            2.5 ns period, 50% duty
``test_mode``                    --                            High, static
``scan_en``                      --                            High in shift, low in capture,
                                                               static in each
``core_clk``, ``fabric_clk``     --                            Held low
``scan_in[c]``                   ``shift_clk<c div 12>``       Changes 2.5 ns after the phase's
                                                               rising edge (input delay 2.5 ns,
                                                               min and max)
``scan_out``                     ``shift_clk0``                Changes after a rising edge and
                                                               is valid 2.5 ns before the next
                                                               (output delay 0 to 2.5 ns)
``core_rst_n``, ``fabric_rst_n`` ``shift_clk0``                Input delay 0 to 2.5 ns
``in_valid``, ``in_data``,       ``shift_clk0``                Input delay 0 to 420 ps
``in_tag``
``out_ready``                    ``shift_clk0``                Input delay 0 to 470 ps
AHB-Lite inputs                  ``shift_clk0``                Input delay 0 to 1.1 ns
``in_ready``                     ``shift_clk0``                Output delay 0 to 420 ps
``out_valid``, ``out_data``,     ``shift_clk0``                Output delay 0 to 470 ps
``out_tag``
AHB-Lite outputs                 ``shift_clk0``                Output delay 0 to 1.1 ns
================================ ============================= =================================

The tester changes each ``scan_in`` 2.5 ns after its phase's rising edge
and strobes each ``scan_out`` in the last 2.5 ns before the next rising edge
of ``shift_clk0``. A ``scan_in`` must hold for 2.5 ns after its edge,
because the first flop of every chain lies in a partition, whose clock
arrives about 0.6 ns after the phase leaves the divider.

``scan_en`` changes only while ``test_clk`` is stopped, at least 10 ns
before ``test_clk`` restarts. It is held by case analysis in every mode, so
the constraints do not time its change between shift and capture. In the
final layout of release-12, ``scan_en`` reaches the last of its 41,072 scan
enable pins 2.85 ns after the pin at SS and the first 90.1 ps after it
(``scripts/report_scan_en.tcl``), so the 10 ns covers it.

6.4 Scan chains
---------------

Chain ``c`` runs through the elements listed in the following table, in
shift order. The lengths are those of the chain records of the release-12
build (``5_scan_chains.tsv`` of both levels).

===== ========================================= ======================= ===============
Order Element                                   Flops                   Clock
===== ========================================= ======================= ===============
1     ``scan_in[c]``                            --                      --
2     Segment ``c mod 12`` of partition         618 or 619              ``shift_clk<c
      ``c div 12``                                                      div 12>``
3     Lockup latch ``scan_lockup_<c>``          --                      ``shift_clk0``
      (``DLLx1_ASAP7_75t_R``)
4     Share ``c`` of the top's flops            231 or 232              ``shift_clk0``
5     ``scan_out[c]``                           --                      --
===== ========================================= ======================= ===============

The 48 chains hold 849 to 851 flops, so one pattern takes 851 shifts
(8.51 us). Each chain holds exactly as many bits as it has flops. Every scan
flop inverts, so a chain of odd length returns the complement of the bits
shifted in. The four flops on ``test_clk``, the divider and its
``test_mode`` synchronizer, are not in any chain. The files
``rob_partition_chains.tsv`` and ``rob_top_chains.tsv`` of the hand-off
views list every flop and latch of each chain in shift order, the
partition's segments once for all four copies.

7. BIST
=======

BIST tests all 34 macros by March C-, the eight banks of every partition in
parallel and the two tables, and is run from the AHB-Lite port in functional
mode. Its registers are listed in the following table.

========= ================ ====== ===========================================
Offset    Name             Access Fields used by BIST
========= ================ ====== ===========================================
0x0004    ``CONTROL``      RW     [0] ENABLE, must be 0 to start
0x0008    ``STATUS``       RO     [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE,
                                  [3] BIST_PASS, [4] BIST_REFUSED
0x0010    ``BIST_CONTROL`` WO     [0] START
0x0014    ``BIST_BANKS``   RO     Fail bit 8p+b for bank b of partition p
0x0018    ``BIST_TABLES``  RO     [0] descriptor table, [1] schedule table
========= ================ ====== ===========================================

The test is run as follows.

1. Run both clocks with both resets released and ``test_mode`` low.
2. Write 0 to ``CONTROL.ENABLE`` and wait until ``STATUS.IDLE`` is 1.
3. Write 1 to ``BIST_CONTROL.START``. A start while ENABLE is 1, while
   IDLE is 0 or while a test runs is refused and sets
   ``STATUS.BIST_REFUSED``.
4. Read ``STATUS`` until ``BIST_DONE`` is 1. ``BIST_BUSY`` is 1 meanwhile, a
   table access ends with ERROR and a write of 1 to ENABLE is ignored.
5. Read ``STATUS.BIST_PASS``, ``BIST_BANKS`` and ``BIST_TABLES``.
6. Reload both tables, which BIST leaves at zero, before setting
   ENABLE.

A core reset during the test ends it, and ``BIST_DONE`` then reads 0. The
results of the BIST simulation on the hand-off netlists of release-12
(``make views-bist-sim``) are listed in the following table.

============================== ============ ============ =============
Run                            ``STATUS``   BIST_BANKS   BIST_TABLES
============================== ============ ============ =============
All macros good                0x0000000D   0x00000000   0x00000000
Read bit 17 of bank 5 of       0x00000005   0x00200000   0x00000000
partition 2 stuck at 1
============================== ============ ============ =============

In both runs ``BIST_DONE`` was read within 2,574 ``core_clk`` cycles of the
start.

8. Power
========

The block has the two rails VDD and VSS. Their pins are the top's M9 straps,
2.0 um wide and running the full height of the die, with the straps of the
two rails alternating at 3.125 um. M8 straps of the same width and pitch
cross the die, and M7 reaches down to the partitions' M6 pins and the top's
own grid. The bumps form one array at a 50 um pitch over the whole die,
shared by the two rails as a checkerboard. The bump in column ``i`` and row
``j`` is on VDD when ``i + j`` is even and on VSS when it is odd. The
positions that the sign-off uses are listed in the following table, from the
block's lower left corner, with ``i`` = 0 to 5, ``j`` = 0 to 4 and ``k`` =
0 to 46 (0 to 47 for VSS).

====================== ========================================= ==========
Item                   Position (um)                             Count
====================== ========================================= ==========
Bump centres           (25.984 + 50i, 25.82 + 50j)               30
VDD M9 strap centres   x = 8.797 + 6.25k                         47
VSS M9 strap centres   x = 5.672 + 6.25k                         48
====================== ========================================= ==========

Each bump covers two straps of its rail, 1.5625 um and 4.6875 um from its
centre, and the sign-off feeds it into both at five points over 16 um. The
chip's bumps must stand over these points in every one of the eight
placements. In an R0 placement at (X, Y) the chip's bumps stand at
(X + 25.984 + 50i, Y + 25.82 + 50j), so the placements lie whole multiples
of 50 um apart in both directions. An MX placement keeps the rail of every
bump, and an MY or R180 placement swaps them, so such a copy must stand an
odd number of bump pitches (in x plus y) from an R0 copy. M8 and M9 carry
only the block's grid, and the LEF obstructs every layer from M1 to M9 over
the whole block, so no chip wire crosses it.

The power figures are listed in the following table. The workload is the
full-rate run of the top-level bench, and shift power is taken with an
activity of 0.5 on every register output and input against the shift clock.

=========================== =============== ============= =====================
Item                        Value           Limit         Run
=========================== =============== ============= =====================
Die                         301.968 x       --            --
                            251.64 um
Workload power, block       128.9 mW        --            release-12-top
Workload power, partition   23.9 mW         --            release-12-partition
Static IR drop at the       1.427% (VSS)    2.0%          release-12-top
workload, top
Static IR drop at the       0.258% (VDD)    0.4%          release-12-partition
workload, partition
Shift power, block          82.4 mW         --            release-12 own checks
Shift power, partition      15.3 mW         --            release-12 own checks
Static IR drop at 1.25      1.139% (VSS)    2.5%          release-12 own checks
times shift power, top
Static IR drop at 1.25      0.238% (VSS)    0.5%          release-12 own checks
times shift power,
partition
=========================== =============== ============= =====================

The specification's limit is 3% static drop per rail at 1.25 times the
workload and at 1.25 times shift power. The drops of the two levels add, so
the limit at the workload itself, 2.4%, is divided into 2.0% for the top and
0.4% for the partition. The shift check holds the top to 2.5% and the
partition to 0.5% at 1.25 times shift power. The shift figures count each
table at 2 mW and each bank at 1.5 mW where the views give less. Every power
and IR figure rests on the typical-only SRAM views and is an estimate.

9. Hand-off Views
=================

``make views`` writes the views of both levels from their final databases,
netlists, parasitics and layouts into ``build/views/rob_partition/`` and
``build/views/rob_top/``, and reads every SDC back (section 9.2). Its own
rules run no flow stage, and in an empty build folder make builds the final
files first. The views are listed in the following table, with
``LEVEL`` for the level's name.

======================== ============================================ ==========
File                     Contents                                     Corner or
                                                                      mode
======================== ============================================ ==========
``LEVEL.gds``            Final layout. The top's holds the            --
                         partitions', and the kit macros are empty
                         cells
``LEVEL.lef``            Abstract with signal pins, VDD and VSS pins  --
                         (M6 in the partition, M9 in the top) and
                         obstructions on every layer the level uses
``LEVEL_slow.lib``       Timing model of the ports in functional      SS
                         mode, 0.63 V, 100 C
``LEVEL_typical.lib``    The same, 0.70 V, 25 C                       TT
``LEVEL_fast.lib``       The same, 0.77 V, 0 C                        FF
``LEVEL.v``              Final gate netlist with the scan chains,     --
                         fillers and tap cells
``LEVEL.spef``           Extracted parasitics                         SS, TT
                                                                      and FF
``LEVEL_func.sdc``,      Constraints of each mode with every value    func,
``LEVEL_shift.sdc``,     resolved                                     shift,
``LEVEL_capture.sdc``                                                 capture
``LEVEL_chains.tsv``     Flops and lockup latches of every chain in   --
                         shift order
======================== ============================================ ==========

The partition's LEF and Liberty views are those that the top was built and
signed off against. Each Liberty view of a level is written in a session of
its own, because with several corners loaded every view takes the slow
clock-to-output, and with the ports undriven, because a driving cell on the
clock port would be counted into every arc. The top's Liberty views carry the
insertion of ``core_clk`` and ``fabric_clk`` as clock tree paths (section
1.1). ``test_clk`` has no arc in them, since it is stopped in functional
mode.

9.1 Parasitics
--------------

The kit has one extraction corner. The finish stage extracts every level
once with the kit's rules, and the sign-off reads that one file at every
corner (128.83 pF of wire at SS, TT and FF for the top in
release-12-top). The single SPEF of each level therefore serves SS, TT
and FF, and no corner has a file of its own.

9.2 Constraints
---------------

Each SDC is written by OpenSTA's ``write_sdc`` after the level's own
constraints are read in that mode on the final database, with the extracted
parasitics at SS, TT and FF and the clocks propagated. Every port budget
names as ``-reference_pin`` the register whose clock arrival lies nearest
the mean at all three corners. The sign-off reads each corner in a session
of its own and names the register nearest the mean at that corner, so its
reference registers can differ from those of the files. Times are in ps and capacitances in fF, the
units of the kit's Liberty views, and the files need nothing beyond a
standard timer. ``make views`` reads each file back with ``sta`` on the
hand-off netlist and stops on any error or warning.

9.3 Estimates
-------------

Every port of both levels is timed between the port and a register beside
it, so the port timing in the views passes through no macro. The figures
that rest on the typical-only SRAM views, and are therefore estimates, are
the timing of paths into and out of a macro, which take a 10% derate at SS
and FF, the power figures and the IR drops of section 8.

9.4 Simulations on the views
----------------------------

``make views-scan-sim`` shifts a random pattern through all 48 chains of the
hand-off netlists, using the chain records for the lengths, and ``make
views-bist-sim`` runs BIST from the AHB-Lite port on them, once with all
macros good and once with a stuck bit in one bank. ``make views-sim`` runs
both. Each reads the netlists and chain records from the views folder, with
the kit's cell models, the macro models and the project's benches.
