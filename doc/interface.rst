.. ==========================================================================
.. interface.rst
.. Ports, registers and behaviour of Beaminster-ROB
.. ==========================================================================

==============================
Beaminster-ROB Interface
==============================

Beaminster-ROB is the key-switch reorder buffer of the CKKS accelerator. It
accepts residues limb-major from the NTT unit and hands them to basis
extension digit-major. This document gives everything that is seen at the
ports and registers of the top level `rob_top` and of the hardened partition
`rob_partition`, fully enough to verify the block from.

1. Data Format
==============

A residue is 32 bits. A beat is 512 bits and carries 16 residues, residue
``r`` in bits ``32r+31`` to ``32r``.

1.1 Ingress tile
----------------

An ingress tile is one limb of one digit, 256 coefficients in 16 beats.
Ingress beat ``k`` (0 to 15) of a tile holds coefficients ``16k`` to
``16k+15``, coefficient ``16k+r`` in residue ``r``. The tile's tag
(``in_tag``) indexes the limb descriptor table, which gives the digit, the
scoreboard slot and the limb index of the tile.

1.2 Egress digit
----------------

A digit leaves as 64 egress beats, whatever its limb count. Egress beat ``j``
(0 to 63) holds coefficients ``4j`` to ``4j+3`` of every limb, coefficient-major
and limb-minor: coefficient ``4j+c`` of limb ``l`` is residue ``4c+l``.
Residues of limbs that the digit does not have are zero. Every beat of a
digit carries the digit's egress tag on ``out_tag``.

An L-limb digit therefore leaves at ``4L`` residues per cycle. The sustained
rate of 16 residues per cycle each way applies to four-limb digits.

2. Top-Level Ports
==================

The ports of `rob_top` are listed in the following table. Every input is
captured by a register and every output is driven by a register, with no
combinational path from an input to an output.

=================== ===== ====== =========== =====================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== =====================================
``core_clk``        in    1      --          Core clock, 941 ps
``core_rst_n``      in    1      async       Core reset, active low
``in_valid``        in    1      core_clk    Ingress beat valid
``in_ready``        out   1      core_clk    Ingress beat accepted when both high
``in_data``         in    512    core_clk    Ingress residues
``in_tag``          in    8      core_clk    Limb tag, read on a tile's first beat
``out_valid``       out   1      core_clk    Egress beat valid
``out_ready``       in    1      core_clk    Egress beat taken when both high
``out_data``        out   512    core_clk    Egress residues
``out_tag``         out   16     core_clk    Egress tag of the digit
``fabric_clk``      in    1      --          AHB-Lite clock, 2.5 ns, asynchronous
``fabric_rst_n``    in    1      async       AHB-Lite reset, active low
``hsel``            in    1      fabric_clk  Slave select
``haddr``           in    16     fabric_clk  Byte address
``htrans``          in    2      fabric_clk  Transfer type
``hwrite``          in    1      fabric_clk  Write
``hsize``           in    3      fabric_clk  Transfer size
``hburst``          in    3      fabric_clk  Burst type, not used
``hprot``           in    4      fabric_clk  Protection, not used
``hwdata``          in    32     fabric_clk  Write data
``hready``          in    1      fabric_clk  Bus ready
``hreadyout``       out   1      fabric_clk  Slave ready
``hrdata``          out   32     fabric_clk  Read data
``hresp``           out   1      fabric_clk  Response, 1 is ERROR
``test_clk``        in    1      --          Test clock, 2.5 ns
``test_mode``       in    1      static      Test mode
``scan_en``         in    1      static      Scan shift enable
``scan_in``         in    48     shift_clk   Chain ``c`` on ``shift_clk<c div 12>``
``scan_out``        out   48     shift_clk0  Scan chain outputs
=================== ===== ====== =========== =====================================

2.1 Ingress handshake
---------------------

A beat is accepted at a rising edge of ``core_clk`` where ``in_valid`` and
``in_ready`` are both high. The first beat accepted after reset starts a
tile, and so does every sixteenth beat after it. The ``in_tag`` of a tile's
first beat names the tile, and the tag of its other 15 beats is not read.
``in_valid`` may fall between beats of a tile. ``in_valid`` may also fall,
and ``in_data`` and ``in_tag`` change, before an offered beat is accepted.
``in_ready`` depends only on the block's state and never on ``in_valid`` in
the same cycle.

``in_ready`` is low while ``CONTROL.ENABLE`` is 0, through a core reset as
section 2.3 gives it, and while the ingress pipeline is stalled. The pipeline
stalls when the first beat of a tile fails the slot check (section 4.2).

2.2 Egress handshake
--------------------

A beat is taken at a rising edge of ``core_clk`` where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, ``out_data`` and
``out_tag`` hold until the beat is taken. ``out_ready`` may change in any
cycle. No beat is dropped or repeated when it falls.

