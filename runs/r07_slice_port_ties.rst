.. ==========================================================================
.. r07_slice_port_ties.rst -- slice sign-off with a tie cell per port
.. ==========================================================================

===========================================
R07 Slice sign-off with a tie cell per port
===========================================

The top's LVS in R06 found each slice's constant address outputs joined on
one tie cell. The slice flow now gives each such port a tie cell of its own
before the clock tree, and the slice was rebuilt at commit 7726b94 and signed
off again with its figures recorded. The verdict was SIGNOFF PASS, 27 checks
passed. A first attempt moved the port that names the shared net onto a new
net, which the structure check read as two drivers on one name; the port
that names the net now keeps it.

=======================  ========  ========
Figure                   R05       R07
=======================  ========  ========
setup slack, func, SS    +58.8 ps  +55.0 ps
hold slack, func, FF     +15.9 ps  +14.5 ps
clock skew               7.9 ps    7.7 ps
IR drop                  0.28%     0.26%
placed cells             26,513    26,595
=======================  ========  ========

With the top's drop of R06, the IR drop summed over both levels is 1.48% on
VDD, 1.46% on VSS and 0.25% on the PLL's supply, against 2%, by the
project's own script. The verdict lines are in
``runs/excerpts/qce_slice_signoff.txt``.
