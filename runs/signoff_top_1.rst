.. ==========================================================================
.. signoff_top_1.rst
.. First routed top and its trial sign-off
.. ==========================================================================

==================================
First Routed Top, Trial Sign-off
==================================

1. Run
======

The top of commit bca3e5a was taken through the whole flow to GDS against
the partition views of the first partition sign-off run (latency 344.9 ps),
with 4 threads. Global routing ended with no overflow, and the detailed
router took 27 minutes and eight iterations from 2,785 markers to none.
The final database had 36,899 cells and 6,230 um2 of cells. It was judged
by the sign-off command with the logic, layout and timing groups (``--only
logic,layout,timing``), which leaves out the bench, DRC, LVS and the levels
check. The results are listed in the following table.

============ ====== =======================================================
Check        Result Figure or first failing item
============ ====== =======================================================
size         pass   23,867 cells at synthesis
equiv        pass
rtl          pass
placement    pass
grid         pass
macros       pass
parasitics   pass
routing      pass   0 router violations, 681,120 um of wire
power        pass   23.7 mW
corners      pass
sdc          pass
exceptions   pass
structure    fail   8 unread AHB inputs not listed
crossings    fail   119 crossings with no entry, and 48 lockup latches
                    whose clock pins took no clock in func
electrical   fail   106 pins over the 0.32 ns slew limit at SS, and 215
                    ports with no buffer between pin and logic
slack        fail   setup -0.4 ps at SS, hold -9.3 ps at FF in func; hold
                    -439 ps in shift (scan inputs into the partitions)
ir           fail   2.46% on VDD against 2.0%, with one source point a bump
clocks       fail   port register skew 71 ps against 47 ps; test_clk drove
                    four divider flops with no tree
constrained  fail   the 48 lockup latches in func
============ ====== =======================================================

The flat clock check (``scripts/check_clock_tree.tcl``) read an insertion
of 521.6 to 663.5 ps and a skew of 141.9 ps at SS, against 600 ps and
100 ps. The top's own registers spread from 539.5 to 663.5 ps, and the
partitions' from 521.6 to 632.6 ps.

2. Causes and fixes
===================

The fixes below went into the next run, each from the item named.

* Structure: ``hburst``, ``hprot`` and ``htrans[0]`` are listed as unread,
  since the slave takes single transfers only.
* Crossings: the reset pins, the bridge's request and acknowledge, the
  synchronized core reset into the fabric domain and the held request and
  response words are listed with their schemes. In func the SDC holds the
  outputs of the shift clock gates at 0, because the timer carries no
  constant through the gate cell from the held ``test_clk``.
* Electrical: every switching port gets a BUFx4 beside its pin, the clock
  ports included, and global-route repair aims 10% below the slew limit.
* Slack: the hold margin went from 5 to 15 ps. Hold is also repaired in
  shift and capture, where each chain's scan input enters its partition on
  that partition's phase, a path that func never times.
* IR: each bump feeds its M9 strap at five points over a 16 um pad.
* Clocks: the fabric tree is balanced to the core tree (its mean was
  244.6 ps against 584.0 ps), and the test_clk port now has a buffer.

3. Not judged
=============

The partition's views in this run were older than the partition's second
sign-off run, the bench and DRC and LVS were not run, and no pending row
was written for it. The spread of the top's own register tree was not
fixed.

4. Whole run and own checks
===========================

The same layout was then judged by a whole sign-off run
(signoff-top-full-1), which added the function, decks and project groups.
It failed on structure, crossings, electrical, slack, IR drop, clocks,
constraints, levels (the partition under it was not the one that passes)
and record, with the figures of section 1. The bench (17 of 17), coverage,
gate simulation (24 of 24), equivalence, RTL match, DRC and LVS passed, and
mutants stayed open at 25 of 30. The project's own checks on it
(own-checks-trial) gave the figures in the following table.

======================== ====== =============================================
Check                    Result Figure
======================== ====== =============================================
Flat timing, func        fail   setup -18.5 ps at SS, hold -16.9 ps at FF
Flat timing, shift       fail   hold -424.8 ps at SS, -284.0 ps at FF
Clock tree, SS           fail   insertion 521.6 to 663.5 ps, skew 141.9 ps
Clock tree, FF           pass   insertion 294.1 to 393.4 ps, skew 99.4 ps
SLVT share               pass   0% of 166,645 cells
Utilization              pass   26.3% of the top's free area (figures only)
Scan chains              pass   827 to 829 flops, 48 lockup latches
Scan shift simulation    pass   956 shifts of 48 chains
BIST on the gate netlist pass   all 34 macros, and one faulted bank found
Shift IR, partition      pass   0.238% at 1.25 times, against 0.5%
Shift IR, top            fail   2.98% at 1.25 times, against 2.5%
======================== ====== =============================================

5. The flow at the final commit
===============================

With the fixes of section 2, the top's clock tree stage added 7,976 hold
buffers in func, 771 in shift and 432 in capture, and 192 port buffers
after hold repair. Global routing then overflowed 2,375 times at the west
arm's end (x 0 to 40 um), among the ingress data nets and their hold
buffers (backend-top-3, aba2c67). A hold margin of 15 ps with a buffer
beside every ingress pin had overflowed 18,346 times there, and a probe
with a margin of 5 ps, as in the routed trial, still overflowed 1,392 times
(backend-top-4), so the hold repair in the test modes and the port buffers
at that end, not the margin alone, fill it. The ingress
data ports need about 60 ps of hold delay, because the skid registers are
clocked that much after the mean arrival from which the port budget
counts, and the arm's end cannot hold those buffers. Clocking the port
registers at the mean, or a taller arm, is the next change. It was not
made, and no top of the final commit was routed.
