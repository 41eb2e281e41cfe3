.. ==========================================================================
.. r13_release.rst -- release 1.0 sign-off run
.. ==========================================================================

=======================
R13 Release 1.0 run
=======================

``make signoff RELEASE=1`` was run in a fresh clone of commit 9f793bc with
an empty build folder. It built both levels from their RTL to the
assembled GDS, ran the sign-off command with its release bars at each
level and then the project's own checks. ``make handoff RUN=R13`` then
collected the hand-off set from the same build. The RTL and the layout
scripts are those of R12, so both layouts came out equal to R12's.

1 Bench cases for the surviving mutants
=======================================

The held-completion case of R12 ran in slice 3 only, and the mutant checks
mutate slice 0 (slice level) or any slice (top level), so four mutants of
the write count survived R12: at the slice the saturation of the count
(``!seen[slot][1]`` stuck at 1) and the clear of the committed slot's
occupied bit (condition inverted), at the top the reset of slice 1's
occupied and covered bits (inverted) and bit 1 of slice 1's occupied bits
(inverted). The case now runs three times in every slice: a completion held
at the head of the input queue across four context writes, and the
park-full form at two cycle phases one cycle apart. Each of the four
mutants, built by hand in a scratch copy, fails the bench, for example:

.. code-block:: text

   ERROR 21410.625 ns: cqe_: unexpected entry for 300 (cid 0141)
   ERROR 21523.750 ns: held and re-enable (slice 0, second full CQ, 4 writes, delay 0): an old completion reached the new queue
   ERROR 29433.750 ns: held and re-enable (slice 1, second full CQ, 2 writes, delay 1): an old completion reached the new queue

After each core reset that the bench makes, the bench now offers a
doorbell, a fetch-done report and a completion from the first cycle after
the release, checks that ``db_ready``, ``fd_ready`` and ``cpl_ready`` stay
low for the 258 cycles of the walks and that each offered item is taken in
the first cycle in which its ready is high, and starts an APB access in
the first cycle after the APB reset. A top that opens its ports without
waiting for the walks fails every run:

.. code-block:: text

   ERROR 233.125 ns: power-on: db_ready high 143 core cycles after the reset ended, before the reset walks could be done

The mutant ``release_age[1]`` stuck at 1 passes these checks, since every
core reset that the bench can make holds the clock running for far longer
than the three cycles in which a slice's ready level clears. The
specification said that a completion which the park cannot take is parked
behind another CQ's, and that ``STATUS.CORE_READY`` is 1 before the ports
open; the RTL rewinds the input queue and raises ``CORE_READY`` after the
ports, so both texts were corrected (specification, section 4.4; interface
specification, section 7.2).

2 Formal checks of the survivors
================================

``make mutant-proofs`` builds each mutant from the committed RTL and runs a
formal check on it, and ``make mutant-proofs-bad`` sees each check fail on
mutants that change the compared output. Both passed in this run.

=====================================  ==============================  =====================================
Mutant                                 Check                           Result
=====================================  ==============================  =====================================
pointer bank 0 write clock gate        ``qce_ptr_ram`` against the     equal at ``read_data`` in every
enable stuck at 1 (slice)              mutant, k-induction             cycle after the first reset (22 s)
pointer bank 0 read on every index     the same                        differs at the ports after a reset
(top, slice 5)                                                         that follows an odd read; equal in
                                                                       every cycle after a read taken
                                                                       outside reset (7 s)
``release_age[1]`` stuck at 1 (top)    ``qce_top`` against the         ``walks_done`` equal at every step,
                                       mutant, PDR, PLL outputs free   with ``test_mode`` at 0 (14 s)
=====================================  ==============================  =====================================

The first survivor is proved equal at its module's ports. The second is
not equal there, and the slice's update stage takes the read data only in
the cycle after a read enable taken outside reset, which was read in the
RTL and not proved at the slice's ports, so it stays listed. For the third,
port equality follows from the equal ``walks_done``: the check cuts the
mutant's clock, reset and ready levels to the original's, which holds up to
the first difference since none of them depends on ``walks_done``, and a
text check of the RTL finds no other reader of ``release_age``. That
argument is written in the check and was not run by a tool, and test mode
was not covered, so this survivor stays listed too.

3 Rehearsal
===========

Before the release commit, ``make signoff RELEASE=1`` ran once in a clone
of commit 607a665, outside the project's folder, so the lock was not
compared there. Both levels passed with the release bars (29 and 30
checks) and every own check passed. It was the first whole run with the
faults, the PLL written as an empty structure in the GDS, the corrected
supply sources of the top and their own check. ``make handoff`` on that
build, started with another thread count, rebuilt the top's layout from
synthesis, because the thread count is part of each stage's inputs; run
again at 8 threads, it rebuilt the same DEFs, and the hand-off, whose
collector fails if a file that sign-off read has changed, completed.

4 Release run
=============

The run took 1 h 46 min on 8 pinned threads, and its DEFs equal those of
R12 at both levels. Every step passed:

