.. ==========================================================================
.. specification.rst
.. Architecture, floorplan and budgets of Beaminster-ROB
.. ==========================================================================

==============================
Beaminster-ROB Specification
==============================

Beaminster-ROB is the key-switch reorder buffer of the CKKS accelerator. It
takes residues limb-major from the NTT unit and hands them to basis extension
digit-major, at 16 residues per cycle each way for four-limb digits. The
block is built in ASAP7 for a core clock of 1.06 GHz (941 ps) at the slow
corner. Its ports, registers and visible behaviour are given in the
Beaminster-ROB Interface document, and this document describes how they are
implemented.

The design has two levels. The partition `rob_partition` is hardened once and
placed four times, as `u_partition0` to `u_partition3`. The top `rob_top`
holds the ingress pipeline, the distribution to the partitions, the
scoreboard, the egress merge, the AHB-Lite slave, BIST control and the test
clocking. A figure is measured where the run that gave it is named, and
planned otherwise. Every figure that rests on the typical-only macro views
is an estimate.

1. Data Flow
============

The partitions are sliced by coefficient. Ingress beat ``k`` of every tile is
written into partition ``k mod 4``, which therefore receives one beat in four
and holds 64 coefficients of each tile. Egress beat ``j`` comes from
partition ``(j div 4) mod 4``, so the egress merge visits the partitions in
groups of four beats.

Each partition stores one partial digit tile for each of the eight scoreboard
slots. The share of one slot is 64 coefficients of four limbs, or 128 words
of 64 bits spread over eight banks of 16 words each. The bank mapping of the
interface document (section 6.2) puts pair ``i`` of limb ``l`` in bank
``(i + 2l) mod 8``. An ingress beat then writes one address in all eight
banks with its lanes rotated by the limb, and an egress beat reads one word
from each bank at eight different addresses. Neither stream ever needs two
words of one bank in one cycle, so the banks run at the stream rate without
conflict.

1.1 Partition units
-------------------

The units of the partition are listed in the following table. The buffer
depth ``BUFFER_DEPTH`` is set in the package `rob_pkg`.

============================ ===================================================
Unit                         Function
============================ ===================================================
`partition_ingress_buffer`   Elastic buffer of ``BUFFER_DEPTH`` beats, passed
                             when empty unless BIST runs, returns a credit per
                             entry freed
`partition_write_rotator`    Lane rotation by limb, registered write data,
                             address and bank enables
`bank_ram` (8)               Wrapper of `fakeregfile_128x64` with the BIST
                             port multiplexer and the two port clock gates
`partition_read_sequencer`   Bank addresses of the 16 local egress beats of a
                             released slot, drained report
`partition_read_rotator`     Registered 512-bit read data, lane permutation by
                             beat phase, zeroing of absent limbs
`partition_egress_buffer`    Elastic buffer of ``BUFFER_DEPTH`` beats, passed
                             when empty, sends one beat for each credit from
                             the top
`partition_bist`             March C- engine over the eight banks in parallel
============================ ===================================================

``BUFFER_DEPTH`` is 5. Any depth from 4 to 12 keeps the sustained rate
(section 2), and the depth sets only the tolerance to backpressure, so it was
chosen by trial synthesis of the partition. Most of the partition's cells sit
in the two buffers, whose 512-bit entries and read selects grow with the
depth. The synthesized cell counts are listed in the following table, all
from the same synthesis script.

===== ============ ======================================
Depth Cells        Note
===== ============ ======================================
4     21,432
5     22,098       Nearest to the planned 22,000, used
6     28,103
8     30,217       First synthesis, the planned depth
===== ============ ======================================

The partition's ingress buffer stores a beat only while the partition's BIST
runs. Inside `rob_top` BIST starts only when the block is idle, so there the
buffer always passes its beats and its storage serves no function. This is
open as case R18 of the Beaminster-ROB Design Review.

1.2 Top units
-------------

The units of the top are listed in the following table.

============================ ===================================================
Unit                         Function
============================ ===================================================
`ingress_port`               Skid and port registers at the west edge, beat
                             count within the tile, tag capture
