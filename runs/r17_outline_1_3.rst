.. ==========================================================================
.. r17_outline_1_3.rst -- development layouts of the release 1.3 outline
.. ==========================================================================

================================
R17 Release 1.3 outline layouts
================================

Release 1.3 keeps release 1.2's RTL and takes a smaller outline: the slice
derived again from its gated scan netlist at 54% starting utilization, and
the die that follows with release 1.2's spine, bands and channels
(specification, sections 6.1 and 6.2). R17 is the series of development
layouts in the working build that found the floorplan, fixed what it broke
and ended in the sign-off runs that wrote ``runs/signoff.csv``. Each layout
ran at 8 threads from the RTL or the stage that changed. The layouts take
about 1.5 minutes for the slice and 2 to 2.5 minutes for the top.

1 Layouts
=========

The layouts in order, with what each showed and what was done about it, are
as follows. Setup is at SS and hold at FF, from the flow's extracted
timing unless the stage says otherwise.

===  ===============================  ==========================================  ===============================================
No.  Layout                           Result                                      Decision
===  ===============================  ==========================================  ===============================================
1    slice, 94.446 x 91.8 um          starting utilization 54.0%, placed 56.6%,   trace the hold buffers (section 2)
                                      63.4% by sign-off's definition; 6,346
                                      hold buffers; setup +31.8, hold +15.8 ps
2    top, first global route          overflow on 1 M2 edge by one track,         stopped before detailed routing
                                      setup +34.2 ps
3    slice, chains gate by gate       2,442 hold buffers; setup +34.2,            kept
                                      hold +13.7 ps; cell area 5,839 to
                                      5,517 um2
4    top, with the slice of 3         no overflow, routed; 123 feed points,       bumps snapped between straps (section 4)
                                      17 bumps with one
5    top, bumps snapped, scan pins    overflow on 4 M6 edges by one track         M6 and M7 not derated (section 3)
     out of the keep-out
6    top, M6 and M7 not derated       no overflow, routed; flat setup +39.1,      bottom band leaves split (section 5)
                                      hold +11.9 ps; insertion 662.0 ps at SS
                                      (limit 600), shift skew 108.9 ps (100):
                                      FAIL
7    top, band leaves of at most      target 528.2 ps, insertion 575.2 ps,        sign-off started
     560, trunk-size first buffer     skew 52.9 ps
8    top sign-off of 7, partial       electrical FAIL: ``apb_paddr[1:0]`` meet    stopped; port buffers kept (section 6)
                                      an OR gate with no buffer
9    top, port buffers kept           no overflow, routed; flat setup +39.2,      sign-off with ``--record``
                                      hold +14.5 ps
===  ===============================  ==========================================  ===============================================

2 Slice outline
===============

The slice's core lost 279 sites (15.066 um) of width. The floorplan check on
layout 3 reads as follows.

.. code-block:: text

   pass  starting utilization 54.0% (cells 3096 um2 over rows 5732 um2; target 54%)
   info  placed utilization 56.6% by the plan's definition, 63.4% by sign-off's (cells, taps and macros over the core)
   pass  die 94.446 x 91.800 um as configured
   pass  chain 0: 755 flops, clocks clk (mapped to clk)

The row in ``tb/pending`` that listed the starting utilization was removed
with the new outline, and the check then fails nothing and lists nothing.

3 Hold buffers of the slice
===========================

The project's hold trace (``scripts/hold_trace.tcl`` and ``.py``, ``make
slice-hold-trace``) was run on release 1.1's and release 1.2's routed slices
and on layouts 1 and 3. It charges each hold buffer to the endpoint behind
it with the worst hold slack at FF and reads that endpoint's launch and
capture clock branches. In release 1.2, 4,541 of the 6,098 buffers stood on
scan inputs whose shift path crossed from one bank gate to another, since
stitching by place alone made 4,829 of the 6,032 shift paths cross gates.
Such a pair shares only the tree above the gates, and its median skew was
19.9 ps against 10.8 ps under one gate. The tree was balanced through the
gates on average (89.6 ps for free and 89.5 ps for gated flops at FF), and
the gates' placement played a minor part. Stitching gate by gate
(``flow/common/scan_stitch.tcl``) left 71 shift paths across gates, with
gate runs of 5 to 23 a chain, and the chains stayed at 8 x 755 flops.

.. code-block:: text

   hold buffers                     2442
   Hold buffers by endpoint kind (slack without the buffers and register-to-register skew at the fast corner, ps)
   kind           buffers  endpoints  slack min  median   max  skew min  median   max
   scan input SI     1008       1001      -17.0    17.1  27.5       9.1    10.8  29.3
   SRAM input         750        223      -34.3   -13.8  45.0      37.4    45.9  50.7
   functional D       684        363      -20.6    -4.8  31.5      19.8    24.3  25.9

