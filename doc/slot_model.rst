.. ==========================================================================
.. slot_model.rst
.. Model checks of the slot lifecycle
.. ==========================================================================

==============================
Slot Lifecycle Model
==============================

The slot lifecycle of Beaminster-ROB is checked with the explicit-state
model checker Rumur in two Murphi models. The message model
(``formal/slot_messages.m``) treats the hub, the scoreboard and the
partitions as agents that exchange messages with arbitrary delay. The
pipeline model (``formal/slot_pipeline.m``) steps the hub, the scoreboard
and the partition report paths one core cycle at a time and adds the core
reset. Both follow the Beaminster-ROB Interface specification, sections 3.4,
4.2, 4.3 and 6. ``make model`` builds and runs every check listed in
section 4 and fails on any error, deadlock, missing tool or a run longer than
300 s.

1. Message Model
================

1.1 Agents and messages
-----------------------

The producer sends tiles in any order that section 3.4 of the specification
allows. The hub holds one tile. Its first beat is checked against the slot
and is claimed, accepted, discarded or stalled as in section 4.2. An
accepted tile sends one beat write to each partition in partition order,
through a queue of two entries. Each partition writes its bank word, sends a
landed report, reads out released slots in the order of its release queue
and sends a drained report. The scoreboard counts the reports, releases the
oldest-claimed ready slot and frees a slot once every partition has drained
it. A stalled tile stays in the hub until its slot is free, and its claim
is then the reclaim.

A message that the receiving state does not expect is an error. These are a
landed report for a slot that is not claimed, for a limb that is not
accepted or for a limb that already landed, and a drained report for a slot
that is not released or that was already drained by that partition.

1.2 Stream
----------

The stream used by the message model is listed in the following table.
Instances 0 and 1 are the same digit with the same tags, so instance 1 is a
repeated digit.

======== ===== ==== ===== =============================================
Instance Digit Slot Limbs Purpose
======== ===== ==== ===== =============================================
0        0     0    2     First owner of slot 0
1        0     0    2     Repeated digit on the same slot
2        1     0    1     Other digit reusing slot 0
3        2     1    2     Second slot, for the release order
stray    1     0    --    Limb 1 of digit 1, outside its limb count
======== ===== ==== ===== =============================================

1.3 Properties
--------------

The properties of the message model are listed in the following table.

============== ==============================================================
Property       Check
============== ==============================================================
Ownership      A bank word is written only while its slot is claimed by the
               digit of the beat, and never while it holds unread data
Data           A released digit reads, in every partition, only words that
               its own tiles wrote, and no word above its limb count is
               written
Order          Digits on one slot are released in arrival order, and every
               partition reads slots in release order
Range          A tile outside its limb count never claims, accepts or writes
Deadlock       Every state reaches the end of the stream
============== ==============================================================

The release picks the oldest-claimed ready slot by construction. The order
check therefore shows that this rule, together with the per-slot order of
the producer, keeps egress in release order. It does not test the rule
itself.

2. Pipeline Model
=================

2.1 Stage timing
----------------

The pipeline model holds the owner, limb count, accepted mask, landed masks
per partition, drained bits and the age order of each slot, and one
register for each stage in the following table, counted from the acceptance
of a beat at the ingress port in cycle 0. Each cycle is one rule, and
its choices are the producer's next tile, a gap before any beat, one egress
read grant per partition and the start of the core reset.

===== =============================================================
Cycle Register
===== =============================================================
1     Lookup stage holds the tile
2     Hub register, slot check and claim on the tile's first beat
3     Partition input register
4     Write rotator register
5     Bank word written
6     Landed report registered at the partition output
7     Landed mask updated in the scoreboard
8     Release decision registered, slot marked released
9     Release registered at the partition input
10    Read sequencer starts, one local egress beat per grant
--    Drained report registered after the last local egress beat
--    Drained bit set, slot free in the same cycle
--    Slot claimable in the next cycle
===== =============================================================

No stall or bypass is modelled beyond those that the specification states,
apart from the read sequencer, which takes the release input register
directly when its release queue is empty. The partition ingress buffer never
fills, because a partition receives one beat in every two cycles at the
model size and writes one beat a cycle, so ingress credits are left out.

2.2 Stream
----------

The stream used by the pipeline model is listed in the following table. It
contains a one-limb digit followed at once by another digit on the same
slot.

======== ===== ==== ===== =============================================
Instance Digit Slot Limbs Purpose
======== ===== ==== ===== =============================================
0        0     0    1     One-limb digit
1        0     0    1     Repeated digit, same tags
2        1     0    2     Other digit reusing slot 0
3        2     0    1     Third reuse of slot 0
4        3     1    1     Second slot, for the release order
======== ===== ==== ===== =============================================

The stream starts again once every digit is out, so the end of the stream is
not taken for a deadlock.

2.3 Core reset
--------------

The core reset hits once, in any cycle, and holds the top for
``RESET_CYCLES`` cycles of the synchronized reset. The partition reset is a
registered copy, ``PARTITION_RESET_DELAY`` cycles behind the top, and the
partition reports reach the scoreboard one cycle after they are registered.
The reset clears every valid bit and every slot but no bank word. The
producer starts a fresh stream in the first cycle after the top leaves
reset, which is earlier than software can set ``CONTROL.ENABLE``, so the
check is conservative.

Every register that holds content from before the reset is marked old. An
old landed or drained report that reaches the scoreboard out of reset is an
error. An old beat can still be written into a bank, because the banks are
not reset, and it is an error only when it overwrites a word of the new run.

2.4 Properties
--------------

The properties of the pipeline model are listed in the following table.

============== ==============================================================
Property       Check
============== ==============================================================
Reuse          A bank write never lands on a word that has not been read out
Reports        A landed report is counted only for the slot's owner, only
               for an accepted limb and only once, and no report from before
               the reset reaches the scoreboard after it
