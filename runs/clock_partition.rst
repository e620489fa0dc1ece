.. ==========================================================================
.. clock_partition.rst
.. Balance of the partition's clock tree
.. ==========================================================================

==================================
Partition Clock Tree Balance
==================================

1. Measurement
==============

The partition's clock sinks are its 7,419 register clock pins and the
``rclk`` and ``wclk`` pins of its eight banks, each behind an ICGx8DC gate.
Their arrivals were read on the routed partition of d31c321 (``final.odb``
with ``final.spef``) by ``scripts/clock_sinks.tcl``, one session for each
corner, which groups the pins by the cell that drives them and lists the
path of clock cells above each group. The script takes ``SPEF=estimate``
to read a clock tree stage database with placement parasitics instead. A
parasitics file that does not exist ends it with FAIL and exit status 1,
which was seen once::

    FAIL clock_sinks slow: no parasitics build/rob_partition/missing.spef

At SS the sinks spread over 96.3 ps (228.9 to 325.1 ps). The free register
tree has three buffer levels under its root, and the tree builder's flat
gate distribution hangs the eleven entry gates on one buffer. The cells
above the leaves were read as follows.

================================== ============ ============= =============
Branch                             Input (ps)   Delay (ps)    Input slew
================================== ============ ============= =============
clkbuf_2_0_0, clkbuf_2_2_0 (banks) 104          44 to 45      28 ps
clkbuf_2_1_0, clkbuf_2_3_0         104          40 to 41      28 ps
Level 3 under the bank branches    169 to 177   65 to 71      86 to 105 ps
Level 3 under the other branches   150 to 151   42 to 44      24 to 25 ps
Leaf inputs, bank branches         249 to 264   --            --
Leaf inputs, other branches        195 to 204   --            --
Bank gates                         169 to 194   49 to 64      --
================================== ============ ============= =============

The cause is the bank gates. Each gate was hung two levels above the
registers, on the output net of the level-2 buffer nearest to it, so the
two branches on the banks' side drove eight gates each and their wire to
the west edge. Their level-3 buffers then saw slews of 86 to
105 ps, and the registers below them arrived 55 ps after those of the
other two branches (leaf means 300 to 324 ps against 245 to 258 ps). The
gated registers below the entry gates stood between, at 285 to 305 ps,
because an ICGx4 and a fanout of nine or ten under it cost more than two
register tree buffers. The bank pins came earliest (228.9 to 271.2 ps),
one level shallower than the registers, and spread among themselves by
the gate's wire to the pin. The top-row banks face the die edge, so their
gates are legalized up to 35 um from the pins. No hold buffer sits in any
clock path.

2. Fix
======

The two gates of each bank now hang on a BUFx12 of their own, placed a
row above the gates and fed from the output of ``clkbuf_0_clk_regs``,
beside the level-2 buffers. The register branches no longer carry the
banks' wire. The partition then runs the leaf balance of
``flow/scripts/clock_balance.tcl``, the same one that the top runs, with
BUFx4 steps of 37 ps at SS. Every leaf driver, bank gates included, is
delayed to the latest leaf's mean. The partition's settings differ from
the top's in three ways:

* a lead of more than 0.3 steps takes a whole buffer (0.5 on the top),
* the cells are legalized after each pass, so that the gates are timed
  where they end up,
* a register leaf that still leads the latest by more than 4 ps has its
  driver sized down one cell a pass, from BUFx24 through BUFx16f, BUFx12
  and BUFx10 to BUFx8, which slows a leaf by up to 21 ps.

The first routed candidate (candidate 1 in the tables, the flow of
dad47e6 with the setup margin of repair at 15 ps) read setup at
-10.1 ps at SS on extraction, from ``u_ingress_buffer/read_select[1]_reg``
to ``u_write_rotator/write_data[54]_reg``, against +17.2 ps at global
routing. In the old tree that path ran from an early leaf to a late one.
The partition's setup margin of repair was raised from 15 to 35 ps, which
took two cells at the clock tree stage (candidate 2).

