.. ==========================================================================
.. r11_make_signoff.rst -- make signoff from a clean checkout
.. ==========================================================================

=======================================
R11 make signoff from a clean checkout
=======================================

``make signoff`` was run in a fresh clone of commit 540bc34 with an empty
build folder. It built the slice and the top from their RTL to the
assembled GDS, ran the sign-off command on each level and then the
project's own checks. The slice came out identical to that of R07 (the same
final netlist) and the top identical to that of R10 (the same tree step
and global-route reports), since every stage runs on 8 pinned threads.

1 Verdicts
==========

Both levels were signed off. The verdict lines are in
``runs/excerpts/qce_slice_signoff_r11.txt`` and
``runs/excerpts/qce_top_signoff_r11.txt``.

.. code-block:: text

   SIGNOFF PASS qce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's DRC was judged, as the command does for a die of this size, on
250 of its 1,248 windows of 10 um. Three more draws on the same layout
(``signoff run --only drc --seed N`` for N of 2, 3 and 4) passed on 250
windows each. The rules that stock blocks also break, which are not judged,
held 206,000 to 210,000 markers in each draw. How far the draws overlap was
not measured, and the other windows were not run through the deck.

=====================================  =============  ===========
Figure (sign-off)                      ``qce_slice``  ``qce_top``
=====================================  =============  ===========
setup slack, ``func``, SS              +55.0 ps       +120.4 ps
hold slack, FF                         +14.5 ps       +8.5 ps
IR drop, worst rail                    0.26%          1.23%
port registers from their mean, SS     3.9 ps         15.6 ps
DRC violations                         0              0
mutants caught                         96.7%          93.3%
line and branch coverage               100%, 100%     99.6%, 99.2%
placed cells                           26,595         39,127
=====================================  =============  ===========

2 Own checks
============

The project's own checks ran on the routed assembly of the same run, each
after its bad case was seen to fail. The results are as follows.

==================================  ====================  ===============================================
Check                               Limit                 Result
==================================  ====================  ===============================================
flat timing, SS and FF, both modes  met                   setup +54.0 ps (``func``, SS), hold +9.9 ps (FF)
clock insertion, flat               600 ps                579.3 ps at SS
clock skew, flat                    100 ps                59.7 ps ``func``, 76.0 ps ``shift`` at SS
``core_clk_out`` offset             0 to 62.5 ps          30.7 ps at SS, 17.3 ps at FF
SLVT share                          35%                   0.4% slice, 0.7% top
channels between slices             12 um                 7.464 um
routing layers                      M6 slice, M7 top      met
IR drop, summed over both levels    2%                    1.49% ``VDD``, 1.47% ``VSS``, 0.32% ``VSSPLL``
scan shift, slice                   every chain           8 of 8 chains
scan shift, top                     every chain           74 of 74 chains
four-state control outputs          none unknown          none unknown
==================================  ====================  ===============================================

Each bad case failed as it must: the flat timing with 1 ns of uncertainty,
the clock script with a slowed tree (787.7 ps) and with 300 fF on
``core_clk_out`` (offset 476.8 ps), the scan shift with core chain 3 and
slice chain 52 cut (exactly those two failed), the four-state run with an
unknown ``apb_irq``, and the SLVT, channel, layer, IR and floorplan cases.
The run took 90 minutes: the slice's layout 2, its sign-off 12, the top's
layout 2, its sign-off 42 and the top's own checks 31, with the scan shift
and four-state runs under a minute together.
