.. ==========================================================================
.. r21_release_1_5.rst -- release 1.5, both speed grades
.. ==========================================================================

==============================================
R21 Release 1.5: both speed grades laid out
==============================================

Release 1.5 is commit 873af40. It lays out and signs off the 800 MHz and
the 900 MHz grades from one set of sources, each in its own build folder
with its own sign-off configurations (``qce_slice``, ``qce_top``,
``qce_slice_g900``, ``qce_top_g900``). No RTL changed. The changes are the
constraints' one-period bounds, which now follow the grade (design review,
row 59), the top's clock tree, whose slices hang on the row taps without a
branch buffer, which won back 32.6 ps of clock insertion at 800 MHz, and
the configurations, steps and hand-off of the second grade.

At 800 MHz both levels meet every sign-off check and every own check. At
900 MHz both levels meet timing at sign-off and flat, with the clock check
and every layout check, but the sign-off command leaves the 900 MHz slice's
power and IR drop open: the specification's limits judge them on the
testbench's workload, which the testbench locked at release 1.4 runs at the
reset divider of 8, 1.25 ns, at both grades (section 8). The verdicts are
therefore PASS for ``qce_slice`` and ``qce_top`` and OPEN for
``qce_slice_g900`` (power, ir, goals) and ``qce_top_g900`` (levels), and
with the release bars the two 900 MHz runs fail (section 3).

1 What changed
==============

The changes since release 1.4 (commit 8433a51) are as follows.