`table_ram` (2)              Wrapper of a table macro with the lookup read
                             register, as `u_descriptor_table` on
                             `fakeram7_256x32` (one entry per limb tag: digit,
                             slot, limb index, modulus index) and
                             `u_schedule_table` on `fakeram_256x64` (limb
                             count and egress tag of each digit)
`ingress_lookup`             Four lookup stages on the west arm, a read stage
                             and a registered stage for the descriptor and
                             then for the schedule, made on a tile's first
                             beat and held for the tile
`ingress_distribute`         Slot check and claim, accepted-limb masks, hub
                             register, bus to the four partitions, credit
                             counters
`scoreboard`                 Owner, limb count, egress tag, landed mask and
                             age of each slot, one-cycle release decision
`egress_merge`               Credits to the partitions in egress order, queue
                             of egress tags, two hub merge registers
`egress_fifo`                Receive FIFO beside the hub, 8 beats, entries
                             reserved at credit time
`egress_port`                Egress register at the east edge, egress tag
`ahb_slave`, `ahb_bridge`    AHB-Lite slave on the fabric clock, level
                             handshake to the core clock
`core_registers`             Register map, table access staging, status
`bist_control`               BIST of the two tables, start and results of the
                             four partition engines
`test_clocking`              Divide-by-four of the test clock, clock muxes,
                             reset synchronizers
============================ ===================================================

1.3 Slot lifecycle
------------------

The lookup of a tile's first beat gives its digit, slot and limb index from
the descriptor table and then the limb count and egress tag of that digit
from the schedule table. The slot check is made at the hub against state
kept there, because the scoreboard's landed masks lag the hub by several
cycles. Each slot has an owner digit, an accepted-limb mask and the limb
count and egress tag read at its claim.

A tile that finds its slot free claims it. The claim records the owner, the
limb count and the egress tag from the tile's own lookup, sets the tile's bit
in the accepted-limb mask and gives the slot its age for the oldest-ready
pick. A later tile of the owner digit with a limb below the claim's limb
count not yet accepted sets its bit and goes on, whatever its own lookup's
limb count. Every other tile whose limb is not below its own lookup's limb
count is discarded. A tile in range stalls the ingress until the slot is
free, and then claims it, when the slot is owned by another digit or when
its limb is already accepted or not below the claim's limb count. Only the
claiming tile's schedule entry is kept, so a rewrite of the entry while the
digit holds its slot affects only the next use of the digit.

The scoreboard sets a landed bit when a partition reports local beat 3 of a
limb as written. A slot is ready when every limb below its limb count has
landed in all four partitions. In each cycle the scoreboard releases the
oldest ready slot, if any, and sends the slot and its limb count to all four
partitions. Each partition reads the slot out in release order and reports it
drained, and the slot is free once all four reports are in. A freed slot can
be claimed in the next cycle. A released slot stays claimed until it is
free, so a claim and a release never meet on one slot.

The release decision is one cycle. The all-limbs check is an AND over at most
16 landed bits of each slot, and the oldest-ready pick uses an 8 by 8 age
matrix that is updated at each claim. Together with the one-hot to binary
encoding of the winner this is about ten gate levels. The top's first
placement meets 941 ps before the clock tree with its worst path elsewhere
(First Placement run record).

1.4 Egress
----------

The egress merge grants credits to the partitions in global egress order,
four to partition 0, four to partition 1 and so on, and each grant reserves
the next entry of `egress_fifo`. A partition sends a beat for each credit
once it has the beat, so credits may run ahead of the release. Partitions 0
and 2 return their beats through one hub merge register and partitions 1
and 3 through the other, and FIFO entries 0 to 3 fill from the first and 4
to 7 from the second. Two partitions that share a register never return in
the same cycle, because a grant for an entry waits until its previous beat
has left. The FIFO feeds the egress register.

The input ``out_ready`` drives the egress register enable and the FIFO pop
directly, so no beat is dropped or repeated when it falls. The pop is
registered before it frees a reservation, which keeps ``out_ready`` off the
reservation count and the credit path at the cost of one more cycle for each
entry.

