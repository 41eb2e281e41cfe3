.. ==========================================================================
.. r04_top_route.rst -- first routed top and flat timing
.. ==========================================================================

======================================
R04 First routed top and flat timing
======================================

The top was taken from the RTL of commit 7b45c4d with the routed slice's
views through clock tree, global and detailed routing, fill and the merged
GDS, and timed flat with both levels' netlists and parasitics.

1 Cause and fix
===============

With the real slice abstract, global routing overflowed by 281 to 366 gcell
edges in the spine. About 3,040 nets cross the row-0 spine against 3,262
tracks in a 30.24 um spine. The spine was widened to 38.88 um, which routes
with no overflow; the die became 253.152 x 477.36 um. Global routing then
stopped with DRT-0073 because the slices' M6 pins fell off the top's M6
tracks; the slice offsets were moved onto a 0.192 um grid. The layout tool's
crosstalk repair added about 15,000 buffers at global route, which no limit
asks for, and was switched off.

2 Stages
========

The stages gave these figures, setup at the slow corner and hold at the fast.

=====================  =========  ========  ===  ========  =====  =============
Stage                  Setup WNS  Hold WNS  TNS  Overflow  DRC    Cell area
=====================  =========  ========  ===  ========  =====  =============
global route, 30 um    n/a        n/a       n/a  281-366   n/a    n/a
global route, 38.9 um  +70.9 ps   +8.9 ps   0    0         n/a    5,677 um2
routed, extracted      +94.8 ps   +8.8 ps   0    n/a       0      5,849 um2
=====================  =========  ========  ===  ========  =====  =============

3 Flat timing and clock
=======================

Flat timing across both levels read the top's and the slices' final
netlists and parasitics, with the PLL's Liberty.

==============  =========  ========  ================  ==============
Mode, corner    Setup WNS  Hold WNS  Insertion         Skew
==============  =========  ========  ================  ==============
func, SS        +77.7 ps   +31.2 ps  574.7 ps          72.6 ps
func, FF        +338.6 ps  +9.4 ps   341.1 ps          75.6 ps
shift, SS       +4.29 ns   +21.9 ps  574.7 ps          84.2 ps
shift, FF       +5.14 ns   +4.6 ps   341.1 ps          78.3 ps
==============  =========  ========  ================  ==============

A first balance of the reference-clock domain missed hold by 69 ps in shift
mode at ``scan_out[9]``, since those registers share the scan clock with the
core there; their leaf is now balanced to the same target. The insertion
limit of 600 ps leaves 25 ps, because the trunk from the corner PLL is about
470 um long.

Not run: the IR check summed over both levels, which needs both levels'
sign-off reports, and the sign-off command on the top.
