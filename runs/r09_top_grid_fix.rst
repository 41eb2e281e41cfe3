.. ==========================================================================
.. r09_top_grid_fix.rst -- top sign-off after the grid and slew fixes
.. ==========================================================================

================================================
R09 Top sign-off after the grid and slew fixes
================================================

The top was rebuilt from its floorplan at commit c30e767 on the slice of R07
and the whole sign-off was run on it. Two changes went in after R08.

The M6.W.2 markers were not where R08's record put them. They lay at every
crossing of an M5 strap and an M8 strap of the same net, all over the die:
the via stack from M5 to M8 had 20 rows of cuts over the 1.6 um of M8, and
its M6 pad was 1.57 um tall, while M6 runs along x and takes at most 640 nm
across. The top grid now keeps six rows of cuts in those stacks.

The 9 slew misses sat on one net of the ``scan_en`` tree, an INVx1 that
timing repair had left driving 92 um of wire and eight inputs. Both modes
hold ``scan_en`` and ``test_mode`` by case analysis, so the flow's repairs
never judged that tree. After global routing the case analysis is now
lifted for one slew and load repair with a margin of 20%, which found 13
nets and fixed them with 10 buffers.

1 Verdict
=========

The verdict was SIGNOFF FAIL with 28 checks passed. DRC and electrical
failed only because the rows for M6.W.2 and the slew misses were still in
the pending list with nothing left under them. The verdict lines are in
``runs/excerpts/qce_top_signoff_r09.txt``.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail pending/rule/M6.W.2: nothing fails under the pending row ...
         note: the deck ran on 250 of the die's 1248 windows; --seed draws others
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row ...

==========================  ==========  ==========
Figure                      R08         R09
==========================  ==========  ==========
M6.W.2 markers              1,888       0
slew misses at SS           9           0
setup slack, func, SS       +77.6 ps    +77.3 ps
hold slack, FF              +10.2 ps    +9.3 ps
cell area                   5,696 um2   5,648 um2
==========================  ==========  ==========

IR drop at the top was 1.23%. The DRC deck ran on a sample of 250 windows,
as on every top run. The M6 pads were also measured over the whole GDS
with a short KLayout query, which found no M6 piece taller than 640 nm.

2 Clock insertion
=================

The project's flat clock script, run on this assembly, failed: insertion
was 652.8 ps at SS against 600 ps, and the skew in ``shift`` 119.8 ps against
100 ps. The figures given for R08 in the README had come from R06's
assembly, since the script had not been run again after the slice changed.
Two causes were found in the tree step's log. Each slice pair branch got
one delay buffer of 82 ps where the group lacked 24 ps, so the slices'
registers came 70 ps late. The bottom band's leaf tree had grown a level,
from 120 ps to 142 ps, and as the latest group it set the target for every
other leaf. Run R10 takes both up.