Digits leave in the order in which they were released (section 4.3). The beats
of one digit leave in order, ``j`` = 0 to 63, and digits never interleave.

2.3 Reset
---------

Both resets are asynchronous at the pins and are synchronized inside the
block by two flip-flops in their own clock domain. The core domain enters
reset two ``core_clk`` cycles after ``core_rst_n`` falls. The fall of
``fabric_rst_n`` also reaches the fabric domain directly, so its registers
are reset at a rising edge of ``fabric_clk`` no later than the first one that
comes 1 ns or more after the fall. Each domain leaves reset two of its own
clock cycles after its pin rises. The resets and their minimum lengths are
listed in the following table.

================ ============================================ ===========================================
Reset            Minimum length                               Clears
================ ============================================ ===========================================
``core_rst_n``   16 ``core_clk`` and 4 ``fabric_clk`` cycles  Every core register, the partitions, slots,
                                                              pipelines, ``CONTROL``, status and BIST
``fabric_rst_n`` 4 ``fabric_clk`` cycles                      The AHB-Lite slave and the fabric half of
                                                              the bridge
================ ============================================ ===========================================

The core length covers the synchronizer, the registered copy of the reset into
each partition, the partition's own input register and the return path of its
reports, so that no report sent before the reset reaches the scoreboard after
it. It also lets the fabric domain see the core reset, so that a bridge
transfer in flight ends. Both clocks must run during either reset. The macros
are not cleared by either reset.

``in_ready`` and ``out_valid`` are low from the third rising edge of
``core_clk`` after ``core_rst_n`` falls until the core leaves reset. While the
core is in reset, every AHB-Lite access ends with an ERROR response (section
3.1). After the core reset, ``CONTROL.ENABLE`` is 0, so ``in_ready`` stays low
until software sets it.

A fabric reset alone does not disturb ingress or egress traffic.
``fabric_rst_n`` must reset the AHB-Lite master with the block, as the
AHB-Lite reset does, so the block is not addressed while it is low and a
transfer in flight when it falls ends with the reset. A write whose data
phase is cut by the fall is either not performed or performed with the data
driven before the fall. ``hreadyout`` is low from the edge at which the
fabric registers are reset until one cycle after the fabric domain leaves
reset. The first address phase
to the block after ``fabric_rst_n`` rises must not end before the third
rising edge of ``fabric_clk`` after the rise, unless ``hready`` is the block's
own ``hreadyout``, which holds the transfer until then.

The core reset is seen in the fabric domain between 2 and 4 ``fabric_clk``
cycles after the core domain enters or leaves reset. A transfer whose address
phase falls in that window ends either with ERROR or normally. A transfer
never hangs, and a write is never performed on state that is in reset or that
was reset after the write was accepted.

3. AHB-Lite Slave
=================

The slave takes single 32-bit transfers. ``hburst`` and ``hprot`` are not
read, and burst beats are taken as single transfers. A transfer is accepted in
a cycle where ``hsel``, ``hready`` and ``htrans[1]`` are high. Every accepted
transfer to a register completes with wait states (``hreadyout`` low) while the
request crosses to the core clock and back. IDLE and BUSY transfers get an
OKAY response with no wait state.

3.1 Responses
-------------

The following transfers end with the two-cycle ERROR response. A write with
an ERROR response changes nothing, with one exception. A table write in
flight when the core enters reset may already have reached the macro, which
no reset clears, so the entry then holds either its old or its new value.
Registers are reset in either case.

* ``hsize`` other than 2 (word), or ``haddr[1:0]`` other than 0.
* An address that no register or table entry occupies.
* Any access while the core is in reset, as seen by the fabric domain.
* A transfer in flight when the core enters reset.
* A table access while BIST is running.
* A table access while ``test_mode`` is high. It is refused in the fabric
  domain, without a request to the core domain, because the core clock
  then comes from the tester and may be stopped. A register access then
  completes normally.

A write to a read-only register completes with OKAY and changes nothing.

3.2 Register map
----------------

The registers are listed in the following table. All lie in the core clock
domain. Reserved bits read 0 and ignore writes.