Release        A claim and a release never fall on one slot in one cycle,
               and digits on one slot are released in arrival order
Data           A released digit reads only its own words, in release order
Deadlock       No state in which every choice leaves the state unchanged,
               other than the end of the stream
============== ==============================================================

3. Sizes and Omissions
======================

The model sizes against the design are listed in the following table. Two
slots, two partitions and two limbs are the smallest sizes at which two
digits collide on a slot while another slot is in use.

======================== ======= ======== ====================
Size                     Design  Message  Pipeline
======================== ======= ======== ====================
Slots                    8       2        2
Partitions               4       2        2
Limbs per digit          1 to 4  1 to 2   1 to 2
Local beats per tile     4       1        2 (4 in one run)
Local egress beats       16      1        4 (16 in one run)
Partition write queue    8       2        not needed
======================== ======= ======== ====================

The following are left out of both models.

* The ingress port, the descriptor and schedule tables and every AHB-Lite
  access. A tile's digit, slot, limb index and limb count are fixed by the
  stream.
* Lane rotation and bank mapping. A word stands for the eight bank words of
  one limb at one local beat.
* The egress merge and ``egress_fifo``. Each partition gets an independent
  read grant in every cycle, which covers every order of grants that the top
  can make.
* A read and a write of one bank word in the same cycle. The model orders a
  read before a write within a cycle and does not flag the case.
* BIST and test mode.

The pipeline model also leaves out the stray tile (covered by the message
model), more than one reset per run and the reset synchronizer itself.

4. Results
==========

The runs of ``make model`` are listed in the following table, on four
threads. A run with a rule switch must end in the stated counterexample, so
each check is seen to fail. Times exclude the C compile.

========================== ======== ====== ====================================
Run                        States   Time   Result
========================== ======== ====== ====================================
messages                   134851   1 s    No error
messages_same_owner        4130     0 s    Word overwritten before read-out
messages_any_order         29555    0 s    Deadlock
messages_no_range          10       0 s    Accepted limb outside the limb count
pipeline                   72963    3 s    No error
pipeline_full_beats        870820   53 s   No error
pipeline_reset_2           72949    3 s    No error
pipeline_reset_1           1297     0 s    Old landed report reaches scoreboard
pipeline_delay_2_reset_3   77520    3 s    No error
pipeline_delay_2_reset_2   165      0 s    Old landed report reaches scoreboard
pipeline_same_owner        130      0 s    Word overwritten before read-out
pipeline_late_claim        274      0 s    Word overwritten before read-out
pipeline_any_order         21527    1 s    Deadlock
========================== ======== ====== ====================================

The ``pipeline`` runs use ``RESET_CYCLES`` of 16 and
``PARTITION_RESET_DELAY`` of 1 unless the table states otherwise. State
counts with four threads can differ slightly between runs.

5. Findings
===========

5.1 Repeated digit
------------------

A repeated digit whose first beat is accepted because the slot owner is the
same digit overwrites a word of the first copy before it is read out. Both
models show it within the first tiles of the stream. In the message model
digit 0 has both limbs accepted, the repeat of limb 0 is accepted and its
beat overwrites the word in partition 0 before the first copy lands. The
rule of section 4.2, which stalls a limb whose accepted bit is set, removes
the case, and no other property fails with it.

5.2 Claim at the hub
--------------------

A slot that is claimed at the first landed report instead of at the hub lets
the next digit on the slot pass the slot check while the first digit is
still in the partitions. At the pipeline model's size the second digit's
beat 0 overwrites the first digit's word three cycles after its own check.
The claim at the hub removes the case.

5.3 Producer order
------------------

A limb of a later digit on a slot, sent before every limb of the earlier
digit, stalls the hub until the slot is free, and the slot never completes
because its missing limb waits behind the stall. Both models deadlock. The
programming rule of section 3.4 is therefore required, and under it neither
model deadlocks.

Two copies of one digit cannot be told apart by the hub. A copy whose limb
is sent before the previous copy is complete is merged into it, so the
producer rule must treat a repeated digit as a later digit on the slot. The
models apply the full rule to repeats in every run.

5.4 Limb range
--------------

A tile outside its digit's limb count that reaches a free slot claims it
when the range check is off. The model checks the range against the
digit's limb count before the slot state, so the tile neither claims nor
changes the slot. Each digit of the stream has one limb count, so this
order gives the outcome of the rule of section 4.2, which range-checks only
a tile that is not accepted into its slot's digit. The one-cycle pause of
the ingress before such a tile is discarded is not modelled.

5.5 Minimum core reset
----------------------

The shortest synchronized core reset that keeps every old report out of
the scoreboard is listed in the following table.

====================== =============== ================================
Partition reset delay  Minimum length  Failure one cycle shorter
====================== =============== ================================
1 cycle                2 cycles        Old landed report counted
2 cycles               3 cycles        Old landed report counted
====================== =============== ================================

The minimum is one cycle more than the partition reset delay, because a
report registered in the last cycle before the partition enters reset
reaches the scoreboard one cycle later. The delay of 2 covers a partition
that registers its reset input once more. With that delay the first beat
after the reset still reaches the partition after it leaves reset, because
the lookup stage adds one cycle. The specification's 16 core cycles hold
with a margin of at least 13 cycles, so the report path does not set the
minimum. The lengths count cycles of the synchronized reset at the top, and
a pulse at the pin can be seen one cycle shorter after the synchronizer.

5.6 Reuse margin
----------------

With the stage timing of section 2.1, the last read of a slot and the first
bank write of its next owner are five cycles apart. The model confirms that
no reuse write meets an unread word and that a claim never meets a release,
at both sizes and with every pattern of egress grants.
