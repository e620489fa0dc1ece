.. ==========================================================================
.. signoff_partition_2.rst
.. Second sign-off run of the routed partition
.. ==========================================================================

==================================
Second Partition Sign-off Run
==================================

1. Run
======

The partition was rebuilt from synthesis to its views with the changes of
section 3 (``make final-views-rob_partition``, 4 threads) and judged by a
whole run of the sign-off command (``signoff run signoff/rob_partition.toml
--record``). The results are listed in the following table.

================ ====== =================================================
Check            Result Figure or first failing item
================ ====== =================================================
size             pass   20,373 cells at synthesis of 44,000 planned
structure        pass
crossings        pass
placement        pass   utilization 55.1%, 22,088 placed cells
macros           pass
grid             pass
routing          pass   0 router violations
antenna          N/A    the kit has no antenna rules
parasitics       pass
corners          pass
clocks           pass   latency 260 ps, skew 68 ps, port skew 36 ps,
                        clock slew 53.1 ps
sdc              pass
constrained      pass
exceptions       pass
slack            pass   setup +22.1 ps at SS, hold +2.1 ps at FF
electrical       pass
power            pass   15.0 mW, of which 6.7 mW in the banks
ir               pass   0.352% (2.46 mV) against 0.4%
drc              pass   15,896 markers of the stock classes only
lvs              pass
equiv            pass   with ``scan_en`` and ``test_mode`` held at 0
rtl              pass
bench            pass   15 of 15
coverage         pass
mutants          pass   90% caught
gatesim          pass   24 of 24
record           N/A    figures written to ``runs/signoff.csv``
levels           N/A    no hardened block inside, and no goal, fault,
                        frozen or rebuilt entry is listed
================ ====== =================================================

2. Before and After
===================

The figures of the first sign-off run and of this one are compared in the
following table. Setup is taken at SS and hold at FF, in the functional
mode unless a mode is named.

==================================== ================ ================
Figure                               First run        This run
==================================== ================ ================
Setup WNS, SS                        -25.6 ps         +22.1 ps
Setup endpoints missed, SS           10 of 15,499     0
Setup WNS, SS, shift and capture     not recorded     +1,584.7 ps
Hold WNS, FF, every mode             +3.8 ps          +2.1 ps
Placed cells                         32,433           22,088
Utilization                          62.2%            55.1%
Hold buffers                         7,750 after the  373, 209 after
                                     tree             the tree and 164
                                                      at global route
Clock latency, views (SS)            344.9 ps         274.8 ps
Clock latency, sign-off (SS)         353 ps           260 ps
Clock skew, sign-off (SS)            81 ps            68 ps
Clock slew, sign-off                 23.7 ps          53.1 ps
Electrical misses                    1 slew, 12 ports 0
Power                                16.4 mW          15.0 mW
IR drop                              0.277%           0.352%
DRC stock markers                    17,498           15,896
==================================== ================ ================

3. Causes and Fixes
===================

3.1 Hold buffers
----------------

Of the 7,750 hold buffers of the first run, 5,256 stood on scan inputs and
2,372 on the data inputs of the partition's input registers. The chains
had been stitched by placement alone, so that neighbours in a chain sat
on different clock gates' branches. A shift path between two branches
carries their skew and the 5% derate on every unshared buffer, which at
FF was more than the flop's clock-to-output covers. The input ports had a
minimum input delay of 0, so each input register needed about five
buffers to reach its hold margin against its own branch.

The segments now take the flops one clock gate's domain after the other
and by angle around the scan pins within a domain, so that almost every
shift path stays on one branch. Every input but ``scan_in`` is launched
by a register of the top, whose clock is balanced to the partition's mean
arrival, and so cannot change before the top's fastest clock-to-output.
That is 33 ps for SDFHx1 at FF, and the constraints take 30 ps for the
minimum input delay, with the port budgets of the sign-off configuration
raised to match. The scan inputs come from the chip's pins and keep 0.
Hold repair then added 373 buffers, and fast-corner hold stays
clean in every mode.

3.2 Clock tree
--------------

The tree builder treated the eleven entry clock gates of the two buffers
as sinks and drove them through an H-tree of three buffer levels, put a
root buffer under each gate and delayed the register tree by two more
buffers to match. Every path from ``clk`` had eight stages and the
partition's latency was 345 ps. The tree is
now built of BUFx12 to BUFx24 in clusters of up to 30 sinks, and the
clock tree stage then hangs the gates, sized up to ICGx4, on the first
buffer of their H-tree, bypasses the roots under them, removes the
register tree's single-fanout buffers and puts a BUFx24 beside the
``clk`` pin. Every path now has five stages. The bank clock gates cannot
stand beside their pins, which face the rowless channels between the
banks, and are ICGx8DC to drive up to 35 um of wire.

3.3 Setup
---------

The input path of the first run missed because of its five hold buffers,
and went with them. The next worst path ran from the ingress buffer's
binary read pointer through its decode into the 512-bit head select. The
read select is now one-hot, and once it was, the decode of the entry
count into the empty flag became the worst path (-14 ps after
extraction), so the empty flag is now a register of its own. Both changes
pass the partition bench (15 of 15), its mutants (2 of 2) and the top's
bench (17 of 17). Extraction read one rotator path 28 ps and 22 bank
write data pins up to 7 ps slower than the global route had estimated,
so repair now aims 15 ps above the clock and 10% below the slew limit.

3.4 Ports
---------

Every port that switches now meets a buffer beside its pin. The clock
stage adds one to each input that reaches logic directly and to each
output whose driver has other loads, 541 inputs and 13 outputs (the 12
``scan_out`` and ``bist_busy``). An output keeps its own net, because
the written netlist joins a net that bears a port's name to the port,
which in one intermediate build shorted the buffer on ``bist_busy``.