The egress tag of each released digit waits in a queue in the merge until
the digit's last credit is granted. A slot is free once all four partitions
have read it into their egress buffers, which can come before that last
credit, so the slot can be claimed and released again while the earlier
digit is still being credited. A digit behind the head of the queue keeps its
slot unless a partition's egress buffer holds all 16 of its local beats. The
queue therefore holds ``SLOTS + 1 + BUFFER_DEPTH/16`` digits, which is 9 at
depth 5, and an assertion fires on a release into a full queue. A queue of 8
gave beats 62 and 63 of a digit the next digit's tag in the mixed run at
depth 8.

The egress credit loop runs from a grant through the merge's credit register,
the partition input register, the partition output register, the hub merge
register and the FIFO entry to the pop, which is registered before the entry
is free. At full rate each entry is therefore reserved for six cycles
without wire stages, and for one more for each wire stage on the loop. A
grant needs an entry that is not reserved, so the FIFO of 8 beats sustains
one beat per cycle with at most one wire stage on the loop. A wire stage
between the hub and a partition adds two cycles and would need a deeper
FIFO.

2. Pipeline and Latency
=======================

The specification's latency limit is 20 cycles from the acceptance of the
last beat of a digit's last tile to ``out_valid`` with the digit's first
egress beat, without contention. The last beat goes to partition 3 and the
first egress beat comes from partition 0, which receives the release in the
same cycle and holds its credits by then. The following table gives the
rising edge of ``core_clk`` at which each step completes, counted from the
edge that accepts the last beat.

===== ============================ ============================================
Edge  Unit                         Step
===== ============================ ============================================
0     `ingress_port`               Beat accepted into the port register
1     `ingress_lookup`             Descriptor read stage, descriptor table read
2     `ingress_lookup`             Descriptor stage, entry registered in
                                   `table_ram`
3     `ingress_lookup`             Schedule read stage, schedule table read
4     `ingress_lookup`             Schedule stage, entry registered in
                                   `table_ram`
5     `ingress_distribute`         Slot check and hub register
6     `rob_partition`              Partition input register
7     `partition_write_rotator`    Beat passed through the ingress buffer,
                                   rotated write data and address registered
8     `bank_ram`                   Bank write, landed report registered at the
                                   partition output
9     `scoreboard`                 Landed mask updated
10    `scoreboard`                 Release decision registered
11    `rob_partition`              Release at the partition input register
12    `partition_read_sequencer`   Bank read addresses registered
13    `bank_ram`                   Bank read
14    `partition_read_rotator`     Read data registered
15    `partition_egress_buffer`    Rotated beat passed through the egress
                                   buffer into the partition output register
16    `egress_merge`               Hub merge register
17    `egress_fifo`                FIFO entry written
18    `egress_port`                Egress register, ``out_valid`` high
===== ============================ ============================================

The latency is 18 cycles. The workload run of the top-level bench
(``+test=workload``) measures the same figure. For each digit whose first
egress beat meets no contention, it counts the rising edges from the edge
that accepts the digit's last beat to the edge after which ``out_valid`` is
first seen high with the digit's first beat, and it reports the worst case,
18 cycles. Two of the 20 cycles are left for wire stages on the arms and the
spine, should the final layout need them. A wire stage on the release or
landed path adds to the latency once. A wire stage between the hub and a
partition also lengthens the ingress and egress credit loops by one cycle
each way, which the egress FIFO does not cover (section 1.4).

The ingress credit loop is about five cycles, while a partition takes one
beat in four, so two credits cover it. Any depth from 4 to 12 therefore keeps
the sustained rate. The workload run measures 16 residues per cycle each way
at depth 5, and the backpressure run passes at depths 5 and 8.

3. Permutation Networks
=======================

Both rotators are shift-and-select circuits at residue granularity. Each of
the 16 output lanes (32 bits) chooses among four input lanes, and one 2-bit
select, common to every lane, picks the case. A general network such as the
Benes network described in "Bit Permutation Instructions: Architecture,
Implementation, and Cryptographic Properties", section 3.4.2, would serve any
permutation, but four cases need only one 4:1 multiplexer stage. The same
construction, a multiplexer per destination position driven by a source
index and widened to sub-blocks, is described in "Low-cost Bit Permutation
Circuit with Concise Configuration Rule", section II. Here one index serves
all 16 multiplexers, which work in parallel rather than in turn.

The write rotator sends input lane ``r`` to lane ``(r + 4l) mod 16``, a
rotation by four lanes for each step of the limb index ``l``. Bank ``b``
then receives its word from lanes ``2b`` and ``2b+1``.

