.. ==========================================================================
.. r08_top_rerun.rst -- top sign-off on the slice with a tie per port
.. ==========================================================================

=================================================
R08 Top sign-off on the slice with a tie per port
=================================================

The top was rebuilt at commit 7726b94 on the slice of R07 and signed off with
its figures recorded. Structure passed with the reserved fields listed, and
LVS passed: the eight shorts of R06 are gone. The verdict was SIGNOFF FAIL,
with 27 checks passed, DRC open and electrical failed. The verdict lines
are in ``runs/excerpts/qce_top_signoff_r08.txt``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 9 pins over; worst load_slew9867/A 0.4161 ns (at most 0.32)
   DRC   rule/M6.W.2: 1888 of 'Max. vertical width of M6 : 640nm' (open)

The slew misses are new: the top's repair, run again on the changed slice
views, left 9 pins over the 320 ps limit at SS, where R06 had none. They are
listed as open; the next round reruns the top's repair against them. The
M6 markers grew from 1,827 to 1,888 with the rebuilt grid. Setup, hold,
clocks, IR drop, routing, mutants and the levels check passed; the levels
check found the slice's passing run of R07 on the same GDS and RTL.

A ``make signoff`` run from a clean checkout of commit ef833da, which started
before these fixes, gave SIGNOFF PASS on the slice and passed the slice's
scan shift and floorplan checks and the top's layout; its top sign-off
showed the structure and LVS failures of R06 and was stopped before its DRC
ended, since the fixes above supersede it. The top's own checks and the
four-state run were not reached in that run.
