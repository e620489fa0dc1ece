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