The read rotator takes read lane ``2b+h`` from bank ``b``. For beat phase
``q``, output lane ``4c+l`` takes read lane ``c + 4((l + q) mod 4)``. This is
a rotation by ``4q`` lanes followed by a fixed transpose of the 4 by 4 lane
array, which is wiring only. Lanes of limbs above ``release_limbs`` are then
forced to zero. The bank addresses of the same beat follow from the mapping,
with bank ``b`` read at word ``16s + 4m + ((b div 2 - q) mod 4)``.

The delay estimate follows the logical-effort method of "Bit Permutation
Instructions: Architecture, Implementation, and Cryptographic Properties",
section 4.1, and the 4:1 multiplexer stage of its two-stage omega-flip
network, section 4.3.2. In ASAP7 the data path of one output bit is two gate
levels (AOI22 then NAND2). The select is decoded to four one-hot lines, each
of which drives 512 multiplexer inputs through a buffer tree of about five
levels. With the decode this is about eight gate levels, within the 12 to 15
levels planned for one stage, and leaves the rest of the cycle for the wire
across the bank rows. The partition's first placement meets 941 ps before the
clock tree with 47.2 ps of slack, and its worst path runs through the ingress buffer's read
select into the write rotator register rather than through a rotator.

4. Memories
===========

All 34 macros are kit macros behind wrappers, as listed in the following
table. Sizes are those of the kit's LEF views.

======================= ===== ================ =========== ======================
Macro                   Count Size (um)        Clock pins  Use
======================= ===== ================ =========== ======================
`fakeregfile_128x64`    32    8.36 x 33.60     64          Banks, eight per
                                                           partition, 1R1W
`fakeram7_256x32`       1     8.36 x 42.00     1           Limb descriptor table
`fakeram_256x64`        1     16.72 x 42.00    1           Digit schedule
======================= ===== ================ =========== ======================

The bank ports ``rclk`` and ``wclk`` both come from the partition clock, and
``wmask_in`` is tied high. Each of the 66 macro clock pins is driven through
its own clock gate, enabled only in a cycle that uses that port. For the two
tables the gate enable is the macro's chip enable. The gates matter because
the Liberty views charge 1.345 pJ on every clock edge whatever the enables
are, so an ungated bank would draw about 5.8 mW instead of the 1.5 mW
estimate. In both test modes the macro clock gates and enables are held off.

The Liberty views are given at the typical corner only (0.7 V, 25 C). A 10%
derate is applied to them at both corners, so the clock-to-output time of 218
ps is taken as 240 ps at the slow corner and 196 ps at the fast corner. The
read data of a macro is registered before any logic. In `table_ram` a
lookup's read data is registered at the end of the cycle that reads it, and
the slot check and the schedule read use that register. This costs one cycle
on each table (case R19 of the Beaminster-ROB Design Review). Host read data
passes one 2:1 multiplexer into the read register of `core_registers`, and
BIST read data is registered in `bist_control` before its compare. Every figure that rests on these views, macro
timing and macro power alike, is an estimate.

5. Clocks, Resets and Modes
===========================

The clocks are listed in the following table. The SDC clock names equal the
port names, and the shift clocks are generated clocks of ``test_clk``.

=================== ========= ========= ============= ===========================
Clock               Source    Period    Uncertainty   Domain
                                        (setup, hold)
=================== ========= ========= ============= ===========================
``core_clk``        pin       941 ps    30 ps, 8 ps   Datapath, scoreboard,
                                                      tables, BIST
``fabric_clk``      pin       2.5 ns    75 ps, 8 ps   AHB-Lite slave
``test_clk``        pin       2.5 ns    30 ps, 8 ps   Divider
``shift_clk<p>``    divider   10 ns     30 ps, 8 ps   Phase ``p`` rises at
                                                      ``2.5p`` ns
=================== ========= ========= ============= ===========================

The fabric clock is asynchronous to the core clock. The only crossings
between them are the level handshake of `ahb_bridge` and the synchronized
core reset, and the data of a request is held stable until its handshake
signal has been synchronized.