========= ================ ====== ===========================================
Offset    Name             Access Fields
========= ================ ====== ===========================================
0x0000    ``ID``           RO     [31:0] 0x524F_4201
0x0004    ``CONTROL``      RW     [0] ENABLE, reset 0
0x0008    ``STATUS``       RO     [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE,
                                  [3] BIST_PASS, [4] BIST_REFUSED
0x000C    ``ERROR``        W1C    [0] LIMB_RANGE, sticky
0x0010    ``BIST_CONTROL`` WO     [0] START, reads 0
0x0014    ``BIST_BANKS``   RO     [31:0] fail bit of each bank, bit 8p+b for
                                  bank b of partition p
0x0018    ``BIST_TABLES``  RO     [0] descriptor table fail, [1] schedule
                                  table fail
0x001C    ``SLOTS``        RO     [7:0] slot claimed, [15:8] slot released
0x0400    ``DESCRIPTOR``   RW     256 entries of 32 bits, entry t at 0x0400+4t
0x0800    ``SCHEDULE``     RW     256 entries of 64 bits, low word of entry d at
                                  0x0800+8d, high word at 0x0804+8d
========= ================ ====== ===========================================

``STATUS.IDLE`` is 1 when no slot is claimed, no beat is in any pipeline
stage, buffer or FIFO, no tile is partly received, every partition credit is
back, and ``out_valid`` is low.

3.3 Tables
----------

A descriptor entry is laid out as follows: [7:0] digit, [10:8] slot, [13:12]
limb index, [23:16] modulus index. The modulus index is kept for the consumer's
software and is not used by the datapath. Other bits are stored and read back.

A schedule entry is laid out as follows: [15:0] egress tag, [33:32] limb count
minus 1. Other bits are stored and read back.

The macros have no write mask and the schedule entry is wider than the bus. A
write to a low word is staged, and a write to a high word writes the whole
entry in one cycle, with the staged low word. The staged word is the last low
word written to any entry, 0 after the core reset. A read of either word
returns the table's content.

A table lookup by traffic and an AHB access to the same table can meet in one
cycle. The lookup then takes the port, and the AHB access is performed in the
next cycle. A lookup that meets a write to its own entry therefore returns the
old entry, and one in any later cycle returns the new entry.

3.4 Programming rules
---------------------

Software programs both tables and then sets ``CONTROL.ENABLE``. The producer
must send the limbs of a digit before any limb of a later digit on the same
slot, because a limb for a busy slot stalls the ingress (section 4.2) until
that slot is read out. A digit's limbs must each arrive once. A digit sent
again, with the same tags, counts as a later digit on its slot, so all limbs of
the first copy must be sent before any limb of the second. A table entry
may be rewritten at any time, and takes effect for tiles whose first beat is
looked up after the write. A claimed digit keeps the limb count and egress
tag of its claim, so a schedule rewrite applies from the digit's next use.

4. Operation
============

4.1 Ingress and storage
-----------------------

Each tile's first beat is looked up in the descriptor table, and the
descriptor's digit is then looked up in the schedule table. The lookup is
made once per tile and held for its 16 beats. Ingress beat ``k`` is written
into partition ``k mod 4``, which holds 64 coefficients of each tile.

4.2 Slot check and claim
------------------------

The first beat of a tile with digit ``d``, slot ``s`` and limb ``l`` is
checked against slot ``s`` as shown in the following table.

====================================== =============================================
Slot state                             Outcome
====================================== =============================================
Free                                   Claimed: owner ``d``, limb count and egress tag
                                       from the schedule entry, limb ``l`` accepted
Owned by ``d``, limb ``l`` below its   Limb ``l`` accepted
claimed limb count and not yet
accepted
Owned by ``d``, limb ``l`` not below   Stall until the slot is free, then claimed
its claimed limb count
Owned by ``d``, limb ``l`` accepted    Stall until the slot is free, then claimed
Owned by another digit                 Stall until the slot is free, then claimed
====================================== =============================================

A tile that is not accepted into its slot's digit, and whose limb index is
not below the limb count of its own schedule lookup, is taken from the port
and discarded, ``ERROR.LIMB_RANGE`` is set, and the slot is not changed.
Such a tile never waits for its slot, but when it fails the slot check the
ingress pauses for one cycle before it is discarded.
A slot freed in one cycle can be claimed in the next. A claim and a release
never meet on one slot, because a released slot stays claimed until it is
read out.

4.3 Release
-----------

A claimed slot is ready when every limb of its digit has been accepted and has
landed in all four partitions. In each cycle the scoreboard releases at most
one ready slot, the one claimed earliest. A released slot is read out by all
four partitions in release order, and is free once all four have read it.

From the acceptance of the last beat of a digit's last tile to ``out_valid``
with its first egress beat, the latency is at most 20 cycles without
contention.

4.4 BIST
--------

Writing 1 to ``BIST_CONTROL.START`` starts a March C- test of all 34 macros,
the eight banks of each partition in parallel and the two tables. The start
is refused, and ``STATUS.BIST_REFUSED`` set until the next accepted start,
unless ``CONTROL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. A start while BIST
runs is also refused, and a refused start changes only ``BIST_REFUSED``.
``STATUS.BIST_BUSY`` is 1 while the test runs, and a write of 1 to
``CONTROL.ENABLE`` is then ignored. At the end, ``BIST_DONE`` is 1,
``BIST_PASS`` is 1 if no fail bit is set, and every macro holds zeros.
Software must then reload both tables before it sets ``CONTROL.ENABLE``. A
core reset during the test ends it. ``BIST_DONE`` and ``BIST_PASS`` read 0
after the core reset and from an accepted start until its end.

5. Test Mode
============

``test_mode`` is held high in both test modes and low in functional mode.
``test_clk`` is divided by four into four shift clocks a quarter period apart.
The divider is held at its first state while ``test_mode``, synchronized to
``test_clk`` by two flip-flops, is low. The first rising edge of
``shift_clk0`` is the third rising edge of ``test_clk`` after ``test_mode``
rises, and every fourth edge after it. Shift clock ``p`` rises ``p`` cycles of
``test_clk`` after ``shift_clk0``.

Partition ``p`` runs on ``shift_clk<p>`` and every register of the top on
``shift_clk0``. The bank clock gates and macro enables are held off while
``test_mode`` is high. In test mode each reset reaches the registers from its
pin, bypassing the synchronizers.

Scan chain ``c`` (0 to 47) starts at ``scan_in[c]``, runs through segment
``c mod 12`` of partition ``c div 12`` on ``shift_clk<c div 12>``, crosses
into the top through a lockup latch and ends at ``scan_out[c]`` on
``shift_clk0``. The lockup latch is clocked by ``shift_clk0`` and is
transparent while it is low, so every chain holds exactly as many bits as it
has flip-flops.

6. Partition Ports
==================

The ports of `rob_partition` are listed in the following table. All are
registered inside the partition and timed to ``clk``. A partition holds the
residues of coefficients ``16k+r`` with ``k mod 4`` equal to its index.

=================== ===== ====== ==============================================
Port                Dir   Width  Function
=================== ===== ====== ==============================================
``clk``             in    1      Partition clock
``rst_n``           in    1      Synchronous reset, active low
``in_valid``        in    1      Ingress beat valid
``in_data``         in    512    Ingress residues
``in_slot``         in    3      Slot
``in_limb``         in    2      Limb index
``in_beat``         in    2      Local beat ``m`` = ``k div 4``
``in_credit``       out   1      One ingress buffer entry freed
``landed_valid``    out   1      Local beat 3 of a limb has been written
``landed_slot``     out   3      Slot of the landed limb
``landed_limb``     out   2      Limb index of the landed limb
``release_valid``   in    1      Slot released
``release_slot``    in    3      Released slot
``release_limbs``   in    2      Limb count minus 1 of the released digit
``drained_valid``   out   1      All 16 local beats of a slot have been read
``drained_slot``    out   3      Slot read out
``out_credit``      in    1      Grant of one egress beat
``out_valid``       out   1      Egress beat valid
``out_data``        out   512    Egress residues
``bist_start``      in    1      BIST start pulse
``bist_busy``       out   1      BIST running
``bist_done``       out   1      BIST ended since the last start
``bist_fail``       out   8      Fail bit of each bank
``test_mode``       in    1      Test mode
``scan_en``         in    1      Scan shift enable
``scan_in``         in    12     Segment inputs
``scan_out``        out   12     Segment outputs
=================== ===== ====== ==============================================

6.1 Ingress
-----------

The top sends a beat with ``in_valid`` only while it holds a credit for the
partition. It holds ``BUFFER_DEPTH`` credits after reset and gets one back
with each ``in_credit`` pulse. The four local beats of one limb arrive in
order, ``in_beat`` 0 to 3. A beat passes the ingress buffer in the cycle it
arrives unless the banks are busy with BIST. Beats that arrive while BIST
runs wait in the buffer, in order, and are written once it ends. The top of
this design starts BIST only when the block is idle, so inside `rob_top` the
buffer holds a beat only in a partition bench.

6.2 Bank mapping
----------------

A bank word holds one limb's residues for an even and odd coefficient pair,
the even coefficient in bits 31 to 0. For pair index ``i`` (0 to 7 within an
ingress beat, residues ``2i`` and ``2i+1``), local beat ``m`` and limb ``l``
of slot ``s``, the bank is ``(i + 2l) mod 8`` and the word address is
``16s + 4m + l``.

6.3 Egress
----------

The partition reads each released slot as 16 local egress beats
``e = 4m + q`` (``m`` and ``q`` 0 to 3), which are global egress beats
``j = 16m + 4p + q`` of the digit for partition ``p``. Beat ``e`` holds the
residues of pairs ``2q`` and ``2q+1`` of local beat ``m``, laid out as in
section 1.2. Lanes of limbs above ``release_limbs`` are zero.

The partition sends one beat with ``out_valid`` for each ``out_credit``,
in order, as soon as it has both a credit and a beat. The top grants at most
one credit a cycle, in global egress order, and at most as many as it has
free entries to receive them.
