.. ==========================================================================
.. r15_power_baseline.rst -- folded 1.1 sources laid out, power measured
.. ==========================================================================

==========================
R15 Power of release 1.1
==========================

Release 1.2 must draw at least 10% less power than release 1.1 at the same
clock, outline and function. Before any change, the folded sources (release
1.0's RTL with release 1.1's change in ``rtl/``) were laid out again and the
sign-off command's power group was run at both levels, to find where the
power goes. The run was made in a fresh clone of commit e2b9955 with an
empty build folder: ``make slice-final slice-views-final top-final``, then
``signoff run signoff/qce_slice.toml --only power,ir`` and the same for the
top, each with its own ``--out``, pinned to cores 0 to 7 with 8 threads.

1 Layout
========

The slice's DEF is equal to release 1.1's byte for byte, since neither its
RTL nor its flow changed. The top's synthesized netlist is equal to the
resynthesis of the patched RTL that release 1.1's equivalence check used
(28,860 cells).

The 63 cells that the patched RTL had over release 1.0's top (28,797) were
traced by register cone with ``scripts/synth_cone_diff.py``::

  cells                28797   28860    +63
  cone of  11 regs        44      77    +33
  outside the cone     28753   28783    +30

The change itself adds 33 cells to the load cones of the eleven ``ERR_QID``
registers (the held-drop term, one bit of it for each register's enable).
The other 30 come from synthesis mapping the rest of the design to another
mix of cells (82 fewer OAI22x1, 58 more INVx1, 28 more AO32x1 and smaller
shifts). The RTL change touches only that enable, and each netlist is
proved equal to its own RTL by the equivalence check, so the remapping
changes no function.

2 Power
=======

The figures are as follows (mW, typical corner, run ``test=workload``, mode
``func``, 25,198 ns). Excerpts of both runs are in
``excerpts/qce_slice_power_r15.txt`` and ``excerpts/qce_top_power_r15.txt``.

==============  =======  ==============
Group           Slice    Top, own cells
==============  =======  ==============
sequential      5.717    7.642
clock tree      2.251    3.781
combinational   0.191    1.071
macros          4.119    1.401
total           12.278   13.895
==============  =======  ==============

The sign-off command adds a slice's own power at the top only from a whole
slice run that passes, and this run ran the power group alone, so its top
figure holds the top's own cells and the PLL. With the slice's 12.278 mW
eight times, the top draws 112.12 mW, against 112.21 mW in release 1.1's
sign-off (R14, whose slice run was whole). The breakdown by unit
(``excerpts/qce_slice_power_units_r15.txt`` and
``excerpts/qce_top_power_units_r15.txt``) and what it implies are given in
the specification, section 8.1. In short, 5,559 of the slice's 6,040 flops
load on an enable through a hold multiplexer and are clocked every cycle,
and they and the leaf buffers that drive them draw about 7 mW of each
slice's 12.28 mW.

The static IR drop read 0.233% in the slice and 0.328% at the top. The top's
figure is low because the slices' current was not loaded in this run.

3 Not run
=========

Only the power and IR groups were run. The layout is release 1.1's design
and was signed off whole in R14.
