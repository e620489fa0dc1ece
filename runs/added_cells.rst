.. ==========================================================================
.. added_cells.rst
.. Placed cells of both levels by unit and class
.. ==========================================================================

==========================
Added Cells by Class
==========================

1. Run
======

The final databases of the d31c321 build (the layouts of backend-top-8
and signoff-partition-6) were read with ``scripts/count_cells.tcl``
(``make count-cells``), which sets each placed cell against the
synthesized netlist of its level. A cell whose name the synthesized
netlist holds is counted with its unit. Every other cell is classed by the
name that the flow or the repair gave it, and the script fails on a cell
of no known class. Both levels were classed in full. Fill and decap cells
are left out of every count.

Before the runs were recorded, the script was seen to fail on a missing
database, on a truncated netlist, on a database that holds another level
and on a partition database with one added buffer of an unknown name
(``unclassed spare_1 (BUFx2_ASAP7_75t_R)``, then ``FAIL count_cells
rob_partition: 1 cells of no known class``).

2. Cells by class
=================

The top places 35,908 standard cells besides its taps, against 23,867
synthesized. Of the synthesized cells 1,450 are no longer in the layout, so
the flow added 13,491 cells, about half of them hold buffers. The placed
cells of both levels by class are listed in the following table (area in
um2).

================================ ========= ========= ========= =========
Class                            Top       Top area  Partition Part. area
================================ ========= ========= ========= =========
Synthesized logic                22,417    4,795.7   18,725    3,855.1
Hold buffers                     6,675     681.3     424       30.9
Placement repair (``placeN``)    2,922     245.9     1,280     112.3
Slew and load repair             893       192.5     295       93.5
Timing repair (``rebufferN``)    2         0.3       11        1.2
Port buffers                     193       19.7      554       56.5
Clock tree buffers               1,469     342.7     294       128.6
Clock tree dummy loads           942       65.3      28        9.6
Clock balance buffers            308       33.0      --        --
Clock trunk and branch buffers   25        5.8       --        --
Scan lockup latches              48        10.5      --        --
Scan and load tie cells          14        0.6       528       23.1
Taps and end caps                2,936     85.6      1,360     39.7
Total                            38,844    6,478.9   23,499    4,350.5
================================ ========= ========= ========= =========

The top also holds the four partitions and two table macros, and the
partition its eight banks. Placement repair counts the buffers that
the placement stage added, every one of which is still in place. The partition's 528
tie cells are one for each macro pin held high or low.

3. Synthesized cells by unit
============================

The synthesized cells of each unit and those left in the final layout are
listed in the following table. The difference is made up of synthesized
buffers that the repairs removed (1,446 at the top and 1,646 in the
partition) and the few synthesized tie cells, which were replaced by one
for each load.

======================== =========== ========= ==========
Unit                     Synthesized Placed    Difference
======================== =========== ========= ==========
rob_top, top level       546         475       -71
u_ahb_slave              309         297       -12
u_bist_control           684         554       -130
u_core_registers         838         651       -187
u_egress_fifo            7,697       7,213     -484
u_egress_merge           3,923       3,664     -259
u_egress_port            1,089       1,089     0
u_ingress_distribute     1,484       1,455     -29
u_ingress_lookup         2,182       2,133     -49
u_ingress_port           2,867       2,748     -119
u_schedule_table         584         539       -45
u_scoreboard             1,607       1,547     -60
u_test_clocking          57          52        -5
rob_top total            23,867      22,417    -1,450
rob_partition, top level 2,023       1,866     -157
u_bist                   583         538       -45
u_egress_buffer          6,715       6,251     -464
u_ingress_buffer         5,165       4,751     -414
u_read_rotator           2,339       2,113     -226
u_read_sequencer         435         354       -81
u_write_rotator          3,113       2,852     -261
rob_partition total      20,373      18,725    -1,648
======================== =========== ========= ==========

4. Hold buffers
===============

The top's stage logs give 6,154 hold buffers from the clock tree stage in
func, 12 in shift, 125 in capture and 384 from the route stage in func,
which makes the 6,675 placed. The script follows each hold buffer through
buffers and inverters to the first pin that is not one, and back to the
first driver that is not one. The top's buffers by end and start of their
paths are listed in the following table.

================================== ============================ =======
End                                Start                        Buffers
================================== ============================ =======
Scan inputs                        Registers                    4,913
Ingress port registers, D          ``in_data``                  111
Ingress port logic                 ``in_data``                  414
Ingress lookup registers, D        Ingress port registers       216
Ingress distribute registers, D    Ingress lookup registers     256
Other registers, D                 Registers                    114
Egress merge logic                 Partition ``out_data``       411
AHB slave registers and logic      AHB inputs                   177
Other logic                        Registers and logic          60
Test clocking registers, D         ``fabric_rst_n``             3
Total                                                           6,675
================================== ============================ =======

Three quarters of the top's hold buffers sit on scan inputs, which the
clock tree stage repairs in func with ``scan_en`` free, so that shift gets
the same 13 ps margin. Of these 3,202 are in the egress FIFO, whose 4,304
scan flops make up 43% of the top's 10,058. Note that a path may take more
than one buffer, so these are buffers and not endpoints. The repairs in
shift and capture added 137 on top of the func repair. The functional ports
take 525 buffers on the ``in_data`` paths, 411 on the partitions' egress
data into the egress merge and 177 on the AHB inputs.

The partition's 424 hold buffers are 208 on scan inputs, 140 from its input
ports to the input registers (132 from ``in_data``) and 76 on paths into
logic, 65 of them from the write rotator's registers.

5. Ingress clocking
===================

The ingress ports take a minimum input delay of 0 ps, counted from the mean
clock arrival at the port registers (the top constraints' NTT ingress
budget), while hold is checked against the late arrival of the capturing
register with the 5% derate and 8 ps of uncertainty, and hold repair aims
13 ps above that. To ease these paths, the leaf balance clocks the 1,062
registers that ``in_valid``, ``in_data`` and ``in_tag`` reach 25 ps ahead
of the other leaves (``leaf_port_offsets``). The ingress paths still take
525 buffers, about one for each data bit.

The registers clocked early also launch early, so every path that they
start loses the same 25 ps of hold slack. Paths from the ingress port
registers take 526 buffers, 216 on the data inputs of the ingress lookup
and 310 on scan inputs, 205 of them in the ingress lookup. The paths
behind the ingress registers thus hold about as many buffers as the
ingress paths themselves.

6. Not checked
==============

No clock tree stage was run with a smaller ingress lead or without it, so
the share of the ingress and scan buffers that the lead causes is read
from the path counts and not measured. Whether a scan order that follows
the clock tree's leaves would remove most of the egress FIFO's scan
buffers was not tried.
