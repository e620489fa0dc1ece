.. ==========================================================================
.. buffer_depth.rst
.. Synthesis study that set the buffer depth
.. ==========================================================================

=====================
Buffer Depth at 5
=====================

1. Cause
========

The first synthesis of the partition, at the planned ``BUFFER_DEPTH`` of 8,
gave 30,217 cells against the plan's estimate of about 22,000 instances.
Nearly three quarters of them sit in the two elastic buffers, whose 512-bit
entries and 8:1 read selects grow with the depth. A scratch placement of that
netlist missed setup by 3 ps on the ingress buffer's read select into the
write rotator register.

The requirements allow any depth from 4 to 12 after trial synthesis, since
the sustained rate holds at any depth and only the tolerance to backpressure
changes.

2. Fix
======

The partition was synthesized at depths 4, 5 and 6 with the same script
(``flow/synth/synth.tcl``) and the result compared in the following table.

===== ======== =============== =================
Depth Cells    Area (um2)      Distance to 22,000
===== ======== =============== =================
4     21,432   3,190           -568
5     22,098   3,610           +98
6     28,103   4,260           +6,103
8     30,217   4,910           +8,217
===== ======== =============== =================

Depth 5 comes nearest and was set in ``rob_pkg``. The bench then passed every
run at depth 5, with 16 residues per cycle each way and a release latency of
16 cycles. The step from 5 to 6 is larger than the others, and its cause was not
analysed.

3. Not checked
==============

Backpressure tolerance at depth 5 against depth 8 was not measured beyond the
bench's backpressure run, which passes at both.
