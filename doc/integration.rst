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
that gave it is named, and planned otherwise until the final layout has been
signed off.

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
``test_clk``, and ``core_clk`` and ``fabric_clk`` are not used.

The core clock is timed at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner for hold, with 30 ps of setup and 8 ps of hold
uncertainty. The block's insertion delay is at most 600 ps from the
``core_clk`` pin to every flop and macro clock pin, with every sink within
100 ps of the others. The planned window is 500 to 600 ps. The NTT and
basis-extension units balance their own interface registers to the same
insertion delay, so that the port budgets of section 3 hold as written. The
measured mean arrival at the port registers will be stated with the hand-off
views (planned).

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
traffic. A core reset alone ends every AHB-Lite transfer to the block with
ERROR while it lasts. The macros keep their contents through both resets.

The following sequence brings the block up. Both clocks run while both resets
are asserted for at least their minimum lengths, and the resets are then
released. An AHB-Lite transfer may start in the first cycle after
``fabric_rst_n`` rises and will wait until the slave is ready. A transfer
started within 2 ``core_clk`` and 4 ``fabric_clk`` cycles of the rise of
``core_rst_n`` may end with ERROR, and software then repeats it. Software
programs the descriptor and schedule tables and sets ``CONTROL.ENABLE``, and
``in_ready`` can rise from then on.

3. Ports and Budgets
====================

Every input is captured by a register beside its pin, and every output is
driven by one, with no combinational path through the block. The west edge
carries 522 pins on M4 and M6, the east edge 530 on M4 and M6, the north
edge 99 on M5 and M7 and the south edge 101 on M5 and M7. The port
budgets are listed in the following table. Each applies to the ports of its
interface in both directions and is counted from the mean clock arrival at
the port registers. The time inside the block is the period less the
external delay and the setup uncertainty.

================= ====== =============================== ========= ============
Interface         Edge   Ports                           External  Inside
================= ====== =============================== ========= ============
NTT ingress       West   ``in_valid``, ``in_ready``,     420 ps    491 ps
                         ``in_data``, ``in_tag``
Basis extension   East   ``out_valid``, ``out_ready``,   470 ps    441 ps
                         ``out_data``, ``out_tag``
AHB-Lite          North  ``hsel`` to ``hresp``,          1.1 ns    1.325 ns
                         ``fabric_clk``,
                         ``fabric_rst_n``
Test              South  ``test_clk``, ``test_mode``,    Section 6
                         ``scan_en``, ``scan_in``,
                         ``scan_out``
Core clock        South  ``core_clk``, ``core_rst_n``    None
================= ====== =============================== ========= ============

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
``hreadyout`` in reset   Low while the fabric domain is in reset, and for one
                         cycle after, so a transfer started then waits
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
limb of a digit exactly once. A limb whose slot is still held by another
digit, or whose limb was already accepted, stalls the whole ingress until
that slot has been read out, so a producer that breaks this rule can block
the block. A tile whose limb index is not below the digit's limb count is
discarded and sets ``ERROR.LIMB_RANGE``.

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

``test_mode`` is changed only while both resets are asserted, because the
clock muxes that select the shift clocks are plain multiplexers. The divider
is held at its first state until ``test_mode``, synchronized to ``test_clk``,
is high. The first rising edge of ``shift_clk0`` is then the third rising
edge of ``test_clk`` after ``test_mode`` rises, and ``shift_clk<p>`` rises
``p`` cycles of ``test_clk`` later. In test mode each reset reaches the
registers from its pin.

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

The shift period is 10 ns. The tester should change each ``scan_in`` and
strobe each ``scan_out`` about half a shift period away from the edges in the
table. The constraints budget a quarter period (2.5 ns) each way, so a
``scan_in`` must hold for 2.5 ns after its edge, because the first flop of
every chain lies in a partition, whose clock arrives about 0.6 ns after the
phase leaves the divider. On the stitched netlists every chain holds 827 or 828 flops, so one
pattern takes 828 shifts (8.28 us), and each chain holds exactly as many bits
as it has flops. Every scan flop inverts, so a chain of odd length returns
the complement of the bits shifted in. The shift simulation passed through
all 48 chains. The macros are held off in both test modes and are tested by
BIST from the AHB-Lite port.

7. Power
========

The block has the two rails VDD and VSS. Their pins are the M9 straps of the
top, and bumps stand over them on a 50 um grid for each rail, the VSS grid
offset from the VDD grid by 25 um in both directions. The figures are given
in the following table.

=================== ======================================================
Item                Value
=================== ======================================================
Die                 301.968 x 251.64 um
Bumps               About 30 for each rail at a 50 um pitch
Power estimate      About 160 mW at the full-rate workload
Static IR drop      At most 3% per rail at 1.25 times the workload and at
                    1.25 times shift power with random fill
=================== ======================================================

The power estimate rests on the typical-only SRAM views and on first
estimates of the logic, so it is an estimate. M8 and M9 carry only the
block's power grid.

8. Hand-off Views
=================

The views listed in the following table are built for each level by the
Makefile, under ``build/rob_partition/`` and ``build/rob_top/``. None has
been built yet.

=============== ========================================= =====================
View            Contents                                  Corners or modes
=============== ========================================= =====================
GDS             Final layout                              One view
LEF             Abstract with pins, blockages and power   One view
                pins
Liberty         Timing model of the block's ports         Slow, fast, typical
Netlist         Post-layout Verilog with scan chains      One view
SPEF            Extracted parasitics                      Slow, fast
SDC             Constraints                               Func, shift, capture
=============== ========================================= =====================

The limits files of both levels, the scan shift simulation through every
chain and the BIST simulation on the final netlist are handed over with the
views.
