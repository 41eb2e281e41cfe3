.. ==========================================================================
.. r16_release_1_2.rst -- release 1.2: bank clock gates, power recovery
.. ==========================================================================

=======================
R16 Release 1.2 run
=======================

Release 1.2 is the next full spin of the block. Its sources hold release
1.1's change, both levels are laid out again from the RTL, and its job is
power: at least 10% less than release 1.1 at 800 MHz on the locked
testbench's workload, with the outline, function and limits unchanged.
R15 measured where release 1.1's power goes (specification, section 8.1),
and from it the slice's register banks that load on an enable got clock
gates of their own (section 11.1), with a power recovery step at the end of
both levels' flows (section 8.2.1). ``make signoff RELEASE=1`` was run in a
fresh clone of commit 829c887 with an empty build folder, and ``make handoff
RUN=R16`` then collected the 1.2 hand-off set.

1 Changes
=========

=====================================  ============================================================
Change                                 Where
=====================================  ============================================================
71 bank clock gates in the slice,      ``rtl/common/qce_fifo.sv``, ``rtl/slice/*.sv``; sized to
test enable from ``scan_en``           ICGx4 before the tree by ``flow/common/cts_pre.tcl``
ECO stage on each routed database:     ``flow/common/eco_power.tcl``, as ``5_4_eco.odb``, which the
power recovery, last repairs           final stage reads
spares by distance to the registers,   ``flow/common/spares.tcl``; ``scripts/spare_distance.py``
INVx3, NAND2x2 and NOR2x2 first        reports it from the routed DEF
top's hold margin in the repairs       ``flow/qce_top/config.mk``, 15 ps (was 8)
=====================================  ============================================================

The bank gates leave 497 of the slice's 6,040 flops on the free clock, 481
with a reset and the 16 of ``u_cplq.seen`` at two to an enable, and take
synthesis from 22,416 to 14,547 cells, since the hold
multiplexers go. With the outline fixed, the slice's starting utilization
falls from 54.0% to 43.7% by the plan's definition (60.3% by sign-off's,
cells, taps and macros over the core). The floorplan check still measures
it against 54% and lists it as open (``tb/pending``).

Development layouts before this run showed what the gates do to the clock tree.
With the gates left at ICGx1 the slice's tree grew two levels and its
latest register from 156 to 210 ps at SS, the slices became the latest
group of the top's balance, and the top's insertion reached 636 ps against
its 600 ps limit. Sized to ICGx4 the slice's tree stands at 188 ps and the
top's insertion at 576 ps. The top's power recovery first stopped at
20 ps, which left 11 ps of setup slack at sign-off for 0.05 mW, and now
stops at 40 ps.

2 Power before and after
========================

Power is the sign-off command's figure on the run ``test=workload`` at the
typical corner, over the whole run (25,198 ns). R15 is release 1.1's design
laid out from the folded sources, and R16 this release. The top's figures
hold its own cells, the PLL's assumed 1.4 mW and each slice's own
signed-off power (mW).

=============  ========  ========  ============  ============  ============  ============
Group          Slice     Slice     Top's cells   Top's cells   Top with      Top with
               R15       R16       R15           R16           slices, R15   slices, R16
=============  ========  ========  ============  ============  ============  ============
sequential     5.717     0.632     7.642         7.652         53.38         12.70
clock tree     2.251     0.536     3.781         3.816         21.79         8.10
combinational  0.191     0.148     1.071         0.969         2.60          2.15
macros         4.119     4.118     1.401         1.401         34.35         34.35
total          12.278    5.433     13.895        13.837        112.12        57.30
=============  ========  ========  ============  ============  ============  ============

The slice draws 55.7% less and the top 48.9% less, against the 10% asked.
The slice's macro group is 3.10 mW of the specification's assumed memory
power and 1.02 mW of the memories' own Liberty power, unchanged, since
their clocks were gated already. Those gated clocks run at the workload's
access rate: the two pointer memories draw 0.66 mW of Liberty power
against 8.8 mW with their four clock pins ungated (7.5%), and the context
memory 0.36 against 2.2 mW (16%). The top's own cells are unchanged within
0.06 mW; its power recovery and hold margin moved them both ways.

By unit, the gated banks fell to a few percent of their power, and the
slice's power now lies in its memories and in the pending map of
``u_fetch``, whose 256 flops carry a synchronous reset and stay on the free
clock (``excerpts/qce_slice_power_units_r16.txt``,
``excerpts/qce_top_power_units_r16.txt``).

=====================  ======  ======  ======================  ======  ======
Slice unit             R15     R16     Top unit                R15     R16
=====================  ======  ======  ======================  ======  ======
``u_outq``             2.464   0.094   ``gen_station[0..7]``   4.347   4.357
clock tree             2.244   0.503   clock tree              3.541   3.580
``u_cpl``              0.932   0.054   ``u_egress``            1.372   1.372
``u_cplq``             0.814   0.087   ``u_merge_buffer``      0.910   0.907
``u_inq``              0.735   0.049   flattened logic         0.742   0.704
``u_ptr_ram``          0.668   0.668   timing repair buffers   0.428   0.384
``u_update``           0.404   0.057   ``u_cpl_ingress``       0.408   0.411
``u_ctx_ram``          0.359   0.358   ``u_command_core``      0.330   0.330
``u_fetch``            0.338   0.286   ``u_fd_ingress``        0.110   0.110
flattened logic        0.081   0.068   hold repair buffers     0.088   0.067
repair, port buffers   0.110   0.080   port buffers            0.058   0.055
other units            0.029   0.029   other units             0.161   0.159
=====================  ======  ======  ======================  ======  ======

The ECO stage's own figures, from its log at the typical corner with the
timer's default activity, show what power recovery added. In the slice it
resized 955 cells and added 4, and took the setup slack at SS from 44.1 to
12.1 ps in the flow's timing (+19.6 ps at sign-off), for 0.5% of the
slice's cell power. At the top it resized 4,359 cells and took the slack
from 119.9 to 45.5 ps, for 2.2% of the top's own cell power at that
activity, which on the workload is within the 0.06 mW above.

3 Timing, clock and IR drop before and after
============================================

Release 1.1's figures are those of its sign-off run R14 (top with the
ECO); R16's are from this run. Flat timing and the clock figures come from
the project's own scripts on the routed assembly.

==================================================  ==============  ==============
Figure                                              R14, 1.1        R16, 1.2
==================================================  ==============  ==============
slice setup at SS (sign-off)                        +55.4 ps        +19.6 ps
slice hold at FF (sign-off)                         +14.8 ps        +16.1 ps
top setup at SS (sign-off)                          +90.1 ps        +36.9 ps
top hold at FF (sign-off)                           +7.9 ps         +14.1 ps
flat setup, ``func``, SS                            +60.0 ps        +16.8 ps
flat hold, FF                                       +10.8 ps        +14.4 ps
clock insertion at SS, limit 600 ps                 574.7 ps        576.1 ps
clock skew at SS, ``func`` and ``shift``            69.3, 72.6 ps   62.0, 62.0 ps
``core_clk_out`` offset at SS and FF, 0 to 62.5 ps  16.6, 10.3 ps   33.9, 18.9 ps
slice clock latency (sign-off)                      140 ps          162 ps
slice port registers from their mean (sign-off)     4.8 ps          11.4 ps
IR drop, ``VDD``: slice, top, summed                0.23, 1.23,     0.17, 0.56,
                                                    1.46%           0.74%
SLVT share, slice and top                           0.4%, 0.1%      0.3%, 0.1%
slice cells, synthesized and placed                 22,416, 26,813  14,547, 22,646
slice utilization, sign-off's                       65.1%           60.3%
==================================================  ==============  ==============

Hold at the top rose from +7.9 to +14.1 ps at FF, since the top's repairs
now keep 15 ps, and flat hold from +10.8 to +14.4 ps. The insertion stayed
at 576 ps, 24 ps within its limit, because the bank gates were sized so
that the slices set the top's target within a picosecond of where the
band leaves had set it (specification, section 11.1). Setup margins fell
at both levels, spent by the power recovery for under 1% of the power
(section 2). The ``core_clk_out`` edge moved 16 ps later against an
unchanged mean of the port registers, and its offset of 33.9 ps at SS stays
within its window of 62.5 ps. The cause was not traced.

4 Release run
=============

The run took 57 min: the layouts on cores 0 to 7 at 8 threads, then the
sign-off command on both levels in turn on cores 0 to 7 beside the own
checks on cores 8 to 14. The highest memory use seen was 31 GB. Every step
passed:

.. code-block:: text

   === slice-layout     passed     79 s
   === top-layout       passed    126 s
   === slice-scan       passed      1 s
   === slice-floorplan  passed      6 s
   === slice-signoff    passed    831 s  SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === top-checks       passed   1396 s
   === top-scan         passed      4 s
   === xcheck           passed      1 s
   === mutant-proofs    passed    710 s
   === top-signoff      passed   2406 s  SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === top-ir           passed      0 s
   11 passed, 0 failed

The check lines of both sign-off runs are in ``excerpts/*_signoff_r16.txt``.
The release bars found nothing open. ``tb/pending`` holds one row of the
project's own, the slice's starting utilization, which the floorplan check
printed as open (43.7% against 54%). The slice's database, sign-off figures
and power equal those of the development build that ``runs/signoff.csv``
was recorded from, and the sign-off command's record check passed at both
levels.

=====================================  =============  ==============
Figure (sign-off)                      ``qce_slice``  ``qce_top``
=====================================  =============  ==============
power on the workload, limit           5.433 mW, 11   57.30 mW, 101
setup slack, ``func``, SS              +19.6 ps       +36.9 ps
hold slack, FF                         +16.1 ps       +14.1 ps
IR drop, worst rail                    0.17%          0.56%
port registers from their mean, SS     11.4 ps        18.8 ps
DRC violations                         0              0
faults caught                          8 of 8         5 of 5
mutants caught                         100%           93.3%
line and branch coverage               100%, 100%     99.6%, 99.2%
placed cells                           22,646         38,304
=====================================  =============  ==============

The own checks passed on the routed assembly after their bad cases were
seen to fail: flat timing, the clock script, the SLVT share (0.3% slice,
0.1% top), the channels (7.464 um), the routing layers, the spare distances
(section 5), the scan shift through all 8 chains of the slice and all 74 of
the assembly, the four-state run and the formal checks of the surviving
mutants. Summed with the slice's, ``VDD`` drops 0.74% against the 2% of
the specification.

5 Spares
========

Release 1.1's change could not be made in the metal layers alone, because
``ERR`` bits 6 and 7 lay 64 um from the nearest spare row and the spares'
x1 outputs broke the slew limit over that way. In this release the spares
stand in clusters placed by their distance to the registers, at both
levels, with INVx3, NAND2x2 and NOR2x2 first (specification, section 11.2).
The project's spare distance script read the routed DEFs of this run:

.. code-block:: text

   level        function  spares  used largest um limit um  register
   qce_slice    inverter      28     0       19.5     30.0  u_outq.u_msix_fifo.storage[138]$_DFF_P_  pass
   qce_slice    nand2         34     0       19.7     30.0  u_cplq.storage[429]$_DFF_P_  pass
   qce_slice    nor2          28     0       19.4     30.0  u_outq.u_msix_fifo.storage[138]$_DFF_P_  pass
   qce_top      inverter      62     0       24.5     30.0  gen_station[1].u_station.slice_cpl_data[24]$_DFF_P_  pass
   qce_top      nand2         79     0       23.9     30.0  gen_station[1].u_station.slice_cpl_data[24]$_DFF_P_  pass
   qce_top      nor2          62     0       24.1     30.0  gen_station[1].u_station.slice_cpl_data[24]$_DFF_P_  pass

On R15's routed layout, release 1.1's design, the same script gave 37.9 um
in the slice and 120.8 um at the top, where neither band had a spare. Its bad case, a
small layout whose only spare inverter near a register is already used,
failed as it must. The distances are of the routed layout; no net was yet
routed through a spare, and the slew estimate behind the 30 um rests on
the kit's tables and on release 1.1's measured slews at 64 um, not on a
timed ECO net.

6 Findings of the release 1.1 review
====================================

Merge case. The testbench's merge case that caught release 1.1's mutant 8
is part of the locked bench, and this run is its first whole ``make
signoff``: the merge run passed at both levels, and it caught the draw's
merge buffer mutant (9, a bit of a merge entry's newer value). The draw follows the RTL's text,
which changed in the slice, so release 1.1's mutant 8 is not in it and was
not run again.

Cell count of the patched top. The 63 cells by which the patched top
exceeded release 1.0's were traced at this release's first synthesis (R15,
section 1): 33 in the load cones of the ``ERR_QID`` registers and 30 from
synthesis mapping the rest of the design to another mix of cells. This
run's top synthesizes to 28,856 cells, since the slice's timing view that
synthesis reads changed with the gates.

Hold and insertion. Top hold at FF was +7.9 ps in release 1.1 and is
+14.1 ps at sign-off and +14.4 ps in flat timing now. The insertion was
574.7 ps and is 576.1 ps, 24 ps within its limit, with the bank gates in
(section 3).

7 DRC windows
=============

The sign-off command checks the top's DRC on 250 of its 1,248 windows of
10 um a draw, weighted towards windows with many signal wires. Further
draws were run on this run's GDS, each with its own output folder
(``--only drc --seed N``, seeds 2 to 4), and the distinct windows were counted from their
clips by ``scripts/drc_windows.py``:

.. code-block:: text

   build/signoff/qce_top/drc: 250 clips, 247 placed, 247 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_drc_seed2/drc: 250 clips, 248 placed, 95 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_drc_seed3/drc: 250 clips, 248 placed, 82 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_drc_seed4/drc: 250 clips, 245 placed, 70 not in earlier draws, 5 too sparse to place
   distinct placed windows 494 of 1248 (39.6%), at most 506 (40.5%) with the 12 unplaced clips

Every draw was clean. The windows not counted lie mostly over the slices'
bodies and the PLL, which few of the top's own wires cross.

8 Not run and open
==================

- The slice's starting utilization is 43.7% against 54% and stands open in
  ``tb/pending``; the outline stays as frozen.
- Setup margins are thinner than in release 1.1 (+19.6 ps in the slice,
  +36.9 ps at the top), spent by the power recovery for under 1% of the
  power.
- The top's own registers are not gated (7.65 mW of its 13.84 mW).
- The top's DRC windows not drawn were not run through the deck.
- No functional change was made through the new spares, so their reach is
  shown by distance and a slew estimate only.
- ``HANDOFF_RELEASE`` has only the 1.2 setting; releases 1.0 and 1.1 hand
  off from their own commits.
