.. ==========================================================================
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ==========================================================================

==============================
Beaminster-ROB Design Review
==============================

The plan was checked by working concrete cases through it, step by step,
against its data flow, budgets, clocking, power and test architecture. Every
case in the table below failed the plan as it then stood, and the current
specification holds its fix or the reason for none. Cases R12 to R17 come
from a second reading of the plan after the first fixes, cases R18 and
R19 from the bench and the first placement of the RTL, cases R20 and R21
from the global routing of the top, case R22 from the survivor round
of the top's mutants, and case R23 from a bench case of a write cut by a
fabric reset.

1. Findings
===========

Severity is high where data is lost, corrupted or a limit is missed in normal
use, medium where this happens only in a corner case or where a rate or
margin falls short, and low where the fault is a matter of robustness. The
findings are listed in the following table. Runs of the top-level bench are
named by their ``+test`` argument. A run or check marked planned has not run
yet, and a case marked open has no fix yet.

==== ==================================== ======== ==================================== ============================
Case Failing case                         Severity Fix, or reason for none              Covered by
==== ==================================== ======== ==================================== ============================
R1   A one-limb digit on slot 3 is        high     The slot is claimed at the hub by    ``+test=slots`` with a
     followed at once by another digit on          the first beat that passes the       one-limb digit followed on
     slot 3. The second digit passes a             check, with the owner digit and limb its slot, slot lifecycle
     check made on the landed masks                count. The landed masks decide only  models by ``make model``
     before the first digit's bit is set,          the release.
     and overwrites word 48 of the first
     digit before it is read.
R2   A beat requested in cycle t reaches  high     `egress_fifo` of 8 beats on the east ``+test=backpressure``,
     the hub in t+3 and leaves in t+5, so          arm, with credits counted against    egress rate of
     three beats of storage give 9.6               its free entries. ``out_ready`` is   ``+test=workload``
     residues per cycle. A registered              an input with a 470 ps budget and
     ``out_ready`` that is low for one             drives the egress register enable
     cycle drops one beat and repeats the          and the FIFO pop directly. The pop
     next.                                         is registered before it frees a
                                                   reservation, so ``out_ready`` stays
                                                   off the credit path.
R3   A stream of two-limb digits enters   medium   None to the rate. The                ``+test=mixed``, which
     in 32 beats per digit and leaves in           specification's rate applies to      prints its rate, beside
     64 beats of 8 residues, so it runs            four-limb digits, and the egress     ``+test=workload``
     at 8 residues per cycle.                      format keeps a lane for every limb.
                                                   The interface states 4L residues per
                                                   cycle for an L-limb digit.
R4   The descriptor entry of a first beat medium   A descriptor lookup stage in         Rate and latency figures of
     sampled at edge E1 is valid at E1 +           `ingress_lookup`. The entry is read  ``+test=workload``
     240 ps, but the beat was due in the           on a tile's first beat and held for
     hub register at E1. Either every              the tile.
     tile loses a cycle (15.06 residues
     per cycle) or a 640 ps path runs
     from the macro to the hub enables.
R5   A 64-bit schedule entry written as   low      The low word is staged and the high  ``+test=tables``
     two 32-bit words is half new in               word writes the whole entry in one
     between, and a digit claimed then             cycle. A lookup sees the old or the
     gets the new limb count with the old          new entry, and takes the port ahead
     egress tag.                                   of an AHB access.
R6   A core reset during a pending AHB    high     The synchronized core reset is       ``+test=reset_core`` with a
     write holds ``hreadyout`` low for             carried into the fabric domain and   core reset during a pending
     the whole reset and performs the              answers core-side accesses with      write, ``+test=reset_fabric``
     write into fresh state afterwards. A          ERROR. The handshake is level-based  with a transfer in flight,
     fabric reset while the acknowledge            with unreset synchronizers, and each both with an access in the
     is high lets the next request                 half waits for the other's signal to first cycle after the reset
     complete on the old acknowledge.              read low after its own reset.
R7   The partitions leave reset two       medium   The minimum core reset of 16 core    ``+test=reset_core`` at
     cycles after the top. With a                  and 4 fabric cycles covers the       exactly the minimum length
     two-cycle reset, a landed report              registered copy into the partitions  in mid-traffic,
     registered just before the                    and the return path of their         ``+test=reset_random`` from
     partitions' reset reaches the                 reports.                             a random start state (two
     scoreboard after the top's reset and                                               seeds), pipeline model by
     marks slot 5 for a digit that the                                                  ``make model``
     reset destroyed, so slot 5 never
     completes.
