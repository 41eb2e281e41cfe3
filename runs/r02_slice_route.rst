.. ==========================================================================
.. r02_slice_route.rst -- first routed slice and its sign-off
.. ==========================================================================

===================================
R02 First routed slice and sign-off
===================================

The slice was taken from the RTL of commit 3d40fe7 through placement, clock
tree, global and detailed routing, fill and streaming on 8 threads, in
1 minute 44 seconds, and the whole sign-off was run on it.

1 Stages
========

The stages gave these figures at the slow corner for setup and the fast
corner for hold.

=====================  =========  ========  ===  ========  =====  ================
Stage                  Setup WNS  Hold WNS  TNS  Overflow  DRC    Cell area, util.
=====================  =========  ========  ===  ========  =====  ================
placed, estimated      +97.2 ps   n/a       0    n/a       n/a    6,042 um2, 64%
clock tree             +27.6 ps   +20.0 ps  0    n/a       n/a    6,206 um2, 66%
global route           +69.5 ps   +20.0 ps  0    0         n/a    6,240 um2, 66%
routed, extracted      +75.3 ps   +13.0 ps  0    n/a       0      6,240 um2, 66%
=====================  =========  ========  ===  ========  =====  ================

2 Causes and fixes
==================

The first detailed route left 858 router markers on M4 at the pin edges of
the two pointer macros. Their LEF obstruction stops 0.1 um short of the edge,
beside the ends of their M4 supply stripes, and the router placed pin access
wires into that strip. The macro script now puts an M4 routing obstruction
over the strip of each macro, found from its LEF, and the next route had no
marker.

With the smallest clock gates in front of the SRAMs, their clock pins saw a
400 ps slew and were clocked 200 ps after the flops. The gates are now sized
to the largest clock gate, and the SRAM clock pins are taken off the net
while the tree is built and hung on the register tree afterwards. The tree's
mean latency is 147 ps at the slow corner, with 9 ps of skew.

About 1,980 hold buffers were added, most of them on the SRAMs' inputs,
whose clocks arrive 40 to 70 ps after the flops' through the gates while the
macros ask for 50 ps of hold. Moving the SRAM clocks earlier would cost setup
on the write-data path, which is one of the slice's critical paths, so it was
left.

3 Sign-off
==========

The whole sign-off ended with two failures, both outside the layout.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail constant_output: 6 constant outputs not listed under [[allow]]
         what = "constant_output": fetch_data[0] ... fetch_data[5]
   ERROR record       0 of 1 items passed

The six outputs are the low address bits of a fetch request, always 0 since
SQ entries are 64 bytes, and are now listed with that reason. The record
check needs a recorded run. Every other check passed, with these figures.

==============================  ===============  =========
Figure                          Result           Limit
==============================  ===============  =========
setup slack, slow / fast        +77.7 / +254 ps  0
hold slack, fast                +14.0 ps         0
clock skew / port skew          9.1 / 4.1 ps     30 ps
clock slew at typical           33.6 ps          60 ps
IR drop                         0.27%            0.6%
DRC and router markers          0                0
synthesized / placed cells      22,121 / 26,590  66,000
==============================  ===============  =========

Not checked in this run: flat timing with the top, and the plan's starting
utilization, which the floorplan check measured at 55.7% against 54% after
the RTL grew by about 500 cells.