.. code-block:: text

   SIGNOFF PASS qce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS qce_top: 31 passed; not applicable: frozen, antenna, rebuilt
   10 passed, 0 failed

The check lines are in ``runs/excerpts/qce_slice_signoff_r13.txt`` and
``runs/excerpts/qce_top_signoff_r13.txt``. The release bars found nothing
open: the pending list is empty and both levels' lock checks passed.

=====================================  =============  ===========
Figure (sign-off)                      ``qce_slice``  ``qce_top``
=====================================  =============  ===========
setup slack, ``func``, SS              +55.4 ps       +90.2 ps
hold slack, FF                         +14.8 ps       +7.9 ps
IR drop, worst rail                    0.23%          1.23%
port registers from their mean, SS     4.8 ps         12.3 ps
DRC violations                         0              0
faults caught                          8 of 8         5 of 5
mutants caught                         96.7%          90.0%
line and branch coverage               100%, 100%     99.6%, 99.2%
placed cells                           26,813         38,930
=====================================  =============  ===========

The top's IR drop was computed for the first time with the corrected
sources (68 feed points on each of ``VDD`` and ``VSS``) and is 1.23% on
both, as in R11 with the old sources. Summed with the slice's, ``VDD``
drops 1.46% against the 2% of the specification.

The own checks ran on the routed assembly after their bad cases were seen
to fail. Flat timing gave setup +60.0 ps (``func``, SS) and hold +10.9 ps
(FF); the clock script gave an insertion of 574.4 ps against 600 ps, skew
of 69.1 ps (``func``) and 72.2 ps (``shift``) at SS, and a ``core_clk_out``
offset of 16.7 ps at SS and 10.4 ps at FF; the SLVT share was 0.4% at the
slice and 0.1% at the top; the channels measured 7.464 um; the routing
layers, the floorplan checks, the scan shift through all 8 and 74 chains,
the four-state run and the mutant checks with their bad cases passed.

5 Margins
=========

Hold at FF at the top is +7.9 ps, 0.6 ps less than in R11, and the clock
insertion margin at SS is 25.6 ps, 4.6 ps more. Both figures and their
causes are those of R12, whose layout this is: the reference scan input
``scan_in[9]`` now enters its chain at the PLL control's ``take_count[2]``,
whose clock arrives 1.2 ps later, against an external delay 5 ps smaller,
after synthesis of the changed RTL re-stitched that chain.

6 Hand-off
==========

``make handoff RUN=R13`` ran on the release build at the same 8 threads and
rebuilt no layout. It collected 58 files (414 MB) with their SHA-256 in
``MANIFEST``, which names run R13 and commit 9f793bc for each. The top's
timing models were compared with flat timing of the routed assembly on 31
figures a corner (tolerance 25 ps or 3%):

.. code-block:: text

   MODEL ss 31 figures, largest judged difference 13.1 ps, tolerance 25 ps or 3%  pass
   MODEL tt 31 figures, largest judged difference 7.6 ps, tolerance 25 ps or 3%  pass
   MODEL ff 31 figures, largest judged difference 4.7 ps, tolerance 25 ps or 3%  pass
   MODEL ss core clock ports with an arc in the model: 0 of 653

The model holds no arc for the 653 ports of the core clock, which
integration times against ``core_clk_out`` with the budgets of the
integration notes. On the same build the comparison failed on the bad
model (``apb_pready`` 195.9 ps off), the stand-alone constraints read
cleanly in OpenSTA with the hand-off views and failed on the bad copy that
names a pin inside the PLL, and the manifest check failed on a changed, a
removed and an unlisted file.

7 After the release
===================

The top's mutant 29, slot 1's occupied bit of slice 1's input queue
inverted in a cycle with a commit and no push, survived R13. No case held
a completion in the input queue while older entries were taken one at a
time. A case added after the release (commit 484afd4) does that at every
queue position in every slice, with one, four or seven older entries taken,
and fails on that mutant, built from the sign-off's own mutated netlist:

.. code-block:: text

   ERROR 110390.625 ns: cqe_: unexpected entry for 2d7 (cid 0547)
   ERROR 110596.250 ns: queued and re-enable (slice 1, 0 written ahead): an old completion reached the new queue

The CI run on that commit (``make ci`` from a clean clone) passed every
step, and its mutants check caught 28 of 30 at the top (93.3%) and 29 of
30 at the slice, the survivors being those of section 2. The sign-off command's
gate-level and faults checks (``--only gatesim,faults``, each level in an
output folder of its own) ran with that bench on the netlists of the R13
build and passed at both levels, with 8 of 8 and 5 of 5 faults caught. A
later CI run on commit f3340ea passed too. The case has not been through
a whole sign-off run, so release 1.0 stands as judged in R13.

8 Not run
=========

No further DRC draws were run on the release GDS, which holds the PLL as an
empty structure; the draws of seeds 2 and 3 ran on the same DEFs before
that change (R12). The proof of the bank 0 read survivor at the slice's
ports and of ``release_age`` in test mode were not attempted.
