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

1.3 Table access in test mode
-----------------------------

The Beaminster-ROB Interface (section 3.1) now lists a table access while
``test_mode`` is high among the transfers that end with the two-cycle
ERROR response, refused in the fabric domain. The ``test_mode_tables`` run
checks this. It programs digit 21 in functional mode and asserts both
resets with ``core_clk`` and ``fabric_clk`` running. It then raises
``test_mode`` with ``scan_en`` low, starts ``test_clk`` and releases the
resets on ``shift_clk0``, as the Beaminster-ROB Integration Notes
(section 6) require. The accesses made in test mode are listed in the
following table.

============================================== ================= ==============================
Access                                         Expected          Bound
============================================== ================= ==============================
Read of ``ID``                                 OKAY, 0x524F_4201 At least one wait state
Unmapped read (0x0020)                         Two-cycle ERROR   100 shift cycles
Descriptor entry 84, read and write            Two-cycle ERROR   Wait states of the ``ID`` read
Schedule entry 21, read and write of each word Two-cycle ERROR   Wait states of the ``ID`` read
``ID`` and ``CONTROL`` again                   OKAY              100 shift cycles
============================================== ================= ==============================

A refused table access makes no request to the core domain, so its ERROR
may take no more wait states than a register read, which crosses to the
core and back. A transfer that has no response after 100 shift cycles is
reported as a hang. ``test_mode`` then falls under both resets. In
functional mode the descriptor entry and both schedule words must still
hold the values written before test mode, digit 21 must leave with its
tag, and a rewrite of each table must read back and take effect.

The run is an extra bench of the top's sign-off configuration, because the
bench of ``design.json`` already holds the twelve runs that the sign-off
command allows. The sign-off command runs extra benches in its coverage
and mutant checks, not in its bench check.

On the frozen RTL, with the bench of 5ec3abb, the run fails as expected.
Lines of its log in the coverage probe are these:

.. code-block:: text

   test mode: register read in 8 wait states
   test mode: unmapped read refused in 0 wait states
   ERROR [test_mode_tables] core cycle 1647 fabric cycle 620: test mode descriptor read: hang, no response within 100 shift_clk0 cycles
   ERROR [test_mode_tables] core cycle 2721 fabric cycle 1024: test mode descriptor write: slave busy, hreadyout low for 100 shift cycles before the address phase

The slave stays busy after the hang, so each of the nine later transfers
in test mode reports ``hreadyout`` low before its address phase, ten
errors in all. The checks after test mode pass. The sign-off runs at
5ec3abb are listed in the following table.

=========================== ======================= ==========================================
Run                         Checks                  Result
=========================== ======================= ==========================================
signoff_bench_top           lock, design, bench     Pass. The twelve runs of ``design.json``
                                                    pass, and ``bench/runs`` counts 12 of 12
coverage probe              coverage                Open, ``test_mode_tables`` does not pass,
                                                    no line or branch figure
mutant probe                mutants                 Open, the same run fails with no mutant
                                                    on, no mutant drawn
=========================== ======================= ==========================================

Both failures stood in ``signoff/pending`` until the RTL refused the
access (section 1.2). Gate simulation was not run.

1.4 Partition bench at a release
--------------------------------

At a release the sign-off command counts only the bench of the design's own
JSON in its coverage and mutant checks, and not the extra benches. For the
partition that bench was ``rob_tb``, which reaches the partition only
through ``rob_top``. The release run of the build of 3d8d01f
(``rob_partition_release``) failed on mutants alone, with these lines:

.. code-block:: text

   all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Four of the release survivors need a beat stored in the ingress buffer: its
head select bit 160, the slot bit of entry 4, the read select bit 2 and the
bypass with ``empty`` stuck at 0. The buffer stores only while the
partition's BIST runs, and the top starts BIST only when idle (section 1.1).
In the same release run ``rob_tb`` never took the buffer's push, pop and
count branches, so no new check inside the top's runs can catch them. The BIST step restarting at 4 changes only the partition's BIST
length, from 775 to 1,007 cycles, which the top hides behind the 2,560
cycles of its table March C-.

``tb/partition_tb.sv`` is therefore now the bench of the partition's design
JSON, and ``rob_tb`` with its twelve runs is an extra bench of the
partition's configuration. The ``bist_fault`` run uses
``+macro_fault=gen_bank:0:1:1`` on the standard register file model, the
same stuck bit at address 1 in every bank, and the separate stuck-bit model
was removed. The bench also checks that ``bist_busy`` lasts exactly 775
cycles: 128 steps in each of the six March C- elements, one more in each of
the four with a read and a write for the trailing write, and three drain
steps. The RTL and the top's configuration are unchanged.

``signoff run signoff/rob_partition.toml --only
lock,design,bench,coverage,mutants`` (run ``signoff_pmut``, e997223 with
these changes) passed every check. The figures against those of the 3d8d01f
build are listed in the following table, where the release figures are the
ones that the sign-off command reports for the design's own bench alone.

================================ ======================== ==========================
Figure                           3d8d01f                  This change
================================ ======================== ==========================
Bench runs of the design JSON    12 of 12 (``rob_tb``)    4 of 4 (``partition_tb``)
Lines covered                    100% (270/270)           100% (270/270)
Lines covered at a release       95.2%                    100%
Branches covered                 100% (112/112)           100% (112/112)
Branches covered at a release    94.6%                    100%
Mutants caught, all modules      27 of 30                 27 of 30
Mutants caught at a release      25 of 30                 27 of 30
Control logic                    18 of 20                 19 of 20
Control logic at a release       16 of 20                 19 of 20
================================ ======================== ==========================

The four survivors are those of section 2 less the BIST step: the two
inverted clocks into gated clock cells, the bank 7 macro write enable
stuck at 1 behind its own clock gate, and the reset value of the BIST
element, which every start overwrites.

``--release`` cannot be combined with ``--only`` ("a release runs every
check: drop --only"), so no release run was made. Gate simulation was run
on its own (``signoff_pmut_gates``) on copies of the synthesized and final
netlists of the 3d8d01f build and passed 8 of 8 items, each run from three
random starts and from all ones. The synthesis stamp hashes the design
JSON, so the next build reruns synthesis. A hand run of the synthesis
script gave a netlist identical to that of 3d8d01f, so the later stages
keep their stamps. No other check was run.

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
The BIST pass counter is caught since section 1.4 by a check of the BIST
length.

3. Weakness
===========

The partition's ingress buffer holds a beat only while BIST runs. Inside
``rob_top`` that never happens, because BIST starts only when the block is
idle, so the buffer's storage serves no function there. This is listed in
the review table as an open finding.
