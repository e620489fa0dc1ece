.. ==========================================================================
.. function.rst
.. Bench, coverage and mutant runs
.. ==========================================================================

=============================
Bench, Coverage and Mutants
=============================

1. Top level
============

The top-level bench runs twelve cases under the sign-off command
(``--only design,bench,coverage,mutants``). Every run passed at 7d4316d. The
figures are listed in the following table.

================================ ================= ==========
Figure                           Measured          Bar
================================ ================= ==========
Lines covered                    97.4% (894/918)   90%
Branches covered                 96.1% (398/414)   90%
Mutants caught, all modules      24 of 30          26
Mutants caught, control logic    16 of 20          14
================================ ================= ==========

The survivors over all modules were these, none of which a test at the
top's pins can reach in this design:

* ``ahb_bridge`` request low count: with a 2.5 ns fabric clock the request is
  always seen low for two core cycles, so the second read is redundant.
* Partition BIST fail compare (two mutants): only a failing macro reaches it.
* Read sequencer reads above the limb count: those lanes are zeroed, so the
  extra reads reach no output.
* Partition ingress buffer write pointer: the buffer stores only while the
  partition's BIST runs, and the top starts BIST only when idle.
* ``descriptor_table`` host hold register: the registers always take the
  fresh read data.

The control-logic survivors were the ingress buffer's read pointer, the
test-mode bank write enable, the ingress credit stall and the BIST read
sequencing.

Fault injection was then added to the three macro models
(``+macro_fault=PATH:BIT:VALUE[:ADDRESS]``, a stuck read bit or cell in every
model whose instance name contains PATH), with a ``bist_fault`` run and
faulty-macro BIST passes at the end of the ``registers`` and ``test_mode``
runs. The two ``reset_random`` seeds were merged into one run to stay within
twelve. The BIST fail compare, the BIST read enable and the BIST drain
element are now caught, and the score rose to 25 of 30 over all modules and
17 of 20 in control logic. The five survivors over all modules are the
redundant bridge wait, reads above the limb count, the ingress buffer's write
pointer reset value, the descriptor table's host hold register and the
partition's egress credit count. The three in control logic are the ingress
buffer's read pointer, the test-mode bank write enable and the ingress credit
stall. None has an outcome at the pins of ``rob_top``, and the top's score stays open in ``signoff/pending``.

1.1 Survivor round at b88ef55
-----------------------------

The draw at b88ef55 left seven survivors, five over all modules and two more
in control logic, at 25 of 30 and 18 of 20. Each was traced from the RTL to
the pins. The mutant, the input sequence that would show it and the reason no
such sequence exists are listed in the following table.

======================== ============================ ==============================================
Mutant                   Needed at the pins           Why no test reaches it
======================== ============================ ==============================================
Partition 2 ingress      Five beats stored in the     The buffer stores a beat only while the
buffer, entry 4 slot bit partition's ingress buffer   partition's BIST runs. BIST starts only with
stuck at 0 in the head                                ``ENABLE`` 0 and ``STATUS.IDLE`` 1, and
select                                                ``ENABLE`` is held at 0 until it ends, so no
                                                      beat reaches a partition during BIST.
``ahb_bridge`` request   The synchronized request     The count then reaches 2 after one low sample
low count, bit 0         low for exactly one core     instead of two. Every low phase of the request
inverted in the          cycle before it rises        lasts at least one fabric cycle, which spans
increment                                             two or three core edges. After a core reset the
                                                      fabric side still sees the reset for 2 to 4
                                                      fabric cycles, so no request rises before the
                                                      count is 2. A fabric clock faster than twice
                                                      the core clock would be needed.
Partition 0 read         A lane of a limb above the   Digits of one or three limbs read one more
sequencer, limb count    limb count that is not       limb's banks. The read rotator clears those
bit 0 stuck at 1 in the  zero                         lanes from the registered limb count, not from
read enable                                           the enable, and every lane it passes was read
                                                      in the same beat. Only the macro's held output
                                                      changes, which reaches ``out_data`` only in
                                                      test mode, where the specification defines no
                                                      egress data.
``descriptor_table``     A host read that takes the   The core registers sample the host read data
host hold, bit 9         held word                    in every cycle and use the sample of the cycle
inverted at the read                                  after the grant, when the fresh flag is always
mux                                                   1. In test mode no host access is granted.
Partition 2 egress       A credit that reaches        The count matters only for a credit that
credit count, never      partition 2 before its beat  arrives before its beat. The top grants credits
counts up                                             in egress order, one a cycle, so partition
                                                      ``p`` gets the first credit of a digit no
                                                      sooner than ``4p + 3`` cycles after the
                                                      release, and its first beat is ready after 4.
                                                      Between its groups
                                                      of four credits come at least twelve grants to
                                                      the other partitions, in which it refills.
                                                      Only partition 0 takes a credit ahead of its
                                                      beat.
Partition 1 bank 4 write A word written in test mode  Every word that a functional read returns was
enable, ``~test_mode``   and read in functional mode  written by the same digit in functional mode,
stuck at 1               without a rewrite            because a slot is released only when every
                                                      limb below its count has landed, and BIST
                                                      writes every word before it reads it. Only
                                                      lowering ``test_mode`` while a digit that
                                                      landed in test mode waits for egress would
                                                      show it, and ``test_mode`` is static.
