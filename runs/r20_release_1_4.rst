.. ==========================================================================
.. r20_release_1_4.rst -- release 1.4: speed grade, slice setup, top hold
.. ==========================================================================

=======================
R20 Release 1.4 run
=======================

Release 1.4 keeps release 1.3's outline, floorplan and limits. It makes the
speed grade a build parameter of ``qce_top`` (specification, section 9.5),
raises the slice's setup margin, and fixes the top's hold buffers, clock
tree and SLVT cells at their causes. The 800 MHz grade is the one laid out
and signed off. The layouts were found in working builds (section 7), the
sign-off figures were recorded at commit 8433a51, and R20 is ``make signoff
RELEASE=1`` in a fresh clone of commit 8433a51 with an empty build folder,
followed by ``make handoff RUN=R20 HANDOFF_RELEASE=1.4`` (section 5).

1 Changes
=========

===========================================  ===========================================================
Change                                       Where
===========================================  ===========================================================
``SPEED_GRADE`` parameter of ``qce_top``:    ``rtl/top/qce_top.sv``, ``qce_apb.sv``, ``qce_pkg.sv``;
highest ``FB_DIV`` 8 or 9, ``ID`` with       interface specification, sections 5.2, 5.5 and 7.1
part, release and grade (0x51CE1408)
core period of both levels' functional       ``constraints/*.func.sdc`` (``QCE_SPEED_GRADE``), make
constraints from the grade                   variable ``SPEED_GRADE``; specification, section 9.5
testbench reads the grade, checks the        ``tb/``; the 900 MHz design and bench configuration
highest divider and the next one refused     ``signoff/qce_top_g900.toml``, run in CI
slice repairs' setup margin 10 to 30 ps      ``flow/qce_slice/config.mk``
top inputs timed 15 ps early for hold        ``flow/qce_top/input_hold.tcl``, ``clock_balance.tcl``;
repair, not 40 ps                            specification, section 11.3
hold buffers removed in the routed ECO       ``flow/qce_top/hold_trim.tcl``, sourced by
where extracted wires hold without them      ``flow/common/eco_power.tcl``
leaf trees built to 55 ps of skew, and no    ``flow/qce_top/clock_tree.tcl``, ``clock_balance.tcl``;
SLVT in the repair on the built tree         specification, section 9.4
===========================================  ===========================================================

2 Before and after
==================

Release 1.3's figures are those of its release run R18, release 1.4's of
this run. Flat timing and the clock figures come from the project's own
scripts on the routed assembly, the hold buffers from the hold traces
(``make slice-hold-trace``, ``make top-hold-trace`` and
``scripts/hold_classes.py``), and power is on the testbench's workload at
the typical corner.

==================================================  ==============  ==============
Figure                                              R18, 1.3        R20, 1.4
==================================================  ==============  ==============
slice setup at SS (sign-off)                        +36.6 ps        +76.1 ps
slice hold at FF (sign-off)                         +13.9 ps        +17.7 ps
top setup at SS (sign-off)                          +115.0 ps       +131.4 ps
top hold at FF (sign-off)                           +14.3 ps        +12.9 ps
flat setup, ``func``, SS                            +39.2 ps        +98.2 ps
flat hold, FF                                       +14.5 ps        +13.3 ps
clock insertion at SS and FF, limit 600 ps          580.4, 349.4    592.8, 355.1
                                                    ps              ps
clock skew at SS, ``func`` and ``shift``            54.0, 81.3 ps   69.1, 74.9 ps
``core_clk_out`` offset at SS and FF, 0 to 62.5 ps  23.4, 21.6 ps   24.7, 21.1 ps
top clock tree, cells built by the tree builder     415             315
slice power on the workload, limit 11.0 mW          5.484 mW        5.362 mW
top power on the workload, limit 101.0 mW           58.233 mW       56.762 mW
slice clock tree and hold buffers, power            0.559, 0.023    0.423, 0.029
                                                    mW              mW
top clock tree and hold buffers, power              4.000, 0.105    3.581, 0.055
                                                    mW              mW
top's own cells, power without the PLL              12.958 mW       12.466 mW
IR drop ``VDD``: slice, top, summed                 0.16, 0.60,     0.17, 0.59,
                                                    0.76%           0.76%