R8   With chains kept inside each level,  medium   Twelve segments in each partition,   Scan chain check (827 or
     four chain counts per partition and           each followed by a 1/48 share of the 828 flops per chain), scan
     the top's must add to 48, and one             top's flops, with a lockup latch at  shift simulation through
     step of buffer depth moves a                  the crossing into the top.           all 48 chains, shift-mode
     partition by about 1,030 flops. Only                                               STA at both corners
     depth 8 balances within 5%, and only                                               (planned)
     with 3,600 to 3,980 top flops, which
     the egress FIFO alone exceeds.
R9   Each bank clock pin costs 1.345 pJ   high     Each of the 66 macro clock pins has  Macro figures of the power
     per edge, so an ungated bank draws            its own clock gate, enabled in the   analysis and the IR check at
     5.8 mW against the 1.5 mW estimate,           cycles that use that port. The table both levels (planned)
     and a partition reaches 5 W/mm2.              gates follow the chip enable.
R10  The density over a partition is 2.4  high     Shares of 0.4% for the partition and IR check at both levels, in
     W/mm2, and scaling 1.3% at 1.6 W/mm2          2.0% for the top, still 2.4% in all  the functional and shift
     gives the top about 2.0%, against a           at the workload. The sources are     workloads (planned)
     share of 1.6%.                                points along the M9 straps under
                                                   each bump.
R11  A 24 um arm that holds only a bus is low      The west arm holds `ingress_port`    Floorplan check for pin
     a plain channel twice the 12 um               and `ingress_lookup`, the east arm   sides, channel widths and
     allowed, and its 530 pins take 61%            holds `egress_fifo` and              utilization on the placed
     of the M4 and M6 tracks before                `egress_port`, and the arm height is layout
     straps.                                       26.088 um.
R12  Digit 7 owns slot 2 with limb 0      high     An accepted-limb mask for each slot  ``+test=slots`` with a
     accepted, and limb 0 of a later               at the hub. A limb already accepted  repeated digit, the
     digit 7 arrives before slot 2 is              stalls the ingress until the slot is busy-slot stall and the
     read out. A check of the owner alone          free and then claims it.             broken producer order, slot
     passes it, and it overwrites words                                                 lifecycle models by
     32, 36, 40 and 44 of every bank                                                    ``make model``
     before they are read.
R13  The test clock divider had no        medium   The divider is held at its first     Scan shift simulation from
     defined start state, so after                 state while ``test_mode``,           the rise of ``test_mode``,
     ``test_mode`` rose the first shift            synchronized to ``test_clk``, is     ``+test=test_mode``
     edge could fall on any phase, and             low. The first rising edge of
     the tester could not place its first          ``shift_clk0`` is the third edge of
     shift.                                        ``test_clk`` after ``test_mode``
                                                   rises.
R14  A lockup latch on the launching      high     Every lockup latch is clocked by     Scan shift simulation
     phase, transparent while that phase           ``shift_clk0`` and is transparent    through all 48 chains,
     is low, opens for phase 2 at the              while it is low, so the bit of each  shift-mode STA at both
     edge at which the top's first flop            phase reaches the top at the next    corners (planned)
     captures, which is a race. For phase          rising edge of ``shift_clk0``.
     3 it opens after that edge, and the
     chain holds one bit more than it has
     flops.
R15  Digit 9 waits for slot 4 while       medium   Only the claiming tile's schedule    ``+test=tables`` with a
     software rewrites schedule entry 9            entry is kept. Its limb count and    schedule rewrite while a
     for the next use of the digit. An             egress tag are stored in the slot    digit waits
     egress tag taken from a later lookup          and hold for the digit, whose later
     gives the waiting digit the next              tiles are checked against that limb
     digit's tag.                                  count.
R16  A BIST start while digits are stored high     A start is refused, and              ``+test=bist`` and
     writes March patterns into claimed            ``STATUS.BIST_REFUSED`` set, unless  ``+test=registers``
     slots, and a digit released                   ``CONTROL.ENABLE`` is 0, the block
     afterwards leaves with test                   is idle and no test runs.
     patterns.                                     ``in_ready`` stays low until
                                                   software sets ``CONTROL.ENABLE``
                                                   again.