The settings are partition-only (``macro_gate_buffer``, ``leaf_balance``
and ``leaf_trim_cells`` in the partition's configuration). The top takes
the same gate connections and balance as before, but ``cts.tcl`` and
``clock_balance.tcl`` changed, so its clock tree stage and all that
follows will run again. The partition's clock tree stage now also hashes
``clock_balance.tcl``.

3. Results
==========

The sink arrivals at both corners are listed in the following table.
"Estimate" is the clock tree stage database with placement parasitics
(clock wires on M5), and "routed" is ``final.odb`` with ``final.spef``.

=============================== ============= ============= =============
Figure                          d31c321       candidate 1   candidate 2
=============================== ============= ============= =============
All sinks, SS, estimate         82.5 ps       33.3 ps       33.3 ps
All sinks, FF, estimate         60.6 ps       22.5 ps       22.5 ps
All sinks, SS, routed           96.3 ps       51.0 ps       52.5 ps
All sinks, FF, routed           72.3 ps       24.2 ps       33.4 ps
Registers, SS, routed           242.6 to      296.1 to      291.5 to
                                325.1 ps      334.8 ps      334.8 ps
Bank pins, SS, routed           228.9 to      283.8 to      282.3 to
                                271.2 ps      302.3 ps      307.1 ps
Mean arrival, SS, routed        284.9 ps      313.7 ps      313.8 ps
Mean arrival, FF, routed        166.3 ps      175.9 ps      175.7 ps
rob_partition_clock_slow.txt    277.0 ps      305.9 ps      306.0 ps
=============================== ============= ============= =============

The latency that ``views.tcl`` writes for the top counts every register
and bank clock pin already, so it needed no change. It rose by 29 ps.

The stage figures and the sign-off run are listed in the following table.

=============================== ============= ============= =============
Figure                          d31c321       candidate 1   candidate 2
=============================== ============= ============= =============
Setup at SS, final              +12.8 ps      -10.1 ps      +22.4 ps
Hold at FF, final               +2.1 ps       +7.2 ps       +7.0 ps
Hold buffers, tree and route    209, 215      593, 345      593, 576
Cells, final                    21,611        22,275        22,513
Latency, sign-off               262 ps        --            291 ps
Clock skew, sign-off            68 ps         --            39 ps
Sign-off                        PASS          not run       FAIL (clocks)
=============================== ============= ============= =============

The d31c321 column is signoff-partition-6. Candidate 2 was built with
``make final-views-rob_partition`` at dad47e6 and judged by a whole run of
``signoff run signoff/rob_partition.toml`` (signoff-partition-7). It
passes 28 checks, setup and hold among them, and fails clocks on clock
slew at TT in all three modes::

    fail slew/func/TT: 62.825 ps (at most 60), u_egress_buffer/gen_entry[2].data[107]_reg/CLK; 5 of 7419 pins over

The five pins hang on ``clkbuf_leaf_11_u_egress_buffer/gen_entry[2].entry_clock``,
which the tree builder made a BUFx24 and the trim sized down to BUFx12.
The trim looks at arrival alone, and the clock tree stage times SS and FF
only, so it cannot see the TT slew limit. Sized down to BUFx8, a leaf of
30 registers read up to 59.7 ps at TT on extraction. The trim must stop
short of the TT limit.

The trim now leaves alone a leaf whose pins already read 55 ps at SS at
the clock tree stage (``leaf_trim_slew``). At the stage of candidate 2
the egress entry 2 leaf read 60.5 ps there after its trim, and the entry 3
leaf read 70.0 ps as BUFx12 and 59.0 ps at TT on extraction. A third
candidate with the bound was run to the clock tree stage only. Its worst
register clock pin read 65.5 ps at SS (68.3 ps without the bound), and
its sinks spread over 32.7 ps at SS and 22.5 ps at FF, as before. It was
not routed and has no sign-off run, so the TT slew on extraction is not
known.

4. Not Checked
==============

In candidate 1 the 30 leaves below the egress buffer's entry 3 gate read
15 to 18 ps later on extraction than at the estimate, and bank 4 read 4 to
7 ps earlier, against a mean shift of 5.5 ps. Those set the routed spread
at SS, which stayed above the aim of 40 ps in both candidates, and their
cause was not looked into. Nor was the cause of the hold buffers, which
rose from 424 to 938 and 1,169.

The top was not rebuilt, so the flat figures of ``make check-clock-tree``
with the top balanced to the new latency are not known. The latest
partition sink at SS stands about 10 ps later behind its clk pin than
before (334.8 against 325.1 ps), and the flat insertion read 590.7 ps of
the specification's 600 ps before, so the insertion limit will need
watching once the top balances to 306 ps.

5. Outcome
==========

The trial was kept out of the flow until candidate 4 (section 7). Its
first routed candidates failed the partition's clock slew limit at TT,
with and without the bound (section 6), and the partition's latency rose
by 29 ps, which the top would add to a flat insertion already within
10 ps of the limit. Until 8580031 the flow's clock tree stage was that of
d31c321; ``scripts/clock_sinks.tcl`` stays as the measurement of a
partition's sinks by driver.

6. Flat Check and the Bounded Trim
==================================

The flat clock tree check (``scripts/check_clock_tree.tcl``) was run at SS
on the routed top of release 1.0 with the routed partition of candidate 2
in place of the release partition (flatclk-1). The partition RTL is the
same in both builds, and the top's branches stayed as they were balanced
to the release partition's latency of 276.4 ps::

    insertion 503.4 to 573.2 ps (limit 600.0), skew 69.8 ps (limit 100.0)
    top            503.4 to 564.2 ps
    u_partition0   520.7 to 573.2 ps
    u_partition2   509.3 to 561.8 ps
    PASS check_clock_tree slow

The release build read 448.3 to 564.2 ps and 115.8 ps. With the balanced
partition the earliest sink is a top register, and the partitions end
9 ps after the top. The top's balance would have added one delay buffer
to its own register tree for the new latency of 306 ps, so a top built
against candidate 2 would not keep these figures unchanged.

Candidate 3, with the trim bound of 55 ps (``leaf_trim_slew``), was then
routed at 96cf45f with four threads and judged by a whole sign-off run
(signoff-partition-pclk-3). It passes 28 checks, setup +15.4 ps and hold
+6.7 ps among them, with a clock skew of 31.2 ps and a latency of 290 ps
at SS, and fails clocks at TT again::

    slew/func/TT 62.377 ps (at most 60), u_egress_buffer/gen_entry[2].data[221]_reg/CLK; 9 of 7419 pins over

The bound at SS does not hold the TT slew on the egress entry leaves. A
bound on the slew at TT, which the clock tree stage does not time, or no
trim on gated leaves, is the next change. Neither was run.

7. Candidate 4: the Trim Bounded to BUFx10 and 45 ps
====================================================

The failing leaf of candidate 3, ``clkbuf_leaf_0_u_egress_buffer/
gen_entry[2].entry_clock``, had been sized down to a BUFx8 and drove 30
register clock pins. Candidate 4 ends the trim list at BUFx10 and bounds
the trim to leaves whose pins see at most 45 ps at SS at the clock tree
stage (``leaf_trim_cells``, ``leaf_trim_slew``). It was built from the
flow of 4102b93 with the trial's clock tree code restored (the reverse of
the flow part of 53a4403), eight threads, through the partition's flow
and a whole sign-off run (signoff-partition-pclk-4). The ECO stage found
nothing to repair. The leaf balance and trim reported::

    [INFO FLW-0071] leaf balance pass 2: 273 leaves, means 286.6 to 313.8 ps
    [INFO FLW-0074] leaf trim pass 3: 13 drivers sized down, means 286.6 to 313.8 ps

