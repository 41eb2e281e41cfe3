.. ==========================================================================
.. r06_top_signoff.rst -- first whole sign-off of the top level
.. ==========================================================================

=========================================
R06 First whole sign-off of the top level
=========================================

The top was rebuilt at commit ef833da, with the bottom band's clock leaf
moved below the H-tree and a buffer on every input, on the slice of R05, and
the whole sign-off was run on it. The verdict was SIGNOFF FAIL: 26 checks
passed, and structure, drc, lvs and record failed. The verdict lines are in
``runs/excerpts/qce_top_signoff_r06.txt``.

1 Failures and causes
=====================

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 129 constant outputs not listed ...
         fail unread_input: 41 unread inputs not listed ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 8 shorts: _08736_ to _08737_ to _08738_ to _08739_, ...
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 1827 of 'Max. vertical width of M6 : 640nm' ...
   ERROR record       runs/signoff.csv has no row for qce_top

The constant outputs and unread inputs are the reserved fields of the
interface specification, driven 0 or ignored; they are now listed with that
reason. The eight shorts join, in each slice copy, the nets of four of the
slice's constant address outputs: placement's repair had moved all six onto
one tie cell inside the slice, while the top keeps a net for each. The slice
flow now gives each such port a tie cell of its own before the clock tree.
The DRC markers are M6 shapes 1.57 um tall at 2.16 um steps across the
spine, where the power grid's same-net fill joins neighbouring M6 straps;
they stay open. The record row is written by a run with ``--record``.

2 Figures
=========

The run gave these figures.

=====================================  =====================  ============
Figure                                 Result                 Limit
=====================================  =====================  ============
setup slack, func, SS / FF             +28.0 / +304.9 ps      0
hold slack, func, FF                   +9.8 ps                0
clock latency, skew (top's registers)  639 ps, 81 ps          n/a
IR drop, every rail                    1.22%                  1.4%
power, of which macros and slices      111.6 mW, 99.2 mW      n/a
synthesized cells                      28,712                 48,000
placed cells                           38,255                 n/a
mutants caught, control                93.3%, 100%            85%, 70%
line and branch coverage               99.6%, 99.2%           90%
router markers                         0                      0
=====================================  =====================  ============

The macro power of 99.2 mW holds each slice's own signed-off power, about
12.2 mW apiece, and the PLL's 1.4 mW, which confirms that the top's IR
analysis loads the slices (design review, second review, case 17).

The project's own checks on the same layout gave these results: flat timing
met in func and shift at SS and FF (setup +61.4 ps, hold +9.9 ps), insertion
588 ps and skew 60 ps at SS in func and 85 ps in shift, SLVT 0.4% and 0.1%,
channels 7.464 um, layers within M6 and M7. The IR sum over both levels was
not run on this layout.

3 RTL freeze
============

The RTL is frozen at commit 7b45c4d, the last RTL change (context staging
words written through fixed slices), with line and branch coverage of
99.6% and 99.2% at the top and 100% at the slice. The outline that the 54%
starting utilization gives is 109.512 x 91.8 um for the slice and 257.904 x
477.36 um for the die. Later RTL changes need a reason from a report, a
review or a failing test.