`ahb_slave` refuses a table access while ``test_mode`` is high with the
ERROR response, in the fabric domain and without a request to the core
domain, because the core clock then comes from the tester and may be
stopped. ``test_mode`` enters this decode without a synchronizer, because it
is static in every mode and held by case analysis in the constraints.

The divider is a two-bit Johnson counter, so the four phases have 50% duty.
It is held at its first state while ``test_mode``, synchronized to
``test_clk``, is low, and the first rising edge of ``shift_clk0`` is the
third edge of ``test_clk`` after ``test_mode`` rises. Partition ``p`` runs on
``shift_clk<p>`` in both test modes and every register of the top runs on
``shift_clk0``. A clock mux behind the `clock_mux` wrapper selects each of
these by ``test_mode``. The partition has the one clock port ``clk``.

The modes are listed in the following table.

=========== ============= =========== =========================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== =========================================
`func`      0             0           ``core_clk``, ``fabric_clk``
`shift`     1             1           ``shift_clk0`` to ``shift_clk3``
`capture`   1             0           ``shift_clk0`` to ``shift_clk3``
=========== ============= =========== =========================================

The resets ``core_rst_n`` and ``fabric_rst_n`` are synchronized in their own
domains by `reset_sync` and used synchronously, because no ASAP7 scan flop
has an asynchronous reset. The fabric reset is asserted at the pin's fall,
since its `reset_sync` ANDs the pin with the synchronized copy. The AHB-Lite
master is reset by the same pin, and the slave must not take its write data
or raise a bridge request after the fall. Its release is synchronized like
the core reset's. Wide data registers have no reset. The partition
input ``rst_n`` is a registered copy of the synchronized core reset, one
register per partition. The synchronized core reset is also carried into the
fabric domain, where it answers core-side accesses with ERROR and ends a
handshake in flight. The bridge's synchronizer flops are not reset, and after
its own reset each half waits until the other half's handshake signal has
read low for two of its own cycles. In test mode the synchronizers are
bypassed.

The core reset must outlast every report that a partition launched before it
entered reset, as counted in the following table.

============================================================ =======
Path                                                         Cycles
============================================================ =======
Pin sampling and synchronizer                                3
Registered copy into the partition                           1
Partition input register of ``rst_n``                        1
Last report in the partition output register                 1
Wire stages on the return path, at most                      3
Scoreboard input register                                    1
Total                                                        10
============================================================ =======

The specification's 16 core cycles leave 6 cycles of margin. Its 4 fabric
cycles let the fabric domain see the reset, which it does within 2 to 4
cycles, so that a bridge transfer in flight ends.

6. Scan Architecture
====================

There are 48 chains, as the specification requires. Each partition is cut
into 12 segments of equal length, and chain ``c`` runs from ``scan_in[c]``
through segment ``c mod 12`` of partition ``c div 12`` on
``shift_clk<c div 12>``, through a lockup latch and then through a 1/48 share
of the top's flops on ``shift_clk0`` to ``scan_out[c]``. With ``F`` flops in
a partition and ``T`` at the top, every chain holds ``F/12 + T/48`` flops.
The segments differ by at most one flop and so do the top shares, so two
chains differ by at most two flops. A change of the buffer depth or of the
FIFO depth moves every chain by the same amount, so the 5% balance holds at
any depth. Scan flops are swapped in after floorplan, and the chains are
stitched by placement order after placement.

The stitched netlists of both levels give the figures in the following
table, as read back by the scan chain check. The four flops on ``test_clk``,
the divider and its ``test_mode`` synchronizer, are left out of the chains.

====================================== ======================================
Item                                   Value
====================================== ======================================
Partition scan flops ``F``             7,416, in 12 segments of 618
Top scan flops ``T``                   10,053, in 48 shares of 209 or 210
Flops left out, on ``test_clk``        4
Chain length                           827 or 828 flops, against
                                       ``F/12 + T/48`` = 827.4
Lockup latches                         48 ``DLLx1_ASAP7_75t_R`` on
                                       ``shift_clk0``
Clock gates with ``scan_en`` as test   4, inserted by synthesis
enable
Shift time of one pattern              828 shifts, 8.28 us at 100 MHz
====================================== ======================================