The trace fails on a database without hold buffers (``FLW-0992`` on release
1.2's ``3_place.odb``), on a database that cannot be read (``FLW-0991``) and
on fewer buffers than the least expected (``--min-buffers 3000`` on release
1.1's slice).

4 Global routing of the top
===========================

Layout 2 overflowed on one M2 edge and layout 5 on four M6 edges, each by
one track over the derated capacity with free tracks left. The M6 edges lie
in the spine on the rows of the M8 straps, where every M5 to M8 via stack
leaves an M6 pad 0.454 um tall every 2.16 um beside the M6 strap pair below
it. Layout 4, between them, had none. M6 and M7 hold no cell pins, so their
5% derating was taken off (``flow/qce_top/fastroute.tcl``), and every later
layout routed globally without overflow.

.. code-block:: text

   layout 5  global route: overflow on 4 gcell edges, setup WNS 48.4 ps, hold WNS 15.0 ps
   layout 9  global route: overflow on 0 gcell edges, setup WNS 111.8 ps, hold WNS 15.0 ps

5 Bumps
=======

The bump columns stood at a sixth of the die's width (37.962 um), which on
the 227.772 um die put three columns beside an M9 strap of the other net:
17 of the 68 core bumps covered one strap of their net, and the top had 123
feed points. Each column now stands midway between a ``VDD`` and a ``VSS``
strap nearest its place (x = 17.12, 56.0, 94.88, 133.76, 172.64 and
207.2 um), every bump covers two straps, and the top has 140 feed points as
in release 1.2. The bump script stops on a bump with fewer than two points,
and did so on the unsnapped array:

.. code-block:: text

   [ERROR FLW-0932] VSS bump at (170.829 59.670) covers 1 M9 straps of its net, fewer than two

6 Clock insertion and port buffers
==================================

On the narrower die the bottom band held 1,358 core clock registers, and
the half of the band right of the die's middle held 962 of them. Its leaf
tree came out a level deeper and set the balance target at 573.4 ps, every
other group was delayed to it, and layout 6 failed the clock script:

.. code-block:: text

   CLOCK func  slow 55999 clock pins, insertion 662.0 ps (at most 600), skew 64.0 ps (at most 100)  FAIL
   CLOCK shift slow 56040 clock pins, insertion 662.0 ps (at most 600), skew 108.9 ps (at most 100)  FAIL

Three trials in a side build judged the change at the tree builder's
estimate: halves at the registers' median x (two leaves of 679) gave a
target of 548.0 ps, leaves of at most 560 (three of about 453) 550.9 ps,
and the same with each band leaf's first buffer a BUFx16f, which drives the
long wire from the tap of row 0 down to the band, 528.2 ps (release 1.2:
529.3 ps). The last was taken. Its sign-off run then failed sign-off's port
buffer check, since the repair after the tree had removed the input buffers
of ``apb_paddr[1:0]``, and the repair now keeps every buffer or inverter on
a signal port's net (714 cells).

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[1]

7 Power recovery
================

Power recovery is left out at both levels from release 1.3 (specification,
section 8.2.1). The slice's routed setup slack in the flow was 34.2 ps, so
a recovery that keeps 40 ps at sign-off has nothing to take. At the top it
was run in a side build on layout 9 with recovery switched on. At a flow
margin of 45 ps it failed:

.. code-block:: text

   [INFO FLW-0981] ECO: round 4: 0 cells changed or added, 0 nets routed again
   [ERROR FLW-0983] ECO: timing or limits still missed after 3 rounds

At 50 ps it resized 4,073 cells and routed 4,152 nets again. Sign-off's
power and slack groups on that layout gave 58.167 mW against 58.233 mW
without recovery (the top's own cells 12.892 against 12.958 mW, 0.11% of
the top) and setup slack at SS of +41.9 ps against +115.0 ps.

8 Sign-off runs
===============

The sign-off command ran with ``--record`` on layouts 3 and 9 in the working
build, and both levels gave SIGNOFF PASS (the record group compares
nothing in a recording run):

.. code-block:: text

   SIGNOFF PASS qce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qce_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The same figures stand in ``runs/signoff.csv`` at commit f5d99c4, from
which the release run R18 was made. A first recording attempt combined
``--record`` with ``--release``, which the command refuses ("CI and
releases compare figures with the record; write it in a run of your own").
The project's checks on layout 9 passed: flat timing setup +39.2 ps and hold
+14.5 ps, clock insertion 580.4 ps at SS, skew 54.0 ps in ``func`` and
81.3 ps in ``shift``, ``core_clk_out`` 23.4 ps after the port registers'
mean at SS, spares within 25.6 um at the top and 22.0 um in the slice, and
the IR drop summed per rail at most 0.76%.

9 Not checked
=============

The side build's trials of the clock leaves were judged at the tree
builder's estimate and by the clock script on one layout; the two trials
that were not taken were not routed. The recovery trial at 50 ps ran only
sign-off's power and slack groups.