R17  The claim needs the limb count and   medium   A second lookup stage for the        Latency of
     egress tag of the descriptor's                schedule table. With the registered  ``+test=workload``, 18
     digit, which is known only after the          reads of R19 the latency is 18       cycles
     descriptor lookup. With one lookup            cycles, and two of the 20 allowed
     stage the schedule data arrives 240           stay held for wire stages.
     ps into the hub's cycle, so every
     tile loses a cycle or that path runs
     to the hub enables.
R18  The partition's ingress buffer       low      None yet, open. The plan sizes the   The partition's own bench,
     holds a beat only while the                   buffer and the requirements call for which alone reaches the
     partition's BIST runs, and `rob_top`          it, and removing or resizing it is   mutants and coverage of
     starts BIST only when the block is            an architecture change that needs    that logic
     idle. Inside `rob_top` its storage            the same review.
     serves no function.
R19  The descriptor table's read data     medium   `table_ram` registers a lookup's     Rate and latency of
     passes about 11 gate levels into the          read data at the end of the cycle    ``+test=workload``, 16
     stall registers of                            that reads it. `ingress_lookup` has  residues per cycle each way
     `ingress_distribute` before any               a read stage and a registered stage  and 18 cycles; timing at
     register, with 9.4 ps of slack at             for each table, and the slot check   placement (planned)
     placement, against the rule that              and the schedule read use the
     macro read data is registered first.          registered descriptor entry. The
                                                   rate is unchanged, and the latency
                                                   rises from 16 to 18 cycles.
R20  With the south partitions mirrored   high     The south copies are placed R0 and   Global routing of the top,
     about x (MX, R180), bit i of the              MY, so that every bit of a south     no overflow
     low merge pair and of each ingress            partition lies 137.664 um below the  (runs/backend_top_2.rst)
     broadcast net lies at the same                same bit of the north one. Merge
     distance above and below the arm, so          registers and broadcast drivers then
     all 512 merge registers of a column           spread along the spine, and the
     gather at the arm's mouth. Global             partitions get a placement halo of
     routing of the top ended with 1,675           4.32 um.
     overflows there.
R21  Input delays count from the          high     The top's register tree is balanced  Global routing of the top,
     reference register's early clock              leaf by leaf in place of the tree    no overflow
     arrival, and a capture register               builder's delay buffers, the         (runs/backend_top_5.rst),
     takes its late one. With 5% derates           registers that the ingress data and  and hold in every mode at
     on a clock path of about 500 ps, the          tag ports reach are clocked 25 ps    both corners in the
     ingress skid registers needed 60 to           ahead of the mean, hold repair may   sign-off run
     94 ps of hold delay on each of 512            use the HB delay cells, and each
     data bits, and their buffers                  ingress data pin is split before
     overflowed global routing at the              hold repair into two HB4xp67 to its
     west arm's end 2,375 times.                   skid register and a BUFx4 to its
                                                   port register's gate.
R22  A host access to the descriptor or   low      `ahb_slave` decodes a table access   ``+test=test_mode_tables``,
     schedule table while ``test_mode``            while ``test_mode`` is high as an    an extra bench run (runs
     is high is never granted, so by the           error in the fabric domain and       with the coverage and
     RTL it waits until a core reset. The          answers with the two-cycle ERROR     mutant checks)
     specification lists no response for           response, without a request to the
     it, and no bench run makes such an            core domain. ``test_mode`` is
     access. Found by reading the RTL,             static, so it enters the decode
     not simulated.                                without a synchronizer.
R23  A write's data phase is cut by a     high     The fabric reset is asserted at the  ``+test=reset_fabric``, with
     fabric reset, which also resets the           pin's fall, since `reset_sync` ANDs  cut writes behind nothing
     AHB-Lite master, so the master                the pin with its synchronized copy,  and behind a read, on
     drives IDLE and new ``hwdata``. The           and released through the             descriptor entries and on
     slave saw the reset only after its            synchronizer. The pin's path to the  ``CONTROL``
     synchronizer, kept loading                    fabric registers is bounded to 1 ns.
     ``hwdata`` for two cycles and raised
     the bridge request, so the write
     was performed with data driven after
     the fall.
==== ==================================== ======== ==================================== ============================
