.. ==========================================================================
.. r12_write_count.rst -- held completion case and the write-count change
.. ==========================================================================

===================================================
R12 Held completion case and the write-count change
===================================================

1 Failing case on the frozen RTL
================================

A directed case was added to the model cases run (``+test=model_cases``,
commit f55df60). A completion to queue pair 23a waits in slice 3's input
queue, and a second at the completion port's skid buffer, behind the full
park of another CQ, while 23a is disabled and enabled again with a new base.
On the frozen RTL (7b45c4d) the run failed: both old completions were
written into the new queue.

.. code-block:: text

   ERROR 21111.875 ns: cqe_: unexpected entry for 23a (cid 014e)
   ERROR 21113.125 ns: cqe_: unexpected entry for 23a (cid 014f)
   ERROR 21373.750 ns: held and re-enable: an old completion reached the new queue
   ERROR 21517.810 ns: held and re-enable: ERR reads 80000000, expected 80000040 (optional 000000c0)
   BENCH FAIL (5 mismatches)

2 Change
========

Each waiting completion counts, up to two, the context writes to its own
queue pair that pass it, in the spine's skid buffer and in the slice's input
queue, and one with a count of two is dropped and logged as
``CPL_DISABLED`` (commits 20e23c9 and 89bf968; specification, section 4.4).
The slice's completion input grows by two bits. With either half of the
count turned off, the case fails again on the entry that that half covers
(cid 014f for the skid buffer, 014e for the input queue). All twelve bench
runs pass. The change was read against the two specifications alone; its
six low findings were fixed (design review, section 5).

3 Layout and sign-off
=====================

Both levels were rebuilt at commit f6bf85c in a build folder of their own
(about five minutes for both layouts on 8 threads) and ``make signoff`` was
run there. The layout of 89bf968 was built again and its DEFs equal these.

.. code-block:: text

   SIGNOFF FAIL qce_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qce_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice failed only the record, since its wire length grew by 2.0% (179,154
um against 175,597 um), and the top failed only because the slice's report
said FAIL. A second slice run with ``--record`` passed and its figures are
committed in ``runs/signoff.csv``. The top's own checks, the scan shift of
both levels and the four-state run passed.

======================================  ===============  ===============
Figure                                  R11              R12
======================================  ===============  ===============
slice setup, SS                         +55.0 ps         +55.4 ps
slice hold, FF                          +14.5 ps         +14.8 ps
top setup, SS (sign-off)                +120.4 ps        +90.2 ps
top hold, FF (sign-off)                 +8.5 ps          +7.9 ps
flat setup, ``func``, SS                +54.0 ps         +60.0 ps
flat hold, FF                           +9.9 ps          +10.9 ps
clock insertion, SS (limit 600 ps)      579.3 ps         574.4 ps
skew, ``func`` / ``shift``, SS          59.7 / 76.0 ps   69.1 / 72.2 ps
``core_clk_out`` offset, SS / FF        30.7 / 17.3 ps   16.7 / 10.4 ps
synthesized cells, slice / top          22,121 / 29,322  22,416 / 28,797
======================================  ===============  ===============

The top's worst hold path at FF is in both runs the reference scan input
``scan_in[9]`` into the first flop of its chain. Synthesis of the changed RTL
re-stitched that chain, so the first flop is now ``take_count[2]`` of the PLL
control where it was ``sampled_divider[1]``. The input's external delay,
taken at the mean arrival of the reference clock's port registers, fell
from 300.5 ps to 295.5 ps, and the new endpoint's clock arrives 1.2 ps later,
which the hold buffers on the path make up for all but 0.6 ps. The clock
insertion margin grew from 21 ps to 25.6 ps. The ``core_clk_out`` offset
is now taken against 628 port registers (617 in R11); the change in that
count was not traced.

4 Further DRC draws
===================

Two more draws of the top's DRC (``--only drc --seed 2`` and ``--seed 3``,
each with its own output folder) ran on the layout of 89bf968, and both
passed on 250 windows. The sign-off reports do not list the windows. The
window clips of the three draws were placed on the grid of 26 by 48 windows
by ``scripts/drc_windows.py``, with the result below.

.. code-block:: text

   seed 1 (R12 sign-off): 250 clips, 247 placed, 247 not in earlier draws, 3 too sparse to place
   seed 2: 250 clips, 249 placed, 102 not in earlier draws, 1 too sparse to place
   seed 3: 250 clips, 248 placed, 88 not in earlier draws, 2 too sparse to place
   distinct placed windows 437 of 1248 (35.0%), at most 443 (35.5%) with the 6 unplaced clips

The three draws together cover at least 437 of the 1,248 windows (35.0%),
and at most 443 with the six clips that hold too few shapes to be placed.
Draws of 250 windows drawn independently would share about a fifth of
their windows, but the second draw shares 147 of its 249 placed windows
with the first. Whether the sign-off command favours some windows, or the
placement of the clips is wrong, was not found out. The other windows were
not run through the deck.

5 Not run
=========

No ``make signoff`` was run from a clean checkout of the last commit, so
neither level is signed off at it, and the release run was not made. The
faults were run by the sign-off command's faults check alone (8 of 8 at the
slice, 5 of 5 at the top), not inside a whole run. The supply sources of the
top's configuration were corrected after R12 (24 VDD feed points were
missing and 18 lay one strap beside their pad), so R12's top IR figure was
computed with the old sources.