SLVT share, slice and top                           0.9%, 3.0%      0.9%, 0.2%
slice hold buffers                                  2,442           2,441
slice hold buffers: scan inputs, SRAM inputs,       1,008, 750,     975, 796,
functional D, other                                 684, 0          668, 2
top hold buffers                                    2,672           1,124
slice cells, synthesized and placed                 14,547, 18,930  14,547, 19,146
top cells, synthesized and placed                   28,807, 38,996  28,849, 36,657
slice and top cell area (sign-off)                  3,516.1 um2,    3,527.8 um2,
                                                    5,710.9 um2     5,540.9 um2
slice and top wire length                           140,009 um,     140,037 um,
                                                    630,366 um      634,985 um
==================================================  ==============  ==============

The top's hold buffers by endpoint class are as follows
(``excerpts/qce_top_hold_classes_r18_r20.txt``; power at the typical corner
with the flow's default activity).

=========================================  ==========  ==========
Endpoint class                             R18         R20
=========================================  ==========  ==========
input port to D, ``cpl_data``              1,233       671
input port to D, ``db_data``               123         0
input port to D, ``fd_data``               84          87
input port to D, other ports               41          13
D from a slice output                      481         4
other D                                    121         16
scan inputs SI                             539         333
slice inputs and untraced chain heads      50          0
total                                      2,672       1,124
power of the buffers                       1.738 mW    0.784 mW
area of the buffers                        221.9 um2   99.4 um2
=========================================  ==========  ==========

The power by unit (``excerpts/qce_*_power_units_r20.txt``, beside R18's)
shows where the power went. At the top the clock tree draws 3.581 against
4.000 mW in 315 cells against 415, and the hold buffers 0.055 against
0.105 mW, so the top's own cells draw 0.49 mW less. Each slice draws
0.122 mW less, almost all of it in its clock tree (0.423 against
0.559 mW). The slice's tree script and settings did not change, and the
cause of that difference was not traced.

3 Release run
=============

The run ran the layouts on cores 0 to 7 at 8 threads, then the sign-off
command on both levels in turn on cores 0 to 7 beside the own checks on
cores 8 to 14, and from the top layout's end also two DRC draws of section
6 on the same cores. It took 66 min. Every step passed:

.. code-block:: text

   === slice-layout     passed     86 s
   === top-layout       passed    246 s
   === slice-scan       passed      2 s
   === slice-floorplan  passed      7 s
   === slice-signoff    passed   1007 s  SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === top-checks       passed   1617 s
   === top-scan         passed      7 s
   === xcheck           passed      0 s
   === mutant-proofs    passed    931 s
   === top-signoff      passed   2637 s  SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === top-ir           passed      0 s
   11 passed, 0 failed

The check lines of both sign-off runs are in ``excerpts/*_signoff_r20.txt``.
The release bars found nothing open, ``tb/pending`` holds no row, and the
sign-off command's record check compared both levels with
``runs/signoff.csv`` and passed. The routed DEFs are equal byte for byte to
those of the working build that recorded the figures.

The sign-off figures of both levels are as follows.

=====================================  =============  ==============
Figure (sign-off)                      ``qce_slice``  ``qce_top``
=====================================  =============  ==============
die                                    8,670.1 um2    108,729 um2
power on the workload, limit           5.362 mW, 11   56.762 mW, 101
setup slack, ``func``, SS              +76.1 ps       +131.4 ps
hold slack, FF                         +17.7 ps       +12.9 ps
port registers from the mean, core     7.8 ps         19.8 ps
clock, limit 62.5 ps
IR drop, worst rail                    0.17%          0.59%
DRC violations                         0              0 (sampled)
faults caught                          8 of 8         5 of 5
mutants caught                         100%           93.3%
line and branch coverage               100%, 99.6%    99.6%, 99.0%
placed cells                           19,146         36,657
=====================================  =============  ==============

4 Own checks
============

The project's checks ran on the routed assembly in the step
``top-checks``, and each of their bad cases failed as it must:

.. code-block:: text

   FLAT func  slow setup WNS     98.2 TNS        0.0  hold WNS     39.1 TNS        0.0  pass
   FLAT func  fast setup WNS    352.7 TNS        0.0  hold WNS     13.3 TNS        0.0  pass
   CLOCK func  slow 55999 clock pins, insertion 592.8 ps (at most 600), skew 69.1 ps (at most 100)  pass
   CLOCK func slow core_clk_out 594.3 ps, 645 port registers 569.6 ps on average, offset 24.7 ps (0 to 62.5)  pass
   CLOCK func fast core_clk_out 349.3 ps, 645 port registers 328.1 ps on average, offset 21.1 ps (0 to 62.5)  pass
   CLOCK shift slow 56040 clock pins, insertion 592.8 ps (at most 600), skew 74.9 ps (at most 100)  pass
   qce_slice       19146    18035      931      180      0.9
   qce_top         36657    36129      446       82      0.2
   VDD           0.586      0.172      0.758
   VSS           0.485      0.148      0.632
   qce_top      nor2          66     0       22.4     30.0  gen_station[2].u_station.u_cqe.side_data[159]$_DFFE_PP_  pass

The lines are shortened from ``build/signoff-steps/top-checks.log`` and
``top-ir.log``; the shift runs at FF and the other rails passed too. The
scan shift check flushed all 8 chains of the slice (755 flops each) and all
74 of the assembly (the top's eight core chains of 954 and 955 flops, the
APB chain of 419, the reference chain of 35 and the slices' 64), and
failed on its netlists with a chain cut. The spares lie within 20.4 um of
every register in the slice and 22.4 um at the top. The surviving top
mutants 16 and 17 were proved as in release 1.3 (``make mutant-proofs``).

The top's bench reached 99.6% of the lines and 99.0% of the branches
(R18: 99.6% and 99.2%), and the slice's 100% and 99.6% (R18: 100% and
100%). One branch of the slice's update
unit that release 1.3 reached is no longer reached
(``rtl/slice/qce_slice_update.sv``, line 461, a pick of the fetch scheduler
that does not fire). The testbench's waits changed for the speed grade
(section 9), and which wait moved the case was not traced. No test covers
that branch now.

5 Hand-off
==========

``make handoff RUN=R20`` collected the 1.4 hand-off set from the release
build in 8 min 37 s: 61 files and 376 MB. Its manifest named release 1.3,
because the default of ``HANDOFF_RELEASE`` in ``tools/handoff.mk`` had not
been moved on at commit 8433a51. ``make handoff RUN=R20
HANDOFF_RELEASE=1.4`` wrote the manifest again in 38 s, with no layout
step rerun, and it names release 1.4, run R20 and commit 8433a51. The
default is 1.4 from the following commits. The top's abstract measures
227.772 x 477.360 um, with 675 pins on the bottom edge and 214 on the top
edge, all on M5. The top's timing models at SS, TT and FF, each written in
a session of its own, agreed with flat timing of the assembly on the 31
figures that are judged within 15.9, 6.6 and 4.8 ps (tolerance 25 ps or
3%; R18: 9.5, 4.5 and 4.3 ps). The largest is the setup of
``apb_pwrite`` at SS, where the model reads 15.9 ps less than flat timing,
and why it grew was not traced. The earliest output changes, which the
models do not hold, were listed and not judged. The manifest check passed
on the set, and ``make handoff-check-bad``, which adds a file that the
manifest does not list, failed as it must.

6 DRC windows
=============

The sign-off command checks the top's DRC on 221 of its 1,104 windows of
10 um a draw, weighted towards windows with many signal wires. Further
draws ran on this run's GDS, each with its own output folder (``--only drc
--seed N``, seeds 2, 3, 4, 5, 6 and 7, five cores each, 40 to 60 minutes a draw beside
the other work), and ``scripts/drc_windows.py`` counted the distinct
windows from their clips:

.. code-block:: text

   build/signoff/qce_top/drc: 221 clips, 218 placed, 218 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_drc_seed2/drc: 221 clips, 219 placed, 87 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_drc_seed3/drc: 221 clips, 219 placed, 60 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_drc_seed4/drc: 221 clips, 218 placed, 54 not in earlier draws, 3 too sparse to place
   build/signoff/qce_top_drc_seed5/drc: 221 clips, 221 placed, 49 not in earlier draws, 0 too sparse to place
   build/signoff/qce_top_drc_seed6/drc: 221 clips, 219 placed, 31 not in earlier draws, 2 too sparse to place
   build/signoff/qce_top_drc_seed7/drc: 221 clips, 220 placed, 42 not in earlier draws, 1 too sparse to place
   distinct placed windows 541 of 1104 (49.0%), at most 554 (50.2%) with the 13 unplaced clips

Every draw was clean. Each also held 185,871 to 190,366 markers in
15 rules that stock blocks break too, which the command does not
judge. The other windows were not run through the deck. Release 1.3's
draws lay on another GDS and are not counted here.

7 Runs before the release
=========================

The layouts were found in working builds at 8 threads, each from the
commit's sources with the slice's views of the build before it. Each was
judged at global routing and then by the sign-off command's slack group,
flat timing and the clock script on the routed top.

====================================  ===============  ==============  ==============  ==========
Top build                             Global route     Setup, SS       Hold, FF        Hold
                                      overflow, setup  (sign-off)      (sign-off)      buffers
====================================  ===============  ==============  ==============  ==========
R18 slice views, hold fixes           0, +79.5 ps      +103.6 ps       +12.1 ps        1,055
1.4 slice views, hold fixes           1 edge, +74.0    not routed      not routed      n/a
same, M3 not derated                  0, +30.3 ps      +45.6 ps        +12.4 ps        not counted
1.4 slice views, hold fixes, tree     1 edge, +114.0   not routed      not routed      n/a
and SLVT changes, M3 not derated
same, M3 derated as in 1.3 (release)  0, +107.2 ps     +131.4 ps       +12.9 ps        1,124
====================================  ===============  ==============  ==============  ==========

The first row is the hold fixes on release 1.3's slice views. With the
slice of release 1.4, whose views changed with its setup margin, global
routing ended with one gcell edge over its derated capacity (M3 at the
left slices' pin edge beside row 1, with real tracks free), which the
flow's judge stops on. Taking M3's derating off cleared it in that build,
but its routed top had +45.6 ps of setup at SS, with three hold buffers on
``cqe_ready`` ahead of the egress skid's 200 loads. Adding the tree and
SLVT changes to that build overflowed one M2 edge beside the same corner,
and the same changes on the unchanged M3 derating routed without overflow
and gave the release layout. The overflow at that corner moves with the
placement and was not traced further. The M3 derating stays as in release
1.3.

The slice was built with setup margins of 15, 20 and 30 ps on three cores
and gave sign-off setup slacks of +60.6, +80.0 and +76.1 ps, and the
30 ps build at 8 threads gave the same DEF as at 3.

8 Causes traced
===============

The causes below were traced on release 1.3's stage databases (R18, and
R16 for release 1.2) and checked by rerunning the stage in question, which
gave R18's database again exactly before each change was tried.

- Slice setup. The worst path runs from ``msix_ready`` through the MSI-X
  credit adder of ``u_outq``. Its full adders went from RVT to LVT in the
  repair after the tree (73.2 ps on placement wires) and back to RVT in
  the repair after global routing, which took the path from 80.0 to
  25.4 ps. That repair had no endpoint below its 10 ps margin (worst
  20.4 ps), so it only sized cells for area and stopped about 16 ps above
  the margin; global routing's estimate reads this path 11.2 ps below
  sign-off. Release 1.1's repair started from two misses and overshot,
  which gave its 55.4 ps. With a 30 ps margin the repair starts from three
  endpoints below it and ends at 71.2 ps, and sign-off reads +76.1 ps with
  the worst path now from ``cqe_ready``; the ``msix_ready`` paths have
  +90.3 ps, two of the three full adders at LVT.
- Slice SLVT. Both releases had about 180 SLVT cells at global routing
  (181 and 177). Release 1.2's power recovery swapped 105 of them out, and
  1.3 leaves recovery out, while the slice's cell count fell with the hold
  buffers. The cells are needed: all 177 as LVT lose 28.7 ps at SS. They
  are kept (180 in release 1.4, 0.9%).
- Top SLVT. Of release 1.3's 1,182 SLVT cells, 813 came from the repair on
  the built tree (``clock_balance.tcl``). It started with no violating
  endpoint, kept only its sizing pass, and resized 3,770 cells, 1,509 of
  them to another flavour, on paths that met; the 266 in ``u_apb`` sit on
  paths with 965 ps of slack. Swapped to LVT on R18's routed top, all of
  them cost no hold and left setup at +77.9 ps. The repair now runs without
  SLVT, and the share is 0.2%.
- Top clock tree. All 89 new cells of release 1.3 were the tree builder's,
  72 of them in the bottom band, whose leaves went from three levels with
  BUFx12f leaf buffers (107 to 109 ps) to four with BUFx24 (141 to
  148 ps) under ``-max_skew 25``: balancing delay, not a fanout or slew
  need, since the tree script balances the leaves against each other. At
  55 ps the band's trees have three levels again, and the builder's cells
  number 315. The insertion rose from 580.4 to 592.8 ps at SS.
- Top hold buffers. The repairs timed every core-clock input 40 ps early,
  an allowance for flat timing's reference register, which leads the
  top's own at FF. The lead measured 11.5 ps on the completion inputs
  (flat 56.4 ps against 67.9 ps in the stage's constraints on one path of a
  routed top), and the allowance is now 15 ps. The buffers that the
  repairs before routing placed on wire estimates are removed in the
  routed ECO where every path through them keeps 17 ps at every corner on
  extracted wires, and the ECO's last repair puts back any that fall
  short. In this run it found 2,136 hold buffers, 1,819 of them with 17 ps
  or more without their delay, and removed 1,012. The doorbell inputs' 123
  buffers of release 1.3 did not recur, since their registers stand a
  median 342.4 um from their pins again (64.7 um in R18,
  ``scripts/port_register_distance.py`` on the routed DEF).
- Top scan inputs. In R18, 298 of the 539 buffers on scan inputs stood on
  303 shift hops between different clock leaves, whose median skew at FF
  is 31.8 ps against 10.4 ps inside a leaf, 138 of them between the
  bottom band's three leaves. Stitching by place crosses the leaves that
  the tree script draws later. The 333 of this run were not fixed.
- Completion inputs at 20 ps of minimum input delay. A build with the
  ``cpl_`` and ``db_`` inputs at a minimum delay of 20 ps in the functional
  constraints gave 828 hold buffers instead of 1,055, and shift-mode hold
  fell to +4.1 ps, since the shift constraints keep these ports at 0. It was
  not adopted, because it needs the neighbour to launch these inputs no
  sooner than 20 ps after ``core_clk_out`` in both modes.

9 Testbench for the speed grade
===============================

The bench's changes were written from the interface specification
(sections 5.2, 5.5 and 7.1), not from the RTL. The bench reads the macro
``QCE_SPEED_GRADE`` (800 when undefined), checks ``ID`` at every power-on
and after each reset, runs traffic at the grade's highest divider, and
checks that the next value, 0, 63 and the next value with ``RESET`` are
refused in traffic with ``PLL_CTRL``, ``STATUS`` and the ports unchanged.
Before the changes the bench failed all 12 runs on the new ``ID``. To be
locked for a faster grade, the bench now waits on the specification's
bounds, not on the RTL's cycle counts, at the following places.

- The lock rise: the ports open no earlier than 2 cycles and the 256-cycle
  walk after it, and then within a time-out of 20 us, where the bench had
  counted the RTL's exact cycles.
- The completion entry wait: the specification's 80 cycles, where the
  bench had computed the figure from the pipeline.
- The waits for ``ERR``: 12 APB cycles and 9 core cycles of the crossing
  plus the 14-cycle latency at the current divider (148.75 ns at 8),
  where the bench had waited 120 or 150 ns.
- Fixed waits before a step that needs completions written or parked
  (overflow past full, a blocked CQ, park before disable, re-enable,
  squash and replay): all completions taken, then 80 cycles.
- The marker case waits for the first filler's fetch request before its
  20 cycles.

Kept are the specification's own figures (14 cycles of latency, the
258-cycle walk, the APB release of 3 cycles), the FIFO and park depths read
from the package, traffic lengths and time-outs, windows in which nothing
may leave, and the spacings that aim cases at collisions inside the
pipeline (merge spacing 30, model offsets -4 to 8, the held-case delays).
A deeper pipeline would change which collisions these spacings hit, not
the outcomes checked.

10 Not run and open
===================

- The top's DRC windows outside the draws of section 6 were not run
  through the deck.
- 1,124 hold buffers remain at the top, 671 on the completion inputs and
  333 on scan inputs, and 2,441 in each slice. Stitching the top leaf by
  leaf and a minimum input delay given to the neighbour were not done.
- The clock insertion is 592.8 ps at SS against its 600 ps limit.
- One branch of the slice's update unit is no longer reached by the
  testbench (section 4). The lock phase test bounds the ports' opening by
  the specification's lower bound and a time-out instead of the RTL's
  cycle count.
- The 900 MHz grade is placed and globally routed only (run R19). Its
  constraints keep the bounds of one core period at 1,250 ps (design
  review, row 59).
- Power recovery after routing stays left out. It was not measured again
  on the slice's setup slack of +76.1 ps.
- The top's own registers are not gated, and the spares' reach rests on
  distance and a slew estimate.