Ingress credit stall,    A partition's ingress credit Ingress beat ``k`` goes to partition
stuck at 0               count at 1 or below          ``k mod 4``, so a partition takes at most one
                                                      beat every four cycles and returns its credit
                                                      three cycles after the top sends it. The
                                                      count never falls below 4.
======================== ============================ ==============================================

The quantities behind these reasons were measured over all twelve runs with
a copy of the bench that monitors the named registers, kept outside the
repository because the bench may not reach inside the design. The ingress
credit count never fell below 4, the egress credit count of partitions 1 to
3 stayed at 0 and that of partition 0 reached 1, the ingress buffers never
held a beat, the synchronized request was never low for fewer than 13 core
cycles (8 in test mode), and the descriptor table's hold register was never
selected in the cycle the core registers use. These are simulation results,
not proofs, and the tool proved none of the seven equivalent.

The bench gained one case in the ``slots`` run. The busy-slot stall had been
checked only for a repeated digit led by its claiming limb, whose accepted
bit is set with the claim. A four-limb digit is now repeated on each of the
eight slots, its second copy led by limb 1, 2 or 3, and all eight must stall
until the first copy has left. The figures are listed in the following table.

================================ ================= =================
Figure                           b88ef55           6f83e71
================================ ================= =================
Lines covered                    98.1% (891/908)   98.1% (891/908)
Branches covered                 98.0% (392/400)   98.0% (392/400)
Mutants caught, all modules      25 of 30          25 of 30
Mutants caught, control logic    18 of 20          18 of 20
================================ ================= =================

The draw and its seven survivors are unchanged, so the top's mutant score
stays open. A review draw (``--seed 2``) shows what the new case adds. A
mutant there that keeps slot 5 from marking the limbs it accepts after the
claim survived before and is now caught by the ``slots`` run, which raises
that draw's control-logic score from 17 to 18 of 20.

Table accesses in test mode were found unchecked. The descriptor and
schedule tables grant no host access while ``test_mode`` is high, so by the
RTL such an access waits until a core reset, which no response in the
specification's list covers. This was read from the RTL and not simulated.

1.2 Registered table reads at cb239d1
-------------------------------------

Commit cb239d1 registers the lookup read data of both tables (review case
R19), answers a table access in test mode with ERROR (review case R22),
folds the two table wrappers into `table_ram` and moves the fault injection
of the macro models into one include file. ``make function-rob_top`` and
``make function-rob_partition`` were run on it, with the sign-off command
limited to three cores. Every bench run passed at both levels. The top's
figures are listed in the following table.

================================ ======================== =================
Figure                           d31c321                  cb239d1
================================ ======================== =================
Bench runs passed                12 of 12                 12 of 12
Ingress and egress rate          16.0, 16.0 residues      16.0, 16.0
                                 per cycle                residues per cycle
Release latency                  16 cycles                18 cycles
Lines covered                    98.1% (891/908)          98.1% (856/873)
Branches covered                 98.0% (392/400)          97.7% (375/384)
Mutants caught, all modules      25 of 30                 26 of 30
Mutants caught, control logic    18 of 20                 18 of 20
================================ ======================== =================

The d31c321 figures are those of signoff-top-full-2. The line and branch
totals fell because the two wrappers became one module. The branch lost is
the wait of `core_registers` for a table grant, which is reached only when a
host access meets a lookup in the same cycle. The lookups now come at other
cycles of the bench's traffic, and no run makes that meeting.

The rise to 26 of 30 comes from the draw and not from a better test. The
host hold register of `descriptor_table` is no longer drawn after the fold,
and the six other survivors are the ones traced in section 1.1 (the bridge
wait, reads above the limb count, the ingress buffer's slot select, the
partition's egress credit, the test-mode bank write enable and the ingress
credit stall). The top's mutant score therefore left ``signoff/pending``.

The partition's figures are unchanged at 100% of lines (270/270), 100% of
branches (112/112), 27 of 30 mutants and 18 of 20 in control logic.

2. Partition
============

Tested where it stands in the top's bench alone, the partition reached
93.8% of lines and 89.5% of branches, and 24 of 30 mutants. The partition's
own bench (``tb/partition_tb.sv``, four runs including one on a register file
model with a stuck read bit) was then added as an extra bench. The figures
are listed in the following table.

================================ ================= ===================
Figure                           Top's bench only  With partition bench
================================ ================= ===================
Lines covered                    93.8%             100% (260/260)
Branches covered                 89.5%             100% (114/114)
Mutants caught, all modules      24 of 30          27 of 30
Mutants caught, control logic    16 of 20          18 of 20
================================ ================= ===================

Five mutants survive, and none changes a port in zero-delay simulation:
two inverted clocks into gated clock cells, which move a write by half a
cycle to an edge where nothing reads the word; a write enable whose clock is
already gated by the same enable; the BIST pass counter restarting at 4,
which shortens the test but still reads every word as 0 and 1; and the reset
value of the BIST pass state, which every start overwrites.

3. Weakness
===========

The partition's ingress buffer holds a beat only while BIST runs. Inside
``rob_top`` that never happens, because BIST starts only when the block is
idle, so the buffer's storage serves no function there. This is listed in
the review table as an open finding.
