.. ==========================================================================
.. r03_top_place.rst -- first top placement with a stand-in slice
.. ==========================================================================

=============================================
R03 First top placement with a stand-in slice
=============================================

The top was synthesized from the top RTL of commit 3d40fe7 and placed on the
designed floorplan, with a stand-in abstract of the slice of the planned size
and pin edge, since no routed slice existed yet. Clocks were ideal and wires
estimated from placement.

1 Results
=========

The run gave the following figures at the slow corner.

==================================  ================================
Item                                Result
==================================  ================================
setup WNS, TNS                      +103.7 ps, 0 (``cpl_ready`` output)
hold WNS                            +39.2 ps
top's own cells                     30,303, 4,128 um2
check_placement                     clean
==================================  ================================

2 Launch-to-station wire stage
==============================

The plan leaves no register between the launch registers and each row's
station, a single wire stage of up to about 420 um. The report of the
placed top gave these stages.

=====  ===============================  ===============================
Row    Doorbell bus                     Completion bus
=====  ===============================  ===============================
0      33 um                            318 um, 613 ps, slack +557 ps
3      322 um, 587 ps, slack +580 ps    24 um
=====  ===============================  ===============================

The longest stage is 322 um, shorter than planned because the placer moved
the merge buffer's and ingress launch registers up the spine. Every bus and
row keeps at least 557 ps of slack, which confirms review finding 10.

3 Decisions
===========

The macro step's default halo of 10 um had turned into soft blockages over
two thirds of the spine and all of the top band, and was set to 1.08 um.
The pin step places pins again after the floorplan, so the pin script sets
edge regions only. The top synthesized to 26,150 cells against the planned
16,000, mostly the per-station registers of the 202-bit entry chain, the
three return chains and the egress buffers; the planned size is corrected
in the README.