The shift simulation on the stitched netlists passed through all 48 chains
in 956 shifts. The clock gates of the RTL take ``test_mode`` as their test
enable and so are open throughout test mode. The four gates that synthesis
inserted take ``scan_en`` instead, so that their flops see the clock while
shifting. The macro clock gates are held off in both test modes.

Every lockup latch is clocked by ``shift_clk0`` and is transparent while it
is low, from 5 to 10 ns of the shift period. The following table shows that
each phase's bit reaches the top's first flop at the next rising edge of
``shift_clk0``, so every chain holds exactly as many bits as it has flops.

===== ============ ================= =============== ===========================
Phase Launch (ns)  Latch open (ns)   Capture (ns)    Setup time (ns)
===== ============ ================= =============== ===========================
0     0            5 to 10           10              10
1     2.5          5 to 10           10              7.5
2     5            5 to 10           10              5
3     7.5          5 to 10           10              2.5
===== ============ ================= =============== ===========================

The latch is closed from 10 to 15 ns, so the bit launched at the next edge of
any phase cannot reach the top flop before its capture, which is the hold
check that a quarter-period stagger makes hard. The chains of partition 0 do
not cross phases, and get the latch for the same hold margin. The latch
timing is to be checked by shift-mode STA at both corners (planned).

7. Floorplan
============

The die is 1.2 to 1 and wider than tall, with the four partitions in a 2 by 2
array around a plus-shaped top region. A vertical spine of width ``S`` holds
the hub, the scoreboard, both tables, the AHB-Lite slave at its north end and
the test clocking at its south end. Horizontal arms of height ``C`` join the
spine to the west and east edges. The west arm holds `ingress_port` and
`ingress_lookup`, whose 512-bit stages also carry the beat across the arm,
and the east arm holds `egress_port` and the read side of `egress_fifo`.
The FIFO's 4,096 storage flops are placed mainly in the spine south of the
hub, between the two merge columns whose 1,024 wires they take, because the
arm's 26 um could not take those wires at its mouth. Both arms are
therefore logic regions and not plain channels.

The partitions are placed as listed in the following table. The y of each
copy is a multiple of 0.192 um, which puts the partition's M4 and M6 pins on
the top's tracks. The south copies are not mirrored about x, so each bit of
a south partition lies 137.664 um below the same bit of the north one. The
egress merge pairs and the ingress broadcast nets then spread along the
spine instead of gathering at the arm's mouth (case R20 of the review).
Each partition has a placement halo of 4.32 um, which keeps the first
microns of the spine free for the wires from its pins.

=============== ========== ===================== ============ ====================
Instance        Position   Lower left (um)       Orientation  Pin edge
=============== ========== ===================== ============ ====================
`u_partition0`  North-west (1.08, 138.816)       R0           East, to the spine
`u_partition1`  North-east (189.378, 138.816)    MY           West, to the spine
`u_partition2`  South-west (1.08, 1.152)         R0           East, to the spine
`u_partition3`  South-east (189.378, 1.152)      MY           West, to the spine
=============== ========== ===================== ============ ====================

All signal pins of the partition lie on its spine-facing edge, on M4 and M6,
with ``clk`` at the middle of that edge and the control pins at its south
end, which is the end nearest the hub in the north copies. Inside, the data flows from that edge through the buffers
and rotators to the banks on the far side and back. The eight banks stand
in two rows of four with their pin edges facing the logic. The two tables
stand in the spine north of the hub with their pins facing each other,
`fakeram7_256x32` at (130.626, 158.832) in MY and `fakeram_256x64` at
(162.972, 158.832) in R0.

The top's ports lie on the edges that the specification gives to their
interfaces, as listed in the following table.

====== ===== =========== ==================================================
Edge   Pins  Layers      Ports
====== ===== =========== ==================================================
West   522   M4, M6      NTT ingress
East   530   M4, M6      Basis extension egress
North  99    M5, M7      AHB-Lite, ``fabric_clk``, ``fabric_rst_n``
South  101   M5, M7      Test, ``core_clk``, ``core_rst_n``
====== ===== =========== ==================================================

The sizes are derived in the following table. The partition starts from its
synthesis at depth 5. Track densities are those of the kit's layer pitches
(M3 27.8, M4 20.8, M5 20.8, M6 15.6 and M7 15.6 tracks per um), and outlines
are rounded to the 0.27 um row height.

