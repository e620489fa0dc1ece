.. ==========================================================================
.. signoff_top_2.rst
.. Trial sign-off of the balanced top and its fixes
.. ==========================================================================

=====================================
Top Trial Sign-off with Balanced Tree
=====================================

1. Run
======

The top of backend-top-7 (4cad587, :doc:`backend_top_5`) was routed and
finished in a build folder of its own, against the partition build of
signoff-partition-3. Detailed routing went from 14,868
markers after its first pass to none after its seventh. The finish stage read setup -6.5 ps at SS and hold
-2.9 ps at FF. The layout was judged by the sign-off command with the
logic, layout and timing groups (signoff-top-trial-2), which leave out the
bench, mutants, gate simulation, DRC, LVS and the levels check. The results
are listed in the following table.

============ ====== =========================================================
Check        Result Figure or first failing item
============ ====== =========================================================
structure    pass   only the pending row, which is now removed
constrained  pass   only the pending row, which is now removed
crossings    fail   74 qualified words with no entry, and the core reset's
                    bypass in capture mode
electrical   fail   88 pins over 0.32 ns at SS: shift_clk0 into the muxes
                    and lockup feeds at 0.74 to 0.77 ns, and egress merge
                    nets at up to 0.39 ns; u_shift_clock0 at 47.2 fF
slack        fail   func: setup +0.4 ps at SS, hold -2.9 ps at FF on two
                    scan paths; shift and capture: hold -256 ps from
                    ``scan_in[30]`` into partition 2
ir           fail   3.29% on VDD and 3.18% on VSS against 2.0%, at 108.4 mW
clocks       fail   test_clk drove the four divider flops with no tree;
                    port skew passed at 32.4 ps against 47 ps
others       pass   size, equiv, rtl, placement, grid, macros, parasitics,
                    power, corners, routing, exceptions, sdc
============ ====== =========================================================

The project's clock tree check read, at SS, an insertion of 438.4 to
565.3 ps (limit 600 ps) and a skew of 126.9 ps (limit 100 ps). Each
partition's own sinks spread over 94 ps, from its macro clock pins to its
write rotator flops, and partition 0 lay 17 to 32 ps later than the
others, against 1 to 11 ps at placement. The top's registers read 484.3
to 552.9 ps. The check passed at FF.

2. Causes and fixes
===================

* IR drop. The power now carries each partition at the 20.28 mW of its
  own run, 85.6 mW of macros in all. The M8 straps crossed the die only
  at the bump rows, so M7 carried current up to 25 um to them. M8 was
  rebuilt on the routed layout at a pitch of 25 um and 12.5 um for each
  rail, and judged with ``--only ir``. VDD read 2.40% and 1.77%. VSS was
  not judged, because the rebuilt straps left it in two pieces in the
  trial. The grid now has 2.0 um M8 straps every 12.5 um for each rail.
* Scan input hold. No top register runs on ``shift_clk1`` to
  ``shift_clk3``, so the input budget of chains 12 to 47 counts from the
  phase's source, and the first flop sits in a partition whose clock
  arrives about 0.45 ns later. The hold buffers that the test-mode repair
  put on these paths were removed by setup repair in func. The tester
  changes ``scan_in`` half a shift period from the sampling edge, so the
  budget now holds it for a quarter period (2.5 ns).
* Shift clock slew. The shift clock gates now stand beside the muxes, and
  ``shift_clk0`` drives one BUFx12 that feeds the muxes and the lockup
  branches.
* Test clock tree. ``test_clk`` drives the divider and the test-mode
  synchronizer through a BUFx12.
* Crossings. The entries name the registers (``access_wdata[*]_reg``),
  and the reset pins have an entry of their own in shift and capture,
  where each bypasses its synchronizer.
* Slew and hold margins. Slew is repaired to 25% below the limit, hold to
  13 ps.

3. Not fixed
============

The flat skew is not addressed. The partitions' branches are balanced at
placement, where their spread read a third of what routing gave, and each
partition's own sinks spread over 94 ps, so the limit of 100 ps leaves
6 ps for the rest.
