.. ==========================================================================
.. signoff_top_3.rst
.. Whole sign-off run of the top from a clean checkout
.. ==========================================================================

==================================
Top Sign-off from a Clean Checkout
==================================

1. Run
======

The top of d31c321 was built in a clean checkout with an empty build
folder, on the partition of signoff-partition-5, whose layout the
partition's whole run on d31c321 passed again (signoff-partition-6). Every
stage of the top ran from synthesis with 4 threads (``make finish-rob_top``,
with the partition's outputs held). Global routing ended with no overflow,
setup +8.6 ps at SS and hold +13.0 ps at FF. Detailed routing went from
14,149 markers after its first pass to none after its seventh. The finish
stage read setup -11.4 ps at SS and hold +1.3 ps at FF, with 35,894 cells
of 6,392.6 um2. The layout was judged by a whole run of the sign-off
command with ``--record`` (signoff-top-full-2). The results are listed in
the following table.

============ ====== =========================================================
Check        Result Figure or first failing item
============ ====== =========================================================
electrical   open   44 pins over the 0.32 ns slew limit at SS, worst 0.363 ns
                    on the egress merge nets, in every mode
slack        open   func: setup -12.4 ps at SS on 3 endpoints, from
                    ``in_data`` into ``u_ingress_port/port_data``; shift and
                    capture: hold -3.2 ps at FF on 2 endpoints, from
                    ``core_rst_n`` into the core reset synchronizer
mutants      open   25 of 30 over all modules, 26 needed
crossings    fail   only the pending row, under which nothing fails now
ir           fail   only the pending row, under which nothing fails now
clocks       fail   only the pending row, under which nothing fails now
others       pass   size, structure, equivalence, RTL match, bench (17 of
                    17), coverage (98.1% lines, 98.0% branches), gate
                    simulation (24 of 24), placement, grid, macros,
                    parasitics, routing (0 markers), power (108.5 mW), IR
                    drop (1.79% against 2.0%), corners, clocks (port skew
                    41.4 ps against 47 ps), exceptions, constraints, sdc,
                    DRC (stock marker classes only), LVS, levels, goals
============ ====== =========================================================

3. Own checks
=============

The project's clock tree check read, at SS, an insertion of 459.0 to
590.7 ps (limit 600 ps) and a skew of 131.8 ps (limit 100 ps). The top's
own registers read 517.0 to 590.7 ps, and the partitions 459.0 to
568.1 ps, so the top's registers stand about 25 ps later than the
partitions', against 3 to 14 ps earlier at placement.

At FF the check passed, with 285.1 to 365.9 ps and 80.7 ps of skew.

The other own checks on the same layouts are listed in the following
table.

======================== ====== =============================================
Check                    Result Figure
======================== ====== =============================================
Flat timing, func        fail   setup -2.2 ps at SS (descriptor table read
                                data into the stall registers, R19), hold
                                -4.3 ps at FF on 14 endpoints at the ingress
                                skid registers
Flat timing, shift and   fail   hold -19.0 ps at SS and -12.9 ps at FF, on
capture                         ``in_tag[3]`` and ``core_rst_n``
SLVT share               pass   0% of 124,464 cells, 5.8% LVT
Utilization              pass   top 27.0% of the free area, partition 55.2%
                                of the core (figures only)
Scan chains              pass   827 to 829 flops, 48 lockup latches
Scan shift simulation    pass   957 shifts of 48 chains
Four-state reset         pass
BIST on the gate netlist pass   all 34 macros, and one faulted bank found
Shift IR, partition      pass   0.238% at 1.25 times, against 0.5%
Shift IR, top            pass   1.435% at 1.25 times, against 2.5%
======================== ====== =============================================

Flat timing reads the partitions' netlists and parasitics in place of
their views, so its mean clock arrival, from which the port budgets count,
takes in the partitions' registers, which arrive about 25 ps before the
top's. The sign-off run counts the budgets from the top's own registers
and passes these ports.

4. Open
=======

The three timing and slew misses are small and lie on paths that an ECO
on the routed database could mend: the three ingress data paths lose the
25 ps by which their registers are clocked early, the reset path needs a
few picoseconds of delay in test modes, and the egress merge nets need
stronger drivers. No ECO stage is in the flow yet. A probe script on the
routed database of this run, kept outside the repository, extracted the
wires (setup -11.4 ps at SS, hold +1.3 ps at FF), then inserted 74 slew
buffers on 82 nets, swapped 4 cells to LVT for setup, added 2 hold buffers
and a delay cell on the core reset pin, placed only the new and resized
cells and removed the wires of the 168 nets they touched. The detailed
router then reported over a million markers at 60% of its first pass, and
the probe was stopped before the cause was found. The flat skew needs the partition
branches balanced on routed parasitics.