================================================  ==============================================  ============================
Change                                            Files                                           Effect
================================================  ==============================================  ============================
locked limits of the 900 MHz grade, pending list  ``signoff/*_g900.limits.toml``, ``tb/pending``  the lock of 1.5
sign-off configurations of the 900 MHz grade      ``signoff/qce_slice_g900.toml``,                full runs in ``build/g900``
                                                  ``signoff/qce_top_g900.toml``,
                                                  ``designs/qce_slice_g900.json``
one-period bounds follow the grade                ``constraints/qce_top.func.sdc``                1,111 ps at 900 MHz
slices on the row taps, no branch buffer          ``flow/qce_top/clock_tree.tcl``,                insertion -32.6 ps
                                                  ``clock_balance.tcl``
both grades in ``make signoff``                   ``Makefile``, ``scripts/signoff_steps.sh``      21 steps
hand-off of each grade, open items carried        ``scripts/handoff_manifest.py``,                a set in ``build`` and in
                                                  ``handoff_reports.py``, ``ir_total.py``         ``build/g900``
insertion by segment, path classes                ``scripts/clock_segments.tcl``,                 traces of this record
                                                  ``endpoint_slacks.tcl``, ``path_classes.py``
================================================  ==============================================  ============================

The layouts of this record were made in working builds at the release
commit's sources and are the ones that the release run repeats (section 3).

2 Before and after
==================

Release 1.4's figures are those of its release run R20, and the 900 MHz
trial's those of R19 at global routing. Release 1.5's come from sign-off,
flat timing and the clock script on the routed assembly of each grade.
Power is on the testbench's workload at the typical corner, and the hold
buffers come from the hold traces and ``scripts/hold_classes.py``.

==================================================  ==============  ==============  ==============  ==============
Figure                                              R20, 800 MHz    R21, 800 MHz    R19, 900 MHz    R21, 900 MHz
                                                                                    (global route)
==================================================  ==============  ==============  ==============  ==============
slice setup at SS (sign-off)                        +76.1 ps        +76.1 ps        +23.6 ps        +40.3 ps
slice hold at FF (sign-off)                         +17.7 ps        +17.7 ps        +19.8 ps        +15.0 ps
top setup at SS (sign-off)                          +131.4 ps       +140.1 ps       +12.4 ps        +69.1 ps
top hold at FF (sign-off)                           +12.9 ps        +6.8 ps         +14.7 ps        +13.5 ps
flat setup, ``func``, SS                            +98.2 ps        +98.2 ps        not run         +66.5 ps
flat hold, FF, worst of ``func`` and ``shift``      +13.3 ps        +10.6 ps        not run         +9.8 ps
clock insertion at SS and FF, limit 600 ps          592.8, 355.1    560.2, 338.3    not run         556.8, 328.9
skew at SS, ``func`` and ``shift``, limit 100 ps    69.1, 74.9      60.5, 69.8      not run         58.9, 71.2
``core_clk_out`` offset at SS and FF                24.7, 21.1      20.3, 18.1      not run         22.6, 18.7
                                                    (0 to 62.5)     (0 to 62.5)                     (0 to 55.6)
slice power on the workload, limit 11.0 mW          5.362 mW        5.362 mW        not run         open (section 8)
top power on the workload, limit 101.0 mW           56.762 mW       56.691 mW       not run         13.781 mW
                                                                                                    without slices
top's own cells, power without the PLL              12.466 mW       12.394 mW       not run         12.381 mW
top clock tree, power                               3.581 mW        3.582 mW        not run         3.530 mW
top hold buffers, power                             0.055 mW        0.035 mW        not run         0.039 mW
slice hold buffers                                  2,441           2,441           2,518           2,574
top hold buffers                                    1,124           809             3,285           872
SLVT share, slice and top                           0.9%, 0.2%      0.9%, 0.2%      2.2%, 3.8%      1.9%, 1.9%
slice cells, synthesized and placed                 14,547, 19,146  14,547, 19,146  14,584, 19,093  14,581, 19,341
top cells, synthesized and placed                   28,849, 36,657  28,849, 36,348  28,729, 38,898  28,821, 36,236
doorbell and completion rate (workload)             1.000, 1.000    1.000, 1.000    not run         1.000, 1.000
fetch and entry latency, limit 14 cycles            12, 11          12, 11          not run         12, 11
==================================================  ==============  ==============  ==============  ==============

The bench's rates and latencies are counted in core cycles at the reset
divider at both grades, since the testbench runs its workload and latency
runs there; the design is the same at both grades, so the cycle counts
hold at 900 MHz. R19's cells and SLVT shares are at global routing.

The changes at 800 MHz have these causes:

- Clock insertion, skew and ``core_clk_out``: the slices' branch buffers
  are gone (section 6), so every sink is 25 to 33 ps earlier.
- Top setup, +131.4 to +140.1 ps: the worst path is still a ``cpl_data``
  input (``cpl_data[101]`` to the completion skid). At SS the completion
  registers' early clock moved 30.7 ps earlier and the port registers'
  mean late arrival, from which the input budgets count, 26.7 ps earlier,
  which alone would cost about 4 ps. The gain is on the data side, where
  the completion inputs carry 383 hold buffers against 671; it was not
  traced path by path.
- Top hold, +12.9 to +6.8 ps: the worst hold path is ``scan_in[9]`` (the
  reference chain's input) to ``u_pll_control.sampled_reset``. R20 had three
  hold buffers on it; the routed ECO's trim, which removes a buffer where
  its path keeps 17 ps at every corner on extracted wires, removed one,
  because the ECO's reading of the budget's reference register differs
  from sign-off's by about 10 ps on this path. Hold is met, with less
  margin.
- Top hold buffers, 1,124 to 809: 383 on ``cpl_data`` (671), 317 on scan
  inputs (333), 92 on ``fd_data`` (87). At FF the completion registers'
  late clock now lies 17.0 ps earlier than in R20 and the port registers'
  mean 13.6 ps earlier, so the completion inputs' hold window is 3.4 ps
  wider, which many of the 223 paths near the margin needed.
- Top power, 56.762 to 56.691 mW: the hold buffers draw 0.020 mW less; the
  tree is the same but for the four branch buffers.
- The slice is unchanged: its layout is byte-equal to R20's (the DEF
  compares equal; the GDS differs only in its date).

3 Release run
=============

``make signoff RELEASE=1`` was run from a clean clone of commit 873af40
with ``build`` a link to an empty folder. It built both grades' layouts on
cores 0 to 7, then ran the sign-off command on the 800 MHz slice and both
tops in turn on cores 0 to 7, and the 900 MHz slice and the own checks of
both grades on cores 8 to 14. It took 122 min. The steps were:

.. code-block:: text

   === 800 slice-layout     passed     94 s
   === 800 top-layout       passed    305 s
   === 900 slice-layout     passed     95 s
   === 900 top-layout       passed    324 s
   === 800 slice-signoff    passed   1324 s  SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === 900 slice-signoff    failed   1554 s  SIGNOFF FAIL qce_slice_g900 (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels
   === 800 slice-scan       passed      2 s
   === 800 slice-floorplan  passed      9 s
   === 800 top-checks       passed   1658 s
   === 800 top-scan         passed      4 s
   === 800 xcheck           passed      0 s
   === 800 top-signoff      passed   2505 s  SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === 800 mutant-proofs    passed    833 s
   === 900 slice-scan       passed      2 s
   === 900 slice-floorplan  passed      9 s
   === 900 top-checks       passed   1898 s
   === 900 top-scan         passed      4 s
   === 900 xcheck           passed      1 s
   === 900 top-signoff      failed   2649 s  SIGNOFF FAIL qce_top_g900 (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt
   === 800 top-ir           passed      0 s
   === 900 top-ir           failed      0 s
   18 passed, 3 failed, of 21

The three failures have one cause (section 8). Under the release bars the
pending items of the 900 MHz slice (power, ir, goals) fail, the 900 MHz
top's level check fails because the slice's run is not PASS, and the IR
sum of the 900 MHz grade cannot be formed without the slice's drop. Every
other check of the 900 MHz grade passed, its DRC, LVS, timing, clocks,
electrical, bench, coverage, mutants, gate-level runs and faults included,
and the 900 MHz top's own power and IR drop checks passed on the figures of
section 8. The routed DEFs of all four layouts are byte-equal to those of
the working builds from which ``runs/signoff.csv`` was recorded, so each
record check passed (20 of 20 figures at each top). The excerpts are in
``excerpts/qce_*_signoff_r21.txt``.

CI (``.ci/run``) passed on a clean clone of commit 873af40 (8 of 8 steps,
23 min, on cores 8 to 14 beside the release run's layouts).

4 Timing by class at 900 MHz
============================

Both levels of the release sources were taken through global routing at
1.111 ns, and the worst setup path of every endpoint was listed at SS on
global-route wires (``make slice-endpoints`` and ``make top-endpoints
SPEED_GRADE=900``, ``scripts/endpoint_slacks.tcl``) and counted by class
(``scripts/path_classes.py``, the classes of R19, section 3). The 800 MHz
column is the same reading of the 800 MHz build. The slice's classes within
65 ps at 900 MHz are as follows.

====================================  ========  ========  =========  =========
Slice class at global route           800 MHz   900 MHz   Endpoints  Within
                                                                     50 ps
====================================  ========  ========  =========  =========
``cqe_ready`` input to ``u_outq``     +69.8     +35.8     14         8
``db_data`` input to ``u_inq``        +89.3     +44.3     557        2
``cpl_valid`` input to ``u_cplq``     +79.1     +44.7     41         1
``u_update`` to SRAM write data       +86.5     +48.9     128        1
``fetch_ready`` input to ``u_outq``   +81.0     +51.2     13         0
``msix_ready`` input to ``u_outq``    +77.2     +53.2     12         0
``fd_valid`` input to ``u_inq``       +99.7     +55.7     7          0
``rst_n`` input to ``u_outq``         +155.4    +55.9     17         0
``u_err`` to ``err_data`` output      +173.7    +56.3     11         0
``u_cplq`` to SRAM address            none      +58.2     6          0
``u_update`` to ``scan_out`` output   +187.2    +62.3     2          0
====================================  ========  ========  =========  =========

The top's classes within 100 ps at 900 MHz are as follows.

==========================================  ========  ========  =========  =========
Top class at global route                   800 MHz   900 MHz   Endpoints  Within
                                                                           50 ps
==========================================  ========  ========  =========  =========
``u_port_reset_sync`` to ``cpl_ready``      +143.3    +16.2     1          1
``u_egress`` to ``cqe_valid`` output        none      +49.5     1          1
``u_port_reset_sync`` to ``fd_ready``       +231.2    +49.7     1          1
slice ``scan_out`` to ``scan_out`` output   +123.7    +62.4     64         0
``cpl_data`` input to ``u_cpl_ingress``     +143.8    +67.6     223        0
``scan_in`` input to slice ``scan_in``      +135.3    +68.7     64         0
``u_egress`` to ``cqe_data`` output         +182.2    +70.3     187        0
``cpl_valid`` input to ``u_cpl_ingress``    +146.9    +71.8     2          0
``cqe_ready`` input to ``u_egress``         +111.5    +80.5     174        0
``gen_station[1]`` to ``u_egress``          +127.8    +85.2     268        0
``fd_data`` input to ``u_fd_ingress``       +270.3    +87.4     46         0
``db_data`` input to ``u_db_ingress``       +163.2    +101.7    42         0
==========================================  ========  ========  =========  =========

A class marked none had no endpoint whose worst path was of that class at
800 MHz. No class fails at either level. At sign-off the worst paths are
``cqe_ready`` to ``u_outq.cqe_room`` in the slice (+40.3 ps) and
``cpl_data[106]`` to the completion ingress at the top (+69.1 ps); the
``cpl_ready`` output, the tightest class at global route, keeps +95.3 ps at
sign-off. The top's input classes gained on R19 (``cpl_data`` +13.7 to
+67.6 ps at global route) because release 1.4's input hold allowance took
hold buffers off those paths (1,818 and 3,285 hold buffers after the tree
and global route in R19, 872 after the routed ECO here) and the clock tree
now runs the bottom band's leaves ahead of the target.

Since every class meets at both stages, no path calls for an RTL change,
and none of R19's candidates (section 6 of its record) was taken: each
would add flops, and the pin register of ``cpl_data`` or a registered
reset would add a cycle on an interface or a reset path, a change of the
architecture. The RTL is one design for both grades, and the grade sets
only the divider limit, ``ID`` and the constraints' period.

5 Constraints at 900 MHz
========================

The bounds that release 1.4 left at 1,250 ps now take the grade's core
period (``$core_period``, 1,250 or 1,111 ps), each with the reason of the
synchronizer that it serves (``constraints/qce_top.func.sdc``):

========================================  =============  ============================================
Bound                                     900 MHz        Reason
========================================  =============  ============================================
``rst_n``, ``apb_presetn``                1,111 ps       the core and port reset synchronizers
                                                         release two core cycles after the pin, so
                                                         the wire takes at most one
``apb_clk`` to ``core_clk``               1,111 ps       command words held while the request is
                                                         open, taken after its two-flop synchronizer
``core_clk`` to ``apb_clk``               1,111 ps       acknowledge and read-back word, held the
                                                         same way
``ref_clk`` to ``core_clk``               1,111 ps       PLL hold and lock clear the core reset
                                                         synchronizers, released two cycles later
========================================  =============  ============================================

No bound became kinder: each is as tight or tighter at 900 MHz, and the
port budgets (450 and 500 ps at the bottom edge, 650 ps for ``cpl_``, 4 ns
for APB), the 35 and 10 ps uncertainties and 5% OCV are unchanged. The
worst recovery path at 900 MHz, the PLL control's hold into the port reset
synchronizer, keeps +399.6 ps at SS.

6 Clock insertion by segment
============================

``make top-clock-segments`` (``scripts/clock_segments.tcl``) splits the late
arrival at SS in ``func`` into segments on the routed assembly, flat, with
both levels' extracted wires. On R20's assembly the trunk reached the
H-tree centre at 218.4 ps, the row taps at 326 to 342 ps and the slices'
branch buffers at 357 to 375 ps, each 31 to 33 ps after its row tap. The
slices' flops followed at 537 to 555 ps and their memory clock pins at 572
to 590 ps; the top's leaves, which are delayed to the slices' insertion,
ended at 560 to 593 ps, the latest the row 1 station leaf.

The branch buffer of each row's slices dated from release 1.0, so that the
slices could be delayed apart from the station leaf. In every release the
slices set the balance target and took no delay, so the buffer only added
its delay to the slices and, through the target, to every leaf. Release 1.5
hangs the slice pins on the row tap (design review, row 61). The segments
of R20 and of both R21 assemblies are as follows. The R20 column was read
before the script read the slices' first cells, so that line is missing
there.

========================================  ============  ============  ============
Segment end, SS                           R20, 800      R21, 800      R21, 900
========================================  ============  ============  ============
trunk, four buffers                       163.0 ps      167.2 ps      163.0 ps
H-tree centre                             218.4 ps      221.4 ps      217.5 ps
H-tree row taps                           326 to 342    332 to 344    329 to 335
slice branch buffers                      357 to 375    none          none
slices' first cells inside                not read      336 to 348    333 to 339
slices' flops, latest                     537 to 555    511 to 525    510 to 517
slices' memory clock pins, latest         572 to 590    547 to 560    540 to 547
top's leaves, latest sink                 560 to 593    531 to 559    523 to 557
insertion (clock check)                   592.8 ps      560.2 ps      556.8 ps
========================================  ============  ============  ============

The margin under the 600 ps limit is 39.8 ps at 800 MHz and 43.2 ps at
900 MHz, from 7.2 ps. Skew fell at 800 MHz (69.1 to 60.5 ps in ``func``),
since the latest top leaf moved by more than the slices.

7 Findings left open by release 1.4
===================================

7.1 Top hold buffers
--------------------

The ``cpl_`` ports' minimum input delay is 0 in the specification's limits
(``input_ns = [0.0, 0.65]``), and the specification states no hold
guarantee of the neighbour, so no minimum input delay was taken; the 383
(800 MHz) and 363 (900 MHz) hold buffers on ``cpl_data`` stay (design
review, row 65).

The top's chains were stitched leaf region by leaf region, gate by gate
inside a region, with the leaf rule of ``clock_tree.tcl``, in a working
build at 800 MHz on R20's slice. Of 333 scan-input hold buffers after the
routed ECO, 323 remained, and setup at SS fell from +130.7 to +60.4 ps
(``u_merge_buffer`` paths with weak, heavily loaded cells). The stitch
planned 6 crossings between leaf regions, but the placement after the
stitch moved 1,224 of the 7,639 flops to another region, so the built tree
had 149 crossings (179 without the change). Stitching at the last global
placement gave 84 crossings but 351 buffers. Most scan hold buffers are
not on crossings: in the R20 build 130 of 179 crossing hops were buffered,
but so were 182 of 2,153 hops between different leaf buffers inside one
leaf. Ordering the chains by the tree's own buffers would need the stitch
after the clock tree, which the flow does not do. The change was not taken.

7.2 The fetch scheduler branch
------------------------------

``qce_slice_update.sv`` line 461 is a fetch scheduler pick that reaches the
update stage and does not fire. It is reached when an SQ doorbell that
found no fetch credit has marked its queue pending, the pick of that queue
is granted, and a later doorbell to the same queue, granted one or two
cycles before the pick, finds room and fetches the whole range, so that the
pick finds the fetch pointer equal to the tail. In release 1.3 the runs
``random,seed=5`` and ``resets,seed=2`` reached it twice each, by chance.
Release 1.4's bench waits 148.75 ns instead of 120 ns in ``check_errors``
(the error log's bound), and the host model draws ``fetch_ready``,
``cqe_ready`` and ``msix_ready`` from one shared generator every core cycle,
so the traffic after the set-up of those runs is a different sequence. The
1.4 bench with only that wait set back to 120 ns repeats both 1.3 runs
exactly, hits included. Seeds 1, 2, 4, 9, 11, 12 and 13 of ``random`` and
1, 4, 5, 6, 9, 10, 14 and 15 of ``resets`` reach it with the locked bench,
but the run list was not changed, since a run list chosen for a coverage
hit would not be a test of that case. It stays listed (design review, row
66).

7.3 Global route overflow at the left slices' pin edge
------------------------------------------------------

The edges that overflowed lie over the left slices' east edge (x 92.9 to
94.1 um, inside the 94.446 um slice, at y 130 to 210 um), where the
abstract blocks every layer the slice uses and the gcell edges have no
capacity. In the working builds of this release the global router's
passes put wires of ``u_slice_2``'s pins (``cqe_data``, ``fetch_data``,
``scan_in`` and ``scan_out``) and their repair buffers onto those edges
while the spine's left lane beside rows 0 and 1 was full (tightest area
116 to 117% at x 97 to 107 um, y 165 to 174 um), and the later passes
moved them off: the final congestion report is 0 at both grades. In two
working builds of 1.4 one edge stayed over after the last pass. The
cause is the lane's demand beside ``u_slice_2``'s lower pins, which turn
down to stations 0 and 1; it ends within the router's passes here, and
nothing was changed for it.

7.4 Top DRC
-----------

The release run's draw judged 221 of the top's 1,104 windows of 10 um at
each grade, and both were clean. Further draws on the release GDS of each
grade, each in its own ``--out``, are in section 11.

8 Power and IR drop at 900 MHz
==============================

The locked limits of the 900 MHz grade name the workload
``test=workload``. The locked testbench runs it at the reset divider of 8,
so its core clock is 1.25 ns at both grades, and it accepts no stated core
period other than 1.25 ns (a slice configuration stating 1.111 ns failed
every bench run at 0 ns, design review, row 63). The sign-off command
compares the workload's clock with the mode's period and, for the slice at
900 MHz, reports ``period/clk: the workload test=workload runs clk at
1.25 ns, and the mode func signs it off at 1.111 ns``, so the slice's power
and IR drop are not measured, and the ``power_mw`` goal has no figure. The
top's core clock starts inside the block, so the command compares no
period there and judges the top's power on the same workload; it counts
each slice by its own run's power, which is missing, so the top's
13.781 mW and its IR drop leave the slices out. These items are in the
pending list (``tb/pending``) with this reason. The only run that drives the
core at 1.111 ns is the ``pll`` run's traffic at divider 9 (about
14.99 to 15.76 us), which is no workload of the limits.

As an estimate only, and not a check: if all of the 800 MHz workload's
power were dynamic it would scale by 9/8, which bounds the 900 MHz
figures from above at 6.03 mW a slice, 63.8 mW for the top and 0.86% of
IR drop summed on ``VDD`` (0.76% at 800 MHz in R20), against limits of
11.0 mW, 101.0 mW and 2%.

9 Hand-off
==========

In the release clone, ``make handoff RUN=R21`` built the 800 MHz set in
``build/handoff`` (61 files, manifest check passed, IR sum passed, 9.6 min).
At commit 873af40, ``make handoff RUN=R21 SPEED_GRADE=900`` collected every
file but stopped on 12 problems: each file that sign-off judged was looked
for under ``build/g900/build/g900``, since the collector took the grade's
build folder for the ``build/`` of the reports. Commit b85607b passes the
project's build folder instead; after ``git pull`` of that commit into the
release clone, which changes no stage's inputs, the same command on the
same build built the 900 MHz set in ``build/g900/handoff`` (61 files,
manifest check passed). Its ``reports/ir/ir_sum.txt`` reads ``IR drop per
rail open`` with the pending row's reason, and its slice power and IR
reports hold the failing items of section 8. The model check of the 900 MHz
top's timing views gave 4.8 ps at FF as its largest judged difference
(tolerance 25 ps).

10 Runs before the release
==========================

The runs below were made in working builds (``build`` and ``build/g900``)
of the commits before 873af40, in this order.

====================================================  ================================================
Run                                                   Result
====================================================  ================================================
slice, 900 MHz, synthesis to views (1.4 sources)      68 s; setup +39.3 ps, hold +14.0 ps (flow)
top, 900 MHz, to GDS (1.4 sources, R20's tree)        setup +6.7 ps (flow), +9.8 ps (sign-off slack)
clock segments of R20's assembly                      section 6
both tops with the slices on the row taps             800: insertion 560.2 ps; 900: 556.8 ps,
                                                      setup +69.1 ps (sign-off slack)
slice, 900 MHz, sign-off, design clock 1.111 ns       bench failed 0 of 12 (stated period refused);
                                                      stopped
slice, 900 MHz, sign-off, design clock 1.25 ns        FAIL on power, ir, goals (section 8), record
                                                      (no row); every other check passed
top, 900 MHz, sign-off with ``--record``              26 passed; power, ir and goals failed only on
                                                      pending rows under which nothing failed, which
                                                      were then removed; levels open
slice, 800 MHz, sign-off (after the slice's           SIGNOFF PASS, 30 passed, figures equal to R20's
stages ran again)
top, 800 MHz, record run                              setup +140.1 ps, hold +6.8 ps, 56.691 mW
scan chains leaf by leaf (section 7.1)                323 of 333 scan hold buffers, setup +60.4 ps;
                                                      not taken
====================================================  ================================================

Two working-build slips: the top's first 900 MHz run read the constraints
as changed in the middle of its stages (the one-period bounds), and was
built again from synthesis before any figure here was taken; and a run of
the 900 MHz own checks at another thread count restarted the 900 MHz
slice's stages and was stopped, after which no figure of this record was
taken from that slice's stage files (the sign-off runs read its final
files, which it had not reached).

11 Further DRC draws
====================

After the hand-off, one more draw (seed 2) ran on the release GDS of each
grade, each in its own ``--out`` of the release build, on 4 cores each
(``taskset -c 0-3 signoff run signoff/qce_top.toml -j 4 --only drc --seed 2
--out build/signoff/qce_top_drc_seed2``, and the same with
``qce_top_g900`` under ``build/g900/signoff``). Both were clean, in 46 and
45 min. ``scripts/drc_windows.py`` places each draw's clips on the
23 x 48 grid of windows:

=============  ============================  ==============================
Grade          release draw, seed 2          distinct windows
=============  ============================  ==============================
800 MHz        218 and 219 placed, 86 new    304 of 1,104 (27.5%), at most
                                             309 with the unplaced clips
900 MHz        218 and 218 placed, 84 new    302 of 1,104 (27.4%), at most
                                             308 with the unplaced clips
=============  ============================  ==============================

The other windows of the release 1.5 GDS were not run through the deck.
Release 1.4's seven draws covered 541 windows of its own GDS, which differs
from 1.5's in the clock tree.

12 Open
=======

- The 900 MHz grade's power and IR drop on a 900 MHz workload (section 8),
  and the 900 MHz sign-off verdicts OPEN, which fail with the release bars.
- Top DRC is judged on samples of its 1,104 windows at each grade: 304
  windows at 800 MHz and 302 at 900 MHz over two draws, all clean.
- 383 and 363 hold buffers on ``cpl_data`` (minimum input delay 0 in the
  limits), and 317 and 346 on scan inputs (section 7.1).
- The top's hold at FF is +6.8 ps at 800 MHz (section 2).
- ``ID`` reads release 0x14 in 1.5 (design review, row 64).
- The slice's branch at ``qce_slice_update.sv`` line 461 is not covered
  (section 7.2).
- The bottom band's leaves stand ahead of the balance target (design
  review, row 62).
- Listed before and unchanged: mutant survivors 16 and 17 of the top,
  ungated top registers, spares unproven by an ECO, power recovery not
  measured, the 101 mW limit's rounding (design review, row 41).