==================== ================================================= ===============
Item                 Derivation                                        Value
==================== ================================================= ===============
Partition cells      22,098 cells at synthesis                         3,612 um2
Scan swap            7,416 flops to scan flops                         541 um2
Tap cells            One every 25 um of row                            42 um2
Partition macros     8 x 8.36 x 33.6 um                                2,247 um2
Partition core       6,442 um2 at 54% is 109.2 um square, rounded up   109.35 um
                     to 405 rows (53.9%)
Partition outline    109.35 um core and 1.08 um margin on each side    111.51 um
Partition pin edge   1,090 pins on 111.51 um of M4 and M6 (36.5        27% of tracks
                     tracks per um)
Arm height C         530 pins at the east edge (522 at the west), at   26.088 um
                     most 60% of the M4 and M6 tracks after straps
                     (951 tracks, up to 68 for straps)
Die height           2 x 111.51 + 26.088 = 249.108 um of core, rounded 251.64 um
                     up to 924 rows to put the partitions on the
                     track grid, and 2 x 1.08
Die width            1.2 x 251.64                                      301.968 um
Spine width S        301.968 - 2 x 111.51 - 2 x 1.08                   76.788 um
Die area             301.968 x 251.64                                  0.0760 mm2
Top region           Die less four partition outlines (spine 19,323,   26,249 um2
                     arms 2 x 2,909)
Top flops            10,053 scan flops and 4 on ``test_clk``, at scan  10,057
                     stitching
Top cells            23,901 of its own at synthesis, 25,791 placed     25,791
East arm flops       FIFO and egress registers, about 5,300 SDFHx1 in  66% of the arm
                     2,909 um2
Spine wiring         1,600 vertical wires in each half on M3, M5 and   37% of tracks
                     M7 (57 tracks per um after straps, 76.788 um)
==================== ================================================= ===============

The first placement gives 22,215 cells and 55% utilization in the partition
and 25,791 cells of the top's own, at 75% utilization with the partitions
(First Placement run record). The floorplan check holds the pin sides,
channel widths and utilization against the placed layout.

The partition outlines lie 26 um apart across an arm and 77 um across the
spine, and both gaps hold top logic, so there are no plain channels. The east
arm is the densest top region. Its flops alone fill 66% of the arm before the
FIFO's read multiplexers, so the FIFO is placed from the spine end of the arm
and may extend into the east half of the spine. Signals route on M2 to M6 in
the partitions and on M2 to M7 in the top. M8 and M9 carry power only. Logic
cells are RVT. The clock buffers of both levels and the clock muxes and
slice clock gates of the top are LVT, and no cell is SLVT, against a limit
of 25%.

8. Clock Tree
=============

The core clock enters at the middle of the south edge, next to the test
clocking that holds its muxes (`u_test_clocking/u_core_mux_top` and
`u_core_mux_partition<p>`). A trunk runs up the spine to the hub, and an
H-tree from there drives the four partition ``clk`` pins and the top
registers, including the port registers at the ends of both arms. The
longest top branch is about 280 um, from the pin to the far end of an arm,
and the path to a north partition's ``clk`` pin is about 230 um. The
partition branches run from the muxes to the hub and out to each ``clk`` pin,
buffered every 120 um.

The insertion limit is 600 ps from the ``core_clk`` pin to every flop and
macro clock pin at the slow corner, with all of them within 100 ps. It is
divided as shown in the following table.

=============================================== =============================
Segment                                         Budget
=============================================== =============================
Pin to partition ``clk``, through the mux        300 ps
Partition ``clk`` to its flops and macro pins    230 to 280 ps
Pin to the top's own flops and macro pins        500 to 600 ps
Every sink of the block                          500 to 600 ps
=============================================== =============================

The 66 macro clock pins, 16 in each partition and 2 at the top, are sinks
under the limit like the flops. Each is driven by its own clock gate, and the
tree balances the pin behind the gate. The margin between the planned 580 ps
and the limit is 20 ps. The clock tree check read 459.0 to 590.7 ps at SS
on the final layouts of d31c321, within the limit, and a skew of 131.8 ps,
over it, because each partition's own sinks spread over 96 ps and the
top's registers arrived about 25 ps after the partitions' (runs, top
sign-off from a clean checkout).

