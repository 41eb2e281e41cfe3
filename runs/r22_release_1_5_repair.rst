.. ==========================================================================
.. r22_release_1_5_repair.rst -- release 1.5 with the completion hold repair
.. ==========================================================================

==========================================================
R22 Release 1.5: completion hold repair at both grades
==========================================================

Release 1.5 is commit bf9dc55. It is the release 1.5 of run R21 (commit
873af40) with one RTL change in the slice's completion path, laid out again
at both grades and signed off from a clean checkout. A completion to a
second full CQ of a slice was held at the head of the slice's completion
input until a parked completion of another CQ left the park, so a paused
guest stopped every completion of the engine (design review, row 68). The
hold now also ends when the held completion's own CQ head doorbell or
context command passes the update.

At 800 MHz both levels meet every sign-off check and every own check,
with SIGNOFF PASS under the release bars. At 900 MHz both levels meet timing
at sign-off and flat, with the clock check and every layout check, and the
sign-off command leaves the 900 MHz slice's power and IR drop open for the
reason of R21: the testbench runs its workload at the reset divider of 8,
1.25 ns, at both grades (design review, row 67). With the release bars the
two 900 MHz runs fail on those items alone (section 4).

1 The fault and the repair
==========================

A completion that reaches the update with its CQ full while the park holds
another queue pair's completions rewinds the slice's completion input queue
and sets the slice's completion hold, which stops every completion grant of
the slice. Before the repair only a park pop cleared the hold. With queue
pairs A and B of one slice full, A's second completion parked and B's
arriving 40 cycles later, B's own CQ head doorbell did not release B's
completion, and once the slice's input queue had filled ``cpl_ready`` stayed
low for every queue until A's host wrote its CQ head. The test written for
it (``second_full_cq``, the sequence of the design review's row 68) gave on
the RTL of commit 873af40, at both grades:

.. code-block:: text

   ERROR 2318.750 ns: second full CQ: qb's held completion not written within 400 cycles of qb's CQ head doorbell
   ERROR 2318.750 ns: second full CQ: 0 of qc's 2 entries written within 400 cycles of qb's CQ head doorbell
   ERROR 2463.750 ns: second full CQ: 11 of 24 completions to qd in slice 2 taken within 116 cycles
   BENCH FAIL (5 mismatches)

The repair (commit c2c7be8) keeps the index of the completion at each rewind
and ends the hold when a CQ head doorbell is applied to, or a context
command passes the update for, that queue pair, as well as at a park pop.
The held completion keeps its place at the head of the input queue, so its
order among its CQ's completions and its count of passed context writes are
unchanged. The holds that a full park and a discard set end at the next park
pop, which is when their cause ends. After the repair qb's entry leaves 14
cycles after its doorbell and the 24 completions to the other slice are
taken in 37 cycles, with ``cpl_ready`` high throughout. The unrepaired RTL is
kept as the fault ``tests/faults/second_full_cq_held.patch``, which
sign-off's faults check saw fail.

The protocol models take the same decision (decisions 2 and 3), and a new
hold check fails on the old rule in 18 steps (protocol models, section 4).
The constraints' comment on the ``apb_presetn`` bound now names the two
synchronizers that it reaches; the bound is unchanged.

2 Tests that the mutants asked for
==================================

The repaired RTL changed the sign-off command's draw of mutants, and three
survivors in the slice's completion input queue each got a better test.
Every new case runs inside ``second_full_cq``, which runs at the end of the
``model_cases`` run, since the design check allows the bench twelve runs
(``+test=second_full_cq`` still runs it alone).

=========  ======================================  ==========================================
Survivor   Mutant                                  Test that now catches it
=========  ======================================  ==========================================
slice 2    saturation of slot 0's count of passed  a completion in each slot of slice 1's
           context writes removed                  input passed by four writes, dropped
slice 103  the commit clear of the oldest entry's  a completion passed by one write at the
           occupied flag inverted                  ingress and one at the head of the input
top 29     slice 1's slot 1 occupied flag          in each slot, one commit between two
           inverted at each commit                 writes that pass the waiting completion
=========  ======================================  ==========================================

The slot sweep also runs two rounds of exactly two writes at both cycle
parities for each slot. On the repaired RTL ``second_full_cq`` takes 36,931
cycles and ``model_cases`` 365,307 (333,939 without the sweep). Copies of
the RTL with each kind of mutant on one slot, for each of the 8 slots, pass
the bench without the new rounds and fail in that slot's round. A run of
the sign-off command's mutant check on the final bench caught all 50 of the
slice's draw and left the top's survivors 16 and 17, those of release 1.3.

3 Before and after
==================

R21's figures are those of its release run and R22's those of this
release run and its own checks on the routed assemblies.

The table compares the two release runs. Power is on the testbench's
workload at the typical corner, and the hold buffers come from
``make slice-hold-trace`` and ``make top-hold-trace`` with
``scripts/hold_classes.py`` (``excerpts/qce_top_hold_classes_r22.txt``) on
working builds whose DEFs are byte-equal to the release run's.

==================================================  ==============  ==============  ==============  ==============
Figure                                              R21, 800 MHz    R22, 800 MHz    R21, 900 MHz    R22, 900 MHz
==================================================  ==============  ==============  ==============  ==============
slice setup at SS (sign-off)                        +76.1 ps        +78.0 ps        +40.3 ps        +46.8 ps
slice hold at FF (sign-off)                         +17.7 ps        +15.9 ps        +15.0 ps        +14.9 ps
top setup at SS (sign-off)                          +140.1 ps       +87.6 ps        +69.1 ps        +24.8 ps
top hold at FF (sign-off)                           +6.8 ps         +13.4 ps        +13.5 ps        +12.6 ps
flat setup, ``func``, SS                            +98.2 ps        +76.1 ps        +66.5 ps        +51.3 ps
flat hold, FF, worst of ``func`` and ``shift``      +10.6 ps        +14.2 ps        +9.8 ps         +13.5 ps
clock insertion at SS and FF, limit 600 ps          560.2, 338.3    562.4, 333.8    556.8, 328.9    560.3, 339.3
skew at SS, ``func`` and ``shift``, limit 100 ps    60.5, 69.8      62.8, 87.2      58.9, 71.2      60.1, 69.0
``core_clk_out`` offset at SS and FF                20.3, 18.1      9.1, 11.0       22.6, 18.7      28.6, 20.2
                                                    (0 to 62.5)     (0 to 62.5)     (0 to 55.6)     (0 to 55.6)
slice power on the workload, limit 11.0 mW          5.362 mW        5.544 mW        open            open
top power on the workload, limit 101.0 mW           56.691 mW       58.114 mW       13.781 mW       13.742 mW
                                                                                    without slices  without slices
static IR drop, VDD, slice and top                  0.17%, 0.59%    0.20%, 0.61%    open            open
slice hold buffers                                  2,441           2,345           2,574           2,555
top hold buffers (``cpl_data``, scan inputs)        809 (383, 317)  804 (353, 349)  872 (363, 346)  817 (436, 282)
SLVT share, slice and top                           0.9%, 0.2%      1.3%, 0.3%      1.9%, 1.9%      1.8%, 1.3%
slice cells, synthesized and placed                 14,547, 19,146  14,492, 19,119  14,581, 19,341  14,563, 19,443
top cells, synthesized and placed                   28,849, 36,348  28,921, 36,437  28,821, 36,236  27,961, 35,370
spare cells, farthest register, slice and top       20.4, 22.4 um   23.2, 26.0 um   21.8, 22.8 um   21.9, 25.6 um
mutants caught, slice and top                       100%, 93.3%     100%, 93.3%     100%, 93.3%     100%, 93.3%
doorbell and completion rate (workload)             1.000, 1.000    1.000, 1.000    1.000, 1.000    1.000, 1.000
==================================================  ==============  ==============  ==============  ==============

The bench's latency run prints 12 and 11 cycles for fetch and entry in both
runs, counted at the reset divider at both grades.

The changes have these causes:

- The slice: the repair adds the held index register and its compare, and
  synthesis and placement then differ throughout (55 fewer cells at 800 MHz,
  1.2% more wire). Setup moved by +1.9 and +6.5 ps; power rose by 0.18 mW, of
  which the run's figures do not separate the causes.
- The top: its RTL did not change, but its synthesis reads the slice's new
  timing views, so the netlist and placement differ (72 more cells at
  800 MHz, 860 fewer at 900 MHz). At 800 MHz the worst path is now in the
  merge buffer (``u_merge_buffer.entry_is_cq[12]`` to ``launch_data[20]``,
  +87.6 ps), whose capture register's clock arrives 67 ps ahead of the launch
  register's on another row's leaf tree. At 900 MHz it is a ``cpl_data``
  input to the completion skid (``cpl_data[12]``, +24.8 ps), which passes
  four hold buffers (163 ps) in front of the skid register; the completion
  inputs carry 436 hold buffers against R21's 363 (design review, row 65).
  Neither path was traced further, since both are met.
- The top's hold at 800 MHz, +6.8 to +13.4 ps: R21's worst hold path, the
  reference chain's scan input, no longer limits it. The worst is now a
  station register to the command core's launch register
  (``gen_station[1].u_station.slice_db_data[13]`` to
  ``u_command_core.launch_data[6]``).
- The skew in shift mode at 800 MHz, 69.8 to 87.2 ps: the reference reset
  synchronizer's first stage is the earliest sink at SS (435.7 ps) against
  the latest station register (522.9 ps); it is within the limit.
- The top's power, +1.42 mW: eight slices at +0.18 mW each, and the top's
  own cells 0.03 mW less.

4 Release run
=============

``make signoff RELEASE=1`` was run from a clean clone of commit bf9dc55
with ``build`` a link to an empty folder. It built both grades' layouts on
cores 0 to 7, then ran the sign-off command on the 800 MHz slice and both
tops in turn on cores 0 to 7, and the 900 MHz slice and the own checks of
both grades on cores 8 to 14. It took 98 min. The steps were:

.. code-block:: text

   === 800 slice-layout     passed     74 s
   === 800 top-layout       passed    254 s
   === 900 slice-layout     passed     72 s
   === 900 top-layout       passed    200 s
   === 800 slice-signoff    passed    943 s  SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === 900 slice-signoff    failed   1027 s  SIGNOFF FAIL qce_slice_g900 (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels
   === 800 slice-scan       passed      2 s
   === 800 slice-floorplan  passed      7 s
   === 800 top-checks       passed   1259 s
   === 800 top-scan         passed      4 s
   === 800 xcheck           passed      0 s
   === 800 mutant-proofs    passed    695 s
   === 900 slice-scan       passed      2 s
   === 900 slice-floorplan  passed      8 s
   === 800 top-signoff      passed   2081 s  SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === 900 top-checks       passed   1525 s
   === 900 top-scan         passed      4 s
   === 900 xcheck           passed      0 s
   === 900 top-signoff      failed   2233 s  SIGNOFF FAIL qce_top_g900 (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt
   === 800 top-ir           passed      0 s
   === 900 top-ir           failed      0 s
   18 passed, 3 failed, of 21

The three failures have R21's one cause. Under the release bars the pending
items of the 900 MHz slice (power, ir, goals) fail, the 900 MHz top's level
check fails because the slice's run is not PASS, and the IR sum of the
900 MHz grade cannot be formed without the slice's drop. Every other check
of the 900 MHz grade passed, its DRC, LVS, timing, clocks, electrical,
bench, coverage, mutants, gate-level runs and faults included. The routed
DEFs of all four layouts are byte-equal to those of the working builds from
which ``runs/signoff.csv`` was recorded, and each record check passed (19,
20, 18 and 20 figures). The excerpts are in ``excerpts/qce_*_signoff_r22.txt``.

The summed IR drop at 800 MHz, from ``make top-ir``:

.. code-block:: text

   net         top_pct  block_pct  total_pct
   VDD           0.605      0.197      0.802
   VDDPLL        0.269      0.000      0.269
   VSS           0.500      0.170      0.670
   VSSPLL        0.315      0.000      0.315
   IR drop per rail pass

``make handoff RUN=R22`` and ``make handoff RUN=R22 SPEED_GRADE=900`` built
both hand-off sets from the release build, 61 files each, and their
manifests checked with 0 problems. The 900 MHz set carries the slice's
power, IR drop and IR sum as open, with the pending row's reason. The
top's timing model matched flat timing within 20.5 ps at SS, 10.0 ps at TT
and 4.3 ps at FF at 800 MHz, and 11.9, 5.3 and 3.9 ps at 900 MHz, against a
tolerance of 25 ps or 3%.

A second DRC draw with seed 2 was run on each grade's release GDS
(``signoff run ... --only drc --seed 2``), both clean. With the release
draw it covers 304 of the top's 1,104 windows at 800 MHz and 303 at
900 MHz (``scripts/drc_windows.py``).

CI (``.ci/run``) passed on a clean clone of commit a14162f, which holds this
record's figures (8 of 8 steps, 13 min, on cores 0 to 6).

5 Open and not checked
======================

The following stay open or were not checked in this run.

- The 900 MHz grade's power and IR drop (section 4). As an estimate and not
  a check, the 800 MHz figures scaled by 9/8 as if all dynamic bound the
  900 MHz grade at 6.24 mW a slice, 65.38 mW for the top and 0.90% of IR
  drop summed.
- Top DRC is judged on samples of its 1,104 windows (the release run's draw and one with seed 2 on each grade, all clean, covered 304 windows at 800 MHz and 303 at 900 MHz). The other
  windows were not run through the deck.
- The second full CQ test sees its cases at the ports only. That D and C of
  the third case wait at the ingress, and that a completion is held rather
  than parked, is inferred from what the ports take; the bench's seeds
  change data and not timing, so each case runs at one timing at both
  grades; the slot sweep runs in slice 1 alone, and its four-write and
  commit rounds at one cycle offset each. A fault that shows only with an
  even number of commits between two writes, or with a commit and a write
  arriving in one cycle, is not covered.
- The mutants that the sweep answers were drawn in one slot each. Copies of
  the RTL with each kind on every slot were run by hand in the simulator,
  not by the sign-off command.
- The park queue's limit of 8 waiting completions is stated (interface
  specification, section 6.5), not tested.
- The protocol models never end a hold by a context command, since their
  firmware disables a queue pair only with no completion in flight (protocol
  models, section 7).
- ``ID`` still reads release 0x14 (design review, row 64).
- The slice's branch at ``qce_slice_update.sv`` line 461 stays uncovered
  (design review, row 66).
- The top's mutant survivors 16 and 17 (release 1.3's) stand, answered by
  ``make mutant-proofs``, which passed.