4. Open Items
=============

The partition passes every check, but two figures fall short of what the
top plans for.

* The clock skew is 68 ps at SS against a target well under 60 ps. The
  arrivals at SS after extraction are listed in the following table,
  counted from the ``clk`` pin. The gated entry trees lie within 32 ps,
  and most of the spread is in the register tree, whose H-tree branches
  carry 6 to 10 leaves. The bank clock pins arrive early, so that all
  sinks together spread over 95 ps.

  ================== ====== ========= ========= =========
  Sinks              Count  Min (ps)  Mean (ps) Max (ps)
  ================== ====== ========= ========= =========
  Register tree      1,752  239.2     275.8     319.6
  Ingress entries    2,595  269.6     281.8     295.3
  Egress entries     2,560  276.4     288.5     301.1
  Egress output      512    270.0     277.2     284.0
  Bank clock pins    16     225.2     253.8     269.6
  ================== ====== ========= ========= =========

* Hold at FF is +2.1 ps, and 15 endpoints are below 6 ps, all from an
  input register on the register tree into an ingress entry register on
  a gated tree. Repair aimed at 10 ps, which extraction took back. Flat
  timing with the top read hold inside a block 4 to 6 ps worse, so these
  paths may miss there.
* The register clock pins reach 53.1 ps of slew at TT against 60, as the
  tree builder's clusters fall. One intermediate build had four pins at
  73 ps. Three bank clock pins reach 63 to 74 ps at TT, which the check
  does not judge, behind gates that stand up to 35 um from them.

The intermediate builds showed the following lines. The first, second
and fourth are answered by section 3, and the third by the tree of the
final build alone::

    fail setup/func/SS: -0.014 ns (at least 0), u_ingress_buffer/count[2]_reg/QN to u_write_rotator/write_data[110]_reg/D
    fail slew/func/SS: 22 pins over; worst _2157_/A1 0.327 ns (at most 0.32)
    fail slew/func/TT: 73.395 ps (at most 60), u_egress_buffer/gen_entry[4].data[265]_reg/CLK; 4 of 7418 pins over
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": bist_busy

The flow's clock tree stage takes its database from the scan stage, but
its rule names the placement as its prerequisite, so ``make`` does not
restitch the chains after a new placement. The scan stage was made by hand
(``make scan-rob_partition``) ahead of the clock tree in this run.

The partition's own scan check passes on the stitched database (7,419
flops, segments of 618 to 619). The shift simulation, the clock tree check
and flat timing need the top's layout and were not run. The top's mutants
were not run again after the changes to the ingress buffer.

5. Views
========

The views keep the outline, pins and layers of the first run, which a
comparison of the two LEF views confirms pin by pin. The partition's
clock latency at SS, as the top reads it, is now 274.8 ps (was
344.9 ps). The inputs are no longer padded with hold buffers, and the
largest input hold time of the fast view is 134.9 ps after the ``clk``
pin (was 128.4 ps). The largest input setup time of the slow view is
-75.0 ps (was -48.6 ps). The top must deliver each input no earlier than
30 ps after the partition's mean clock arrival at FF.

6. Run with the bank estimate
=============================

The specification carries each bank's power in the drop analysis at 1.5 mW
at least, and the Liberty view gives 0.84 mW a bank at the workload, so
the configuration adds 0.66 mW to each bank (``[power]`` of
``signoff/rob_partition.toml``). The same layout was then judged by a
whole run on commit 09d1c3f (``--record``), which gave SIGNOFF PASS with
27 checks passed. Power rose from 15.0 to 20.29 mW, of which 11.95 mW in
the banks, and the drop stayed at 0.352% (2.46 mV), since the worst point
lies under the register clock tree and not at the banks. The Makefile's
prerequisite of the clock tree stage now names the scan stage.

7. Rebuild from a clean checkout
================================

The partition was then built from an empty build folder on commit b88ef55
with ``make signoff-rob_partition`` (4 threads), which runs every stage
from synthesis and the whole sign-off run. The run gave SIGNOFF PASS with
28 checks passed (signoff-partition-4). Its first global route reported
the same cell count and slack as the build of signoff-partition-3, and the
repairs that follow it took 27 fewer cells, so the two layouts differ.

The same folder was built again from the clock tree stage on a2a80a0,
whose clock tree and routing scripts differ only in lines that the
partition's settings leave unused, and judged on 4cad587
(signoff-partition-5). It passed again, though the layout differs once
more, so the flow does not repeat the partition's layout exactly across
these runs. The top is built on this one from now on. Its figures are listed in the
following table.

===================================== ===================== =====================
Figure                                signoff-partition-3   signoff-partition-4
===================================== ===================== =====================
Setup, SS                             +22.1 ps              +17.7 ps
Hold, FF                              +2.1 ps               +4.7 ps
Placed cells                          22,088                22,061
Power                                 20.29 mW              20.28 mW
IR drop                               0.352%                0.353%
Clock latency, skew (SS)              260 ps, 68 ps         261.4 ps, 62.6 ps
Latency at the clk pin for the top    274.8 ps              276.4 ps
Mutants (all, control)                27 of 30, 18 of 20    27 of 30, 18 of 20
===================================== ===================== =====================

signoff-partition-5 read setup +12.8 ps at SS, hold +2.1 ps at FF,
22,139 placed cells, 20.30 mW, 0.350% of drop, a clock latency of 262.3 ps
with 69.5 ps of skew, and 277.0 ps at the clk pin for the top.