The top's register tree is balanced leaf by leaf once the tree builder has
run. Its delay buffers are removed, and each node of the tree takes whole
BUFx4 steps of about 28 ps at SS until the mean arrival of every leaf is
within half a step of the latest leaf's. The registers that the ingress
data and tag ports reach aim 25 ps ahead of the rest. Input delays count
from the reference register's early arrival and a capture register takes
its late one, so a late ingress register needs hold delay on every one of
its 530 ports (R21). The registers that ``in_valid`` reaches through its
gates aim at the mean, and those that ``out_ready`` reaches 10 ps after
it, since their input paths are the longest and their own paths have time
to spare. Port registers must stand within 5% of the period (47 ps) of the
mean.

Each ingress data pin feeds its skid register straight and its port
register through a gate. Before hold repair the pin is given two branches:
two HB4xp67 delay cells to the skid register, which needs about 50 ps of
hold delay at FF, and a BUFx4 to the port register's gate. Hold repair then
adds delay only to the branch that misses, and the port register's setup
path carries none of the skid register's delay.

In test mode the same muxes select the shift clocks, and the tree carries
``shift_clk<p>`` to partition ``p`` and ``shift_clk0`` to the top. The skew
within one phase is to be checked for hold by shift-mode STA (planned).

9. Power Grid and IR Drop
=========================

Bumps stand on one 50 um grid over the whole die, shared by the two rails
as a checkerboard, so each rail has 15 of the 30 bumps. M9 and M8 straps of
the two rails alternate at 3.125 um, so that every pad covers two M9 straps
of its rail, and M7 straps connect down to the partitions' M6 pins and to
the top's own M5 and M6 straps. The partitions use M1 and M2 rails with M5
and M6 straps. The IR analysis takes its sources as points along the M9
straps under each bump.

The specification's limit is 3% static drop per rail at 1.25 times the
full-rate workload, and at 1.25 times shift power with random fill. Static
drop scales with current, so the limit is 2.4% at the workload that the
sign-off measures. The drops of the two levels add, and the limit is divided
between them as shown in the following table.

========================== ==================================== =============
Item                       Derivation                           Value
========================== ==================================== =============
Limit at the workload      3.0% / 1.25                          2.4%
Density over a partition   32 mW on 111.51 x 111.51 um          2.57 W/mm2
Top share                  1.3% at 1.6 W/mm2 is 2.09% at 2.57   2.0%
                           W/mm2
Partition share            2.4% - 2.0%                          0.4%
========================== ==================================== =============

The starting figure of 1.3% at 1.6 W/mm2 is an estimate for this strap
pattern with point sources under the bumps. The partition outline shrank
with the buffer depth, so the density over a partition rose, and the scaled
drop of 2.09% now exceeds the top's share by 0.09%. The shares are kept, and
the IR check at both levels, in the functional and the shift workloads,
decides (planned). In the IR analysis a macro draws at least 1.5 mW per bank
and 2 mW per top macro, and where its Liberty view gives less, the
difference is added.

10. Power Estimate
==================

The power estimate is built up in the following table. The bank figure is
derived from the Liberty view, and the logic figures are first estimates to be
replaced by the workload's measured activity (planned).

======================== ================================================ =========
Item                     Derivation                                       Estimate
======================== ================================================ =========
Bank                     2 ports x 2 edges x 1.345 pJ x 25% of cycles x   1.5 mW
                         1.06 GHz = 1.43 mW
Banks of a partition     8 x 1.5 mW                                       12 mW
Partition logic          First estimate for 22,000 cells                  20 mW
Partition                12 + 20                                          32 mW
Top macros               2 x 2 mW                                         4 mW
Top logic                First estimate for about 20,000 cells            25 mW
Block                    4 x 32 + 4 + 25                                  157 mW
Average density          157 mW on 0.0760 mm2                             2.1 W/mm2
======================== ================================================ =========

A partition clocks each bank port in one cycle in four at full rate, because
it takes one ingress beat and sends one egress beat in every four cycles. The
tables are read once per tile, so their own figure from the Liberty view is
well below 2 mW. BIST clocks one port of every bank in every cycle and draws
about twice the workload's bank power, but it is not a sign-off workload.
