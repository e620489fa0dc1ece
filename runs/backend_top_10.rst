.. ==========================================================================
.. backend_top_10.rst
.. The top's ingress hold cells, scan pin order and the ECO's clock wires
.. ==========================================================================

=====================================================================
Top: the Ingress Hold Cells, the Scan Pin Order and the ECO's Clocks
=====================================================================

This record traces the three slack misses of the release-2 top, and the
release-1 scan input miss that the half-period scan budget brings back,
to their causes on the release-2 build folder, and gives the trials that
led to a12df1c and 0316815. The figures were read with OpenSTA sessions
on the stage databases of release-2 (slow and fast views, the flow's wire
models or the ECO's extracted parasitics), and from the sign-off run
release-2-top.

1. Ingress Setup: Two Hold Cells Where One Served
=================================================

The worst setup path of release-2-top, ``in_data[426]`` into
``u_ingress_port/port_data[426]_reg``, misses by 13.3 ps at SS. The input
is launched 420 ps after the late arrival of its reference register
(516.7 ps) and passes two HB4xp67 hold cells (127.3 and 160.5 ps) and the
port mux (82.2 ps). The capture register's early arrival is 431.3 ps. The
analysis removes no reconvergence pessimism between the reference
register's clock path and the capture path (0.0 ps in the report), so the
5% derates on the 250 ps that both paths share count in full.

The same input's hold at FF in the sign-off run is +78.3 ps (+75.9 ps in
shift and capture), so the hold cells give about 50 ps more than hold
needs. Both cells were inserted by the clock tree stage's hold repair, on
the wire models of placement. At that stage the clock arrivals read
about 43 ps later than routed, and the skid register's late arrival
(554.2 ps) stood 65.8 ps after the reference register's early arrival
(488.4 ps); routed, the gap is 52.9 ps. The repair then spent the
path's whole estimated setup slack: the stage ended at +1.9 ps of setup.

============================================ =============== ===============
Clock arrival at SS (ps), late / early        tree stage      routed
============================================ =============== ===============
reference register (egress FIFO)              559.5 / 488.4   516.7 / 452.3
``port_data[426]_reg``                        543.2 / 472.8   493.6 / 431.3
``g_skid_slice[6].skid_slice[42]_reg``        554.2 / 481.7   505.2 / 441.0
============================================ =============== ===============

Fix (a12df1c): hold repair leaves 30 ps of estimated setup slack
(``hold_setup_margin``), passed to ``repair_timing -hold -setup_margin``
in the clock tree stage, its test-mode sessions and the route stage. A
trial top (run groute-top-t6: the flow of a12df1c with the partition views of
release-2, four threads) was run to global routing. At the tree stage the
port path has one HB4xp67, with an estimated setup slack of +167.3 ps and
a hold slack of +15.3 ps at FF on the skid register; the stage inserted
6,858 hold buffers, against 6,856 in release-2, and global routing ended
at setup +4.6 ps and hold +13.0 ps with no overflow. The trial was stopped
in detailed routing to free the cores for the release build.

2. Scan Inputs into Partition 1
===============================

Chain c enters partition c div 12 through pins at the south end of the
partition's spine edge: partition-local x 111.27 um, y 5.3 to 6.3 um. In
pin-name order the top's ``scan_in[12]`` to ``[23]`` stood at x 124.7 to
133.8 um on the south edge, about 60 um west of partition 1's pins at x
189.6 um and 144 um below them. Release-1 timed them at half a period and
missed setup by 15.3 ps at SS. Release-2 timed them at a quarter period
and met it by 256.5 ps (``scan_in[15]``), which is +21.5 ps at half a
period with that layout.

Fix (a12df1c): the south pins are ordered by partition. The inputs of the
west partitions take the west end, then the test and clock pins and the
scan outputs, then the inputs of partition 3 and, outermost, those of
partition 1. The floorplan check reads bit names in the pin groups
literally.

3. ECO Hold: the Second Route of the Clock Nets
===============================================

Release-2's ECO left 94 hold misses in its three modes at FF where it
started with 4; the 32 in func are all on ``u_egress_merge/g_queue[*].tag``
registers fed from ``u_scoreboard/release_egress_tag``. The routed database before the ECO
and the ECO's result were timed at FF in func with their own extracted
parasitics:

==================================== ============== ==============
``g_queue[0].tag[1]_reg`` hold, FF    before ECO     after ECO
==================================== ============== ==============
launch clock arrival                  271.3 ps       267.2 ps
capture clock arrival                 327.0 ps       338.7 ps
slack                                 +5.0 ps        -10.7 ps
==================================== ============== ==============

The capture leaf ``clkbuf_leaf_12_clktrunk_top_1_out`` drives 21.9 fF
over a long wire, and the ECO, which had removed every signal and clock
wire and routed every net again, gave that wire a new route: the capture
arrival moved 11.7 ps. The data path (QN and one inverter) did not move.

Fix (0316815): the ECO removes every signal wire as before, but a clock
net keeps its wires unless its pins changed. A trial of that ECO on the
release-2 routed top (run eco-test-3, four threads) kept 2,268 clock nets'
wires, added 39 cells and resized or moved 28, and routed globally with
no overflow. Detailed routing held 4 shorts on ``partition_out_data[1164]``
at partition 2's M6 pins, two of them against the partition itself, from
its 7th to its 29th iteration, and cleared them in the 30th::

    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco: 0 setup, 11 hold and 2 slew misses left

Release-2's ECO, on the same routed database, had left 3 setup, 94 hold
and 0 slew misses. The 11 hold misses of the trial are in the test modes
at FF but one, the worst -5.5 ps on ``u_ahb_slave/request_wdata[31]_reg/SI``,
which had -6.5 ps before and took one HB1xp67: the cell added 20.6 ps, the
sharper slew at the pin raised the hold time by 5.4 ps, and the launch
clock arrived 7.7 ps earlier. The others, -1.05 to -0.35 ps, are on AHB
slave registers and a schedule table register; before the ECO those had
more than 2.5 ps of hold slack. The fabric registers' shift clock passes
the test clock's net to the fabric clock mux, a signal net to the
database, which the ECO routed again. The two slew misses, the worst
0.327 ns at ``u_test_clocking/u_fabric_mux.select1/A``, are on that net
and on a placement buffer's input.

The stage now also gives markers two more rounds with the named nets'
wires removed, and the finish stage takes the routed database when any
marker remains. Neither was needed by the trial.

Fix (7657656): the wires kept are those of the whole
clock network, traced from every register, latch, clock gate, macro and
partition clock pin back through buffers, inverters and the clock muxes'
gates to a port or a register output, and not only the nets that the
database types as clock nets. A trial on the same routed database (run
eco-test-4, four threads) kept 2,306 nets' wires, 38 more than eco-test-3,
and made the same 39 additions and 28 changes::

    [INFO FLW-0066] 8_eco: 0 routing markers
    [INFO FLW-0067] 8_eco: 0 setup, 0 hold and 0 slew misses left
    [INFO FLW-0061] 8_eco func slow: setup 0.7 ps TNS 0.0 ps hold 35.5 ps, 0 slew misses
    [INFO FLW-0061] 8_eco shift fast: setup 0.0 ps TNS 0.0 ps hold 1.7 ps, 0 slew misses

================================= ============ ============ ============
Misses left by the ECO            release-2    eco-test-3   eco-test-4
================================= ============ ============ ============
Setup                             3            0            0
Hold, three modes, both corners   94           11           0
Slew                              0            2            0
Worst miss                        -13.3 ps     -5.5 ps      none
================================= ============ ============ ============

The ECO's own timing is that of one mode and corner a session on its own
extraction, as sign-off's is, but eco-test-4's database was not judged by
a sign-off run: it holds the partition of release-2.

Release-3, whose ECO kept every clock-typed net's wires (0316815), showed
what neither trial had been judged on: its sign-off found ten clock nets
open and one short (Release Build 3, section 2). The ECO collected the
nets to route again from signal nets only, so the clock nets of moved
registers kept wires that no longer reached their pins, and a new repair
buffer stood on a kept leaf wire. The ECO's router markers and extracted
timing do not show an open net. From c9abb9b the clock nets of new,
resized and moved cells, and those whose pins lie within 2 um of such a
cell, are routed again.

4. Not Checked
==============

The trial top was not routed in detail, so the scan input slack with the
new pin order and the ingress slack after extraction come only from the
release build. The marker rounds have not run on any database.
