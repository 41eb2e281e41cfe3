.. ==========================================================================
.. r10_top_clock_fix.rst -- top clock balance, scan shift and core_clk_out
.. ==========================================================================

===================================================
R10 Top clock balance, scan shift and core_clk_out
===================================================

The top was rebuilt from synthesis at commit cd49384 on the slice of R07, in
a build folder of its own, to take up the clock insertion that R09 missed.
Only the project's own checks were run on it. Its sign-off is that of the
``make signoff`` run R11.

1 Clock balance
===============

A first delay buffer that leaves a group further from its target is now
taken out again, and the bottom band has one leaf for each half of the die.
The tree step's log shows both at work.

.. code-block:: text

   [INFO FLW-0967] group slices0: one buffer would take it from 513.1 to 594.7 ps against 518.3 ps, left out
   core clock leaf bottom0: 333 sinks, latency 101.7 - 102.9 ps
   core clock leaf bottom1: 790 sinks, latency 118.9 - 120.2 ps
   [INFO FLW-0962] slice clock pins at 332.0 ps, slice insertion 179.8 ps, target 518.3 ps

The target fell from 535.8 ps to 518.3 ps, and the station leaves need two
delay buffers where they needed three. Flat on the routed assembly, with
each level's extracted parasitics, the clock script and the flat timing
script gave the following.

=================================  ========  ========  ========
Figure                             Limit     R09       R10
=================================  ========  ========  ========
insertion, SS                      600 ps    652.8 ps  579.3 ps
skew, ``func``, SS                 100 ps    81.9 ps   59.7 ps
skew, ``shift``, SS                100 ps    119.8 ps  76.0 ps
``core_clk_out`` offset, SS        62.5 ps   25.7 ps   30.7 ps
``core_clk_out`` offset, FF        62.5 ps   14.6 ps   17.3 ps
flat setup, ``func``, SS           0         n/a       +54.0 ps
flat hold, ``func``, FF            0         n/a       +9.9 ps
flat hold, ``shift``, FF           0         n/a       +11.5 ps
=================================  ========  ========  ========

The flat timing script was not run on R09's assembly. At global routing
R10 read setup +106.0 ps and hold +11.0 ps, with no overflow.

2 core_clk_out
==============

The clock script now finds the 617 port registers from the timing paths of
the core clock's interface ports and compares their mean arrival with the
arrival at the ``core_clk_out`` pin. It passed in both modes at SS and FF,
and failed as it must with 300 fF on the pin (``make top-clock-out-bad``).

3 Scan shift
============

``make top-scan-check`` flushes all 74 chains of the routed top with the
routed slice in every instance. On R09's netlists every chain passed, and
with core chain 3 and slice chain 52 cut exactly those two failed. The run
took 3 s and 0.6 GB. On R10's netlists it runs within R11.
