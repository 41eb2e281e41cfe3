.. ==========================================================================
.. r18_release_1_3.rst -- release 1.3: the same design in a smaller outline
.. ==========================================================================

=======================
R18 Release 1.3 run
=======================

Release 1.3 is release 1.2's design in a smaller outline. The slice is
derived again from its gated scan netlist at 54% starting utilization and
the die follows with release 1.2's spine, bands and channels
(specification, sections 6.1 and 6.2); the RTL, the function, the clock,
the locked testbench and every other limit are release 1.2's. R17 found the
floorplan in the working build and recorded the sign-off figures at commit
f5d99c4. R18 is ``make signoff RELEASE=1`` in a fresh clone of commit
f5d99c4 with an empty build folder, followed by ``make handoff RUN=R18``.

R18 was run twice. The first run, on 2026-12-25 before noon, gave the
excerpts ``excerpts/*_r18.txt`` and the pictures of the README; its build
folder was lost when the machine was replaced before its DRC draws and
this record were committed. The second run, the same afternoon on the new
machine, from a fresh clone of the same commit, gave the same sign-off
lines and figures at both levels (section 3), and the DRC draws and the
hand-off set below are from it.

1 Changes
=========

===========================================  ===========================================================
Change                                       Where
===========================================  ===========================================================
slice outline 94.446 x 91.8 um, core         ``flow/qce_slice/config.mk``;
1.080 to 93.366 x 1.080 to 90.720 um         specification, section 6.1
die 227.772 x 477.36 um, pin regions with    ``flow/qce_top/config.mk``, ``floorplan.tcl``,
the spine, scan pins out of the PLL          ``pins.tcl``; section 6.2
keep-out
bumps midway between a ``VDD`` and a         ``flow/qce_top/bumps.tcl``, feed points in
``VSS`` M9 strap, two feed points each       ``signoff/qce_top.toml``; section 8.3
M6 and M7 not derated in the top's global    ``flow/qce_top/fastroute.tcl``
routing
scan chains stitched gate by gate            ``flow/common/scan_stitch.tcl``; section 11.3
bottom band clock leaves of at most 560      ``flow/qce_top/clock_tree.tcl``,
registers, trunk-size first buffer; port     ``flow/qce_top/clock_balance.tcl``; section 9.4
buffers kept out of the repair
power recovery left out at both levels       ``ECO_RECOVER_POWER`` of 0 in both configurations, read
                                             by ``flow/common/eco_power.tcl``; section 8.2.1
limits of release 1.3                        ``signoff/*.limits.toml``: slice die 8,560 to 8,790 um2,
                                             die at most 110,000 um2
===========================================  ===========================================================

2 Before and after
==================

Release 1.2's figures are those of its release run R16, release 1.3's of
this run. Flat timing and the clock figures come from the project's own
scripts on the routed assembly; power is on the testbench's workload at
the typical corner.

==================================================  ==============  ==============
Figure                                              R16, 1.2        R18, 1.3
==================================================  ==============  ==============
slice die                                           10,053 um2      8,670.1 um2
top die                                             123,113 um2     108,729 um2
slice starting utilization (plan's definition)      43.7%           54.0%
slice utilization, sign-off's                       60.3%           63.4%
slice setup at SS (sign-off)                        +19.6 ps        +36.6 ps
slice hold at FF (sign-off)                         +16.1 ps        +13.9 ps
top setup at SS (sign-off)                          +36.9 ps        +115.0 ps
top hold at FF (sign-off)                           +14.1 ps        +14.3 ps
flat setup, ``func``, SS                            +16.8 ps        +39.2 ps
flat hold, FF                                       +14.4 ps        +14.5 ps
clock insertion at SS, limit 600 ps                 576.1 ps        580.4 ps
clock skew at SS, ``func`` and ``shift``            62.0, 62.0 ps   54.0, 81.3 ps
``core_clk_out`` offset at SS and FF, 0 to 62.5 ps  33.9, 18.9 ps   23.4, 21.6 ps
slice power on the workload, limit 11.0 mW          5.433 mW        5.484 mW
top power on the workload, limit 101.0 mW           57.30 mW        58.23 mW
IR drop ``VDD``: slice, top, summed                 0.17, 0.56,     0.16, 0.60,
                                                    0.74%           0.76%
SLVT share, slice and top                           0.3%, 0.1%      0.9%, 3.0%
slice hold buffers                                  6,098           2,442
top hold buffers                                    1,933           2,672
slice cells, synthesized and placed                 14,547, 22,646  14,547, 18,930
top cells, synthesized and placed                   28,856, 38,304  28,807, 38,996
slice and top wire length                           147,016 um,     140,009 um,
                                                    634,657 um      630,366 um
slice and top cell area (sign-off)                  3,798.3 um2,    3,516.1 um2,
                                                    5,516.6 um2     5,710.9 um2
==================================================  ==============  ==============

The slice's setup slack rose from +19.6 to +36.6 ps and the top's from
+36.9 to +115.0 ps, since power recovery is left out. The power by unit
(``excerpts/qce_*_power_units_r18.txt``, beside R16's) shows where the
rest of the power went: the slice's clock tree draws 0.559 mW against
0.503 mW and its hold buffers 0.023 against 0.029 mW, so each slice draws
0.051 mW more; at the top the clock tree draws 4.000 against 3.580 mW in
415 cells against 326, now that the bottom band's leaves are split and
each is headed by a BUFx16f, and the hold buffers 0.105 against 0.067 mW;
with smaller changes elsewhere the top's own cells draw 0.52 mW more
(12.958 against 12.437 mW without the PLL). Which of the tree's new cells
take the 0.42 mW was not traced. The SLVT share rose at
both levels within its 35% limit; which repairs took the SLVT cells was not
traced.

3 Release run
=============

Both runs ran the layouts on cores 0 to 7 at 8 threads, then the sign-off
command on both levels in turn on cores 0 to 7 beside the own checks on
cores 8 to 14. The second took 57 min, and its largest single process held
13.9 GB. Every step passed in both:

.. code-block:: text

   === slice-layout     passed     75 s
   === top-layout       passed    115 s
   === slice-scan       passed      2 s
   === slice-floorplan  passed      7 s
   === slice-signoff    passed    813 s  SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === top-checks       passed   1427 s
   === top-scan         passed      5 s
   === xcheck           passed      0 s
   === mutant-proofs    passed    842 s
   === top-signoff      passed   2419 s  SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === top-ir           passed      0 s
   11 passed, 0 failed

The check lines of both sign-off runs are in ``excerpts/*_signoff_r18.txt``
(first run). The second run's check lines are the same, in another order,
and its figures lines are equal to the first's at both levels, as are its
hold buffer counts (2,442 in the slice, 2,672 at the top). The release
bars found nothing open, ``tb/pending`` holds no row, and the sign-off
command's record check compared both levels with ``runs/signoff.csv`` and
passed.

=====================================  =============  ==============
Figure (sign-off)                      ``qce_slice``  ``qce_top``
=====================================  =============  ==============
die                                    8,670.1 um2    108,729 um2
power on the workload, limit           5.484 mW, 11   58.233 mW, 101
setup slack, ``func``, SS              +36.6 ps       +115.0 ps
hold slack, FF                         +13.9 ps       +14.3 ps
IR drop, worst rail                    0.16%          0.60%
DRC violations                         0              0 (sampled)
faults caught                          8 of 8         5 of 5
mutants caught                         100%           93.3%
line and branch coverage               100%, 100%     99.6%, 99.2%
placed cells                           18,930         38,996
=====================================  =============  ==============

4 Own checks
============

The project's checks ran on the routed assembly in the step
``top-checks``, and each of their bad cases failed as it must (flat timing with
a nanosecond of setup uncertainty, the clock script with a slower trunk and
H-tree and with 300 fF on ``core_clk_out``, and the SLVT share, channels,
layers, feed points, IR sum and spares on their cases in ``tests/cases``):

.. code-block:: text

   FLAT func  slow setup WNS     39.2 TNS        0.0  hold WNS     37.7 TNS        0.0  pass
   FLAT func  fast setup WNS    340.2 TNS        0.0  hold WNS     14.5 TNS        0.0  pass
   CLOCK func  slow 55999 clock pins, insertion 580.4 ps (at most 600), skew 54.0 ps (at most 100)  pass
   CLOCK func slow core_clk_out 587.1 ps, 645 port registers 563.7 ps on average, offset 23.4 ps (0 to 62.5)  pass
   CLOCK func fast core_clk_out 347.4 ps, 645 port registers 325.8 ps on average, offset 21.6 ps (0 to 62.5)  pass
   CLOCK shift slow 56040 clock pins, insertion 580.4 ps (at most 600), skew 81.3 ps (at most 100)  pass
   qce_slice       18930    17881      872      177      0.9
   qce_top         38996    36714     1100     1182      3.0
   VDD           0.601      0.161      0.762
   VSS           0.493      0.158      0.651
   qce_top      nor2          64     0       25.6     30.0  u_merge_buffer.entry_qid[76]$_DFFE_PP_  pass

The lines are shortened from ``build/signoff-steps/top-checks.log`` and
``top-ir.log``; the shift runs at FF and the other rails passed too. The
scan shift check flushed all 8 chains of the slice (755 flops each) and all
74 of the assembly (the top's eight core chains of 954 and 955 flops, the
APB chain of 419, the reference chain of 35 and the slices' 64), and
failed on its netlists with a chain cut. The spares lie within 22.0 um of
every register in the slice and 25.6 um at the top. The surviving top
mutants 16 and 17 were proved as in release 1.2 (``make mutant-proofs``).

5 Hand-off
==========

``make handoff RUN=R18`` collected the 1.3 hand-off set from the second
run's build in 8 min 41 s: 61 files and 369 MB, with a manifest that names
release 1.3, run R18 and commit f5d99c4 (Binturong-QCE integration notes, section 6).
The top's abstract measures 227.772 x 477.360 um, with 675 pins on the
bottom edge and 214 on the top edge, all on M5. The top's timing models at
SS, TT and FF, each written in a session of its own, agreed with flat
timing of the assembly on the 31 figures that are judged within 9.5, 4.5
and 4.3 ps (tolerance 25 ps or 3%). The earliest output changes, which the
models do not hold, were listed and not judged. The manifest check passed
on the set, and ``make handoff-check-bad``, which adds a file that the
manifest does not list, failed as it must.

6 DRC windows
=============

The sign-off command checks the top's DRC on 221 of its 1,104 windows of
10 um a draw, weighted towards windows with many signal wires. Six further
draws ran on the second run's GDS, each with its own output folder
(``--only drc --seed N``, seeds 2 to 7, five cores each, about 40 minutes
a draw), and ``scripts/drc_windows.py`` counted the distinct windows from
their clips:

.. code-block:: text

   build/signoff/qce_top/drc: 221 clips, 218 placed, 218 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_drc_seed2/drc: 221 clips, 218 placed, 82 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_drc_seed3/drc: 221 clips, 219 placed, 68 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_drc_seed4/drc: 221 clips, 217 placed, 50 not in earlier draws, 4 too sparse to place
   build/signoff/qce_top_drc_seed5/drc: 221 clips, 221 placed, 51 not in earlier draws, 0 too sparse to place
   build/signoff/qce_top_drc_seed6/drc: 221 clips, 218 placed, 32 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_drc_seed7/drc: 221 clips, 219 placed, 43 not in earlier draws, 2 too sparse to place
   distinct placed windows 544 of 1104 (49.3%), at most 561 (50.8%) with the 17 unplaced clips

Every draw was clean. Seed 2 added 82 windows, as many as it had added on
the first run's GDS. Each draw also held 185,146 to 188,951 markers in 15 or 16
rules that stock blocks break too, which the command does not judge. The
other windows, about half of the die, were not run through the deck, and
later draws added fewer new windows each (32 to 51 for seeds 4 to 7).

7 Hold buffers of the top
=========================

The top's hold buffers rose from 1,933 in R16 to 2,672 in this release.
The slice's hold trace (specification, section 11.3) now reads a top too
(``make top-hold-trace``): the slices and the PLL count as hardened
blocks, and two more tables give the endpoints whose worst hold path starts
at an input port, by port, and each unit's mean clock arrival. It was run
on this run's routed top and on release 1.2's top, rebuilt from commit
829c887 with ``make top-final`` at 8 threads, which gave R16's counts again
(1,933 at the top, 6,098 in the slice). The tables are in
``excerpts/qce_top_hold_trace_r16.txt`` and ``_r18.txt``.

=================================================  ======  ======
Hold buffers by endpoint (charged as in 11.3)      R16     R18
=================================================  ======  ======
input port to register D: ``cpl_data``             1,017   1,233
input port to register D: ``db_data``              1       123
input port to register D: ``fd_data``              125     84
input port to register D: other ports              22      41
first buffers of chains longer than eight cells,   6       45
on input paths, traced to no endpoint
register D launched from a slice output            324     481
other register D                                   40      121
scan inputs SI                                     398     539
slice scan inputs from the ports                   0       5
total                                              1,933   2,672
=================================================  ======  ======

Three causes were found, and none is fixed in this release:

- Completions. The skid registers of ``u_cpl_ingress`` take ``cpl_data``
  straight from the top edge. The input's minimum delay of 0 counts from
  the port budgets' reference, a register near the mean arrival of
  ``core_clk`` (281.6 ps at FF in R16, 283.3 ps here). In R16 the
  ingress registers' clock arrived 7.4 ps before it on average (274.2 ps),
  and here with it (283.4 ps), so the hold check's capture clock rose from
  316.0 to 326.7 ps and the slack without buffers fell from -43.7 to
  -57.2 ps, about one more buffer on each bit. The buffered paths also end with
  more slack than the 15 ps margin asks (29.3 ps on average, 18.5 ps in
  R16), since the repair ran on the placement's wire estimate.
- Doorbells. On the narrower die the doorbell ingress registers stand a
  median 64.7 um from their ``db_data`` pins, against 336.7 um in R16
  (``scripts/port_register_distance.py`` on both routed DEFs). The long
  wire had covered their hold; the short one needs 51.5 ps on average.
  ``fd_data`` went the other way (86.9 to 126.0 um, 125 to 84 buffers).
- Slice outputs. 481 buffers (324 in R16) stand on paths from a slice's
  output to a station register whose hold slack without them is 19.5 ps
  at the least and 35.3 ps at the median at sign-off's FF timing, above
  the 15 ps margin: the repair placed them on the estimates before routing,
  and routing made them needless.

The scan inputs' rise (398 to 539, most of it in ``u_egress`` and
``u_merge_buffer``) was not traced further. The trace charges each buffer
to the worst endpoint behind it up to eight cells deep; the 45 buffers
further up longer chains are counted apart, and one of them was followed by
hand in the DEF to ``u_cpl_ingress.u_skid.tail_data[85]``.

8 Slice setup margin
====================

The slice's setup slack at SS is +36.6 ps, against +55.4 ps in release
1.1. Release 1.1's slice was rebuilt from commit 1e9e9c8 with ``make
slice-final`` at 8 threads (1,926 hold buffers, as in R14) and timed by
the sign-off command's slack group alone, which gave +55.4 ps again. In
both releases the worst path is the same: the ``msix_ready`` input, at its
budget of 750 ps after the clock at the port budgets' reference register,
through the MSI-X credit adder of ``u_outq`` to a credit register on the
free clock (``excerpts/qce_slice_setup_path_r14_r18.txt``). The 18.8 ps
lost split as follows.

=====================================  =========  =========  ==============
Part of the path (SS, ps)              1.1        1.3        slack change
=====================================  =========  =========  ==============
reference register's clock, late       153.7      174.1      -20.4
capture register's clock, early        124.7      143.7      +19.0
logic after the port                   351.7      373.9      -22.2
capture register's setup time          28.9       24.1       +4.8
slack                                  +55.4      +36.6      -18.8
=====================================  =========  =========  ==============

The clock moved by about the same amount at both ends: the reference is
now a register behind a bank gate, and the tree delays the registers on
the free clock to the gated ones' arrival. What was lost is in the logic: the
adder's three full adders are LVT in release 1.1 and RVT in release 1.3,
and the input buffer and the gates around them differ. The flow's repair
works to a setup margin of 10 ps on its wire estimates, and why it took
release 1.1's adders to LVT and left release 1.3's was not traced further.

9 Not run and open
==================

- The top's DRC windows outside the draws of section 6 were not run
  through the deck.
- The top's hold buffers were traced (section 7) but not reduced, and the
  rise on its scan inputs was not traced.
- The slice's setup slack is +36.6 ps against +55.4 ps in release 1.1;
  the 22.2 ps slower adder after ``msix_ready`` was traced (section 8),
  the repair's choice of its cells was not.
- 2,442 hold buffers remain in each slice, 750 on the SRAMs' inputs behind
  the memory gates and 684 on inputs from the ports (specification,
  section 11.3).
- The top's own registers are not gated (7.7 mW of its 12.96 mW).
- No functional change was made through the spares, so their reach is
  shown by distance and a slew estimate only.
- The first run's build was lost with the machine. Its DEFs, GDS and
  hand-off set were not compared file by file with the second run's; the
  figures, check lines and hold buffer counts were.