The sign-off run gives SIGNOFF PASS, 29 checks passed::

    slew/func/TT 52.49 ps (at most 60), u_egress_buffer/out_data[225]_reg/CLK; 0 of 7419 pins over
    port_skew/func/SS/clk 0.011567 ns (at most 0.04705), u_egress_buffer/out_data[343]_reg/CLK at 0.2729, mean 0.2844; 0 of 1081 port registers over
    SIGNOFF PASS rob_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ============= =============
Figure                          release-2     candidate 4
=============================== ============= =============
Setup, func SS                  +14.0 ps      +12.5 ps
Hold, func FF                   +0.7 ps       +5.0 ps
Clock skew (sign-off)           62.1 ps       27.9 ps
Clock latency (sign-off)        258 ps        284.4 ps
Latency file for the top, SS    272.9 ps      299.1 ps
Worst clock slew, TT            below 60 ps   52.5 ps
Power                           24.12 mW      23.87 mW
IR drop                         0.371%        0.258%
Mutants, all and control        27/30, 19/20  27/30, 19/20
=============================== ============= =============

The flat clock tree check at SS (flatclk-4), with the routed top of
release-2, whose branches were balanced to the release-2 partition's
latency, and candidate 4's netlist and parasitics::

    insertion 482.2 to 563.6 ps (limit 600.0), skew 81.3 ps (limit 100.0)
    top            482.2 to 553.8 ps
    u_partition0   527.9 to 563.6 ps
    u_partition1   512.5 to 548.2 ps
    u_partition2   504.5 to 540.2 ps
    u_partition3   508.3 to 544.0 ps
    PASS check_clock_tree slow

Each partition's sinks now span 35.7 ps in flat timing, against 113 ps in
release-2, and the top's own registers, 482.2 to 553.8 ps, set the skew.
A top built against candidate 4 balances its branches to the latency of
299.1 ps, so these flat figures are not those of a build. Candidate 4 is
the flow's clock tree stage from 8580031 on; the FF corner was not run
in flat timing with it.
