.. ==========================================================================
.. r19_grade_900_trial.rst -- placed trial of the 900 MHz grade
.. ==========================================================================

=====================================
R19 Placed trial of the 900 MHz grade
=====================================

Release 1.4 gives ``qce_top`` a speed grade (specification, section 9.5),
and ``SPEED_GRADE=900`` sets the core period of both levels' functional
constraints to 1.111 ns, with every other figure as derived for 800 MHz
(35 ps setup uncertainty, 5% OCV, the port budgets in ps). R19 took both
levels of commit a3b3ebb through placement, clock tree and global routing
at that period, with scan flops and clock gates in, and judged them there.
No level was routed in detail or signed off at 900 MHz, and the RTL, the
constraints and the flow scripts are those of the commit.

At global routing both levels meet setup at SS, the slice by +23.6 ps and
the top by +13.7 ps (+12.4 ps by the flow's own judge), with no failing
endpoint and no overflow. Release 1.3 (R18) had +25.4 and +112.8 ps at the
same stage at 800 MHz. The slice's repairs close the shorter period at
about the same slack, while the top loses about 100 ps on its input ports,
whose paths carry hold buffers. At placement the top fails by 32.0 ps on
15 endpoints behind ``cqe_ready``, which the clock tree stage repairs.

1 Runs
======

The runs below used cores 11 to 13 at 3 threads on 2026-12-25, in a clone
of commit a3b3ebb with ``build`` linked to a folder of its own. Each make
call also had ``SPEED_GRADE=900 THREADS=3 PIN_CPUS="taskset -c 11-13"``.
The following commit, e7a2ba8, adds comment lines to the PLL's views and
changes none of their figures, but the top's stamps hold the views'
checksums, so the top's stages run again from it.

=========================================================  ==========  ===========================================
Command                                                    Wall time   Result
=========================================================  ==========  ===========================================
``make slice-grt``                                         63 s        synthesis to global route and its reports
``make slice-cts slice-views-early``                       4 s         tree report, abstract of the placed slice
slice timing models, SS, TT and FF (below)                 19 s        three models from the global route
``make slice-place``                                       8 s         placed DEF, netlist, picture, setup report
``make top-grt TOP_SLICE_VIEWS=build/slice_views_early``   129 s       synthesis to global route and its judge
=========================================================  ==========  ===========================================

The flow writes the slice's timing models only from the routed slice
(``slice-views-final``), and ``slice-views-early`` writes only its abstract.
The three models were therefore written by ``flow/common/write_views.tcl``
through the flow's ``run`` target, as ``slice-views-final`` runs it, with
``VIEW_STAGE=5_1_grt``, ``VIEW_KIND=liberty``, ``VIEW_CORNER`` of ``ss``,
``tt`` and ``ff``, and ``FUNC_SDC`` the slice's functional constraints
without ``set_driving_cell``. Before the tree stage the script estimates
wires from placement, so the top saw the slice through models of its
global-routed database on placement wires. R18's top saw the routed slice.
The abstract of the placed slice is equal to R18's apart from its header
line.

With the default ``TOP_SLICE_VIEWS``, ``make -n top-grt`` planned the
slice's detailed routing, ECO, final stage and views, because the models'
rule depends on the slice's ``6_final.def``. With ``TOP_SLICE_VIEWS``
pointing at the folder of the early views it planned the top's synthesis,
floorplan, placement, tree and global route and nothing of the slice. After
the runs, ``make top-judge-grt slice-grt`` with the same settings started
no stage and printed the top's judge:

.. code-block:: text

   global route: overflow on 0 gcell edges, setup WNS 12.4 ps, hold WNS 14.7 ps

The slice's own judge (``grt_judgement.rpt``) gave ``verdict route``, with
+25.0 ps of setup and +20.0 ps of hold.

The setup figures, classes, port slacks and paths in sections 2 to 4 come
from sessions of the layout tool started through the flow's ``run``
target, with ``QCE_SPEED_GRADE=900`` in the environment (the clock read
back at 1111 ps). Each loads a stage as the flow's report hooks do, reads
the functional constraints again on the built tree and lists the worst
path of every endpoint at SS:

.. code-block:: tcl

   load_design 5_1_grt.odb 5_1_grt.sdc
   set_propagated_clock [all_clocks]
   estimate_parasitics -global_routing
   set ::clock_tree_built 1
   read_sdc $::env(FUNC_SDC)        ;# the top reads $::env(QCE_SDC_FILE)
   set_propagated_clock [all_clocks]
   find_timing_paths -path_delay max -corner slow -sort_by_slack \
     -group_path_count 1000000 -endpoint_path_count 1

The tree stage was read the same way on placement wires, and the placed
stage with ideal clocks on placement wires. R18's databases of the same
stages, copied from its build, were read by the same sessions at 800 MHz.
The slice is judged on its functional constraints, with the scan enable
held low as at sign-off, and its worst slack is the same as on the layout
constraints of the flow's reports. The top's session gives +13.7 ps where
the flow's judge, which reads the constraints saved with the stage, gives
+12.4 ps. Reading them again picks the budgets' reference register anew on
global-route wires.

2 Results by stage
==================

The figures below are at SS for setup, from the sessions of section 1, and
at FF for hold, from the flow's stage reports. R18's come from the same on
its databases. Hold buffers are the cells that the hold repair named.

=====================================  ===================  ===================  ===================  ===================
Figure                                 slice, R18, 800      slice, R19, 900      top, R18, 800        top, R19, 900
=====================================  ===================  ===================  ===================  ===================
setup, placed (ideal clocks)           +45.1 ps             +17.5 ps             +68.0 ps             -32.0 ps, TNS
                                                                                                      -151.5 ps, 15 ends
setup, after the tree                  +29.8 ps             +21.4 ps             +11.2 ps             +3.7 ps
setup, global route                    +25.4 ps             +23.6 ps             +112.8 ps            +13.7 ps
endpoints within 50 ps, global route   70 of 12,743         40 of 12,743         0 of 19,463          235 of 19,463
hold, global route, FF                 +20.0 ps             +19.8 ps             +15.0 ps             +14.7 ps
hold buffers, tree and global route    2,114, 2,442         2,223, 2,518         1,645, 2,672         1,818, 3,285
cells, global route                    18,736               19,093               38,954               38,898
LVT and SLVT cells, global route       702, 177             1,535, 425           1,090, 1,182         1,319, 1,497
cell area, global route                5,517 um2            5,551 um2            5,709 um2            5,658 um2
synthesized cells                      14,547               14,584               28,807               28,729
global route overflow                  0                    0                    0                    0
tightest global route area             95%                  96%                  112%                 114%
wire length, global route              180,543 um           179,516 um           712,136 um           693,958 um
=====================================  ===================  ===================  ===================  ===================

The SLVT share at global route is 2.2% in the slice and 3.8% at the top
(limit 35%). The slice's hold buffers stay near R18's count, while the
top's rise by 613, most of them added in the global route stage's repair.

3 Worst paths by class
======================

Each endpoint is counted once, in the class of its worst path, which is
named by the unit that launches it and the unit that captures it (the
first level of the instance name, a station by its row), by port, by SRAM
pin and by slice pin. No class has a failing endpoint at global route at either grade. The
slice's classes within 50 ps at 900 MHz, and some others, are listed
below.

====================================  ========  ========  =========  =========  ==================================================
Slice class at global route           800 MHz   900 MHz   Endpoints  Within     Worst path at 900 MHz
                                                                     50 ps
====================================  ========  ========  =========  =========  ==================================================
``rst_n`` input                       +68.8     +23.6     184        2          ``rst_n`` to ``u_outq.msix_valid``
``u_outq`` to ``u_outq``              +28.9     +24.9     297        1          ``fetch_rptr[2]`` to ``fetch_out[47]``
``cqe_ready`` input                   +43.5     +30.5     14         6          to ``u_outq.u_cqe_fifo.used[3]``
``fetch_ready`` input                 +26.4     +31.9     14         7          to ``u_outq.fetch_room3``
``scan_out`` output                   +147.1    +31.2     8          2          ``u_outq.u_cqe_fifo.storage[131]``
``u_update`` to SRAM write data       +28.6     +35.0     124        7          ``u_near`` to pointer bank 0 ``wdata_in[32]``
``u_update`` to ``u_cpl``             +30.8     +40.0     943        2          ``u_far`` to ``u_cpl.parked[3]``
``cpl_valid`` input                   +28.1     +43.0     38         6          to ``u_cplq.seen[2][0]``
``u_update`` to ``u_fetch``           +36.5     +43.2     261        1          ``w1_word[2]`` to ``pending[103]``
``u_cplq`` to SRAM read address       none      +43.3     14         1          ``unread[2]`` to pointer bank 1 ``raddr_in[1]``
``db_valid`` input                    none      +43.4     26         2          to ``u_inq.u_sq_queue.used[3]``
``fd_valid`` input                    +86.2     +45.2     7          1          to a fetch-done entry's clock gate
``msix_ready`` input                  +25.4     +46.3     13         2          to ``u_outq.u_msix_fifo.used[3]``
``u_update`` to clock gates           +101.7    +52.9     20         0          ``u_far`` to a park entry's gate
``u_update`` to ``u_outq``            +37.2     +64.1     606        0          ``u_far`` to ``fetch_store[135]``
``u_cpl`` to ``u_outq``               +346.0    +180.6    1,638      0          ``e_cq_tail[8]`` to the entry FIFO
SRAM read data to ``u_update``        +819.4    +701.1    135        0          pointer bank 1 ``rdata_out[0]``
scan shift (SI pins)                  +780.7    +451.3    6,032      0          ``u_cpl.e_marker`` to ``write_ptr[3]``
====================================  ========  ========  =========  =========  ==================================================

A class marked none had no endpoint whose worst path was of that class in
R18. The top's classes within 50 ps, the spine and the launch registers'
wire stages are listed below.

====================================  ========  ========  =========  =========  ==================================================
Top class at global route             800 MHz   900 MHz   Endpoints  Within     Worst path at 900 MHz
                                                                     50 ps
====================================  ========  ========  =========  =========  ==================================================
``cpl_data`` input                    +112.8    +13.7     223        211        ``cpl_data[105]`` to ``u_cpl_ingress`` skid
``cpl_valid`` input                   +144.1    +20.8     2          2          to ``u_cpl_ingress.u_skid.tail_valid``
``db_data`` input                     +119.4    +22.6     48         3          ``db_data[27]`` to ``u_db_ingress`` skid
``msix_ready`` input                  +119.8    +24.0     15         12         to ``u_egress.u_msix_skid.head_data[4]``
``scan_in`` input                     +142.1    +32.6     74         1          ``scan_in[62]`` to ``u_slice_6/scan_in[4]``
``cqe_ready`` input                   +117.8    +33.2     191        5          to ``u_egress.u_cqe_skid.head_data[140]``
``u_merge_buffer`` internal           +188.4    +53.5     804        0          ``entry_is_cq[10]`` to ``launch_data[15]``
``scan_out`` output                   +140.5    +55.4     74         0          ``u_slice_6/scan_out[7]`` to ``scan_out[65]``
station to station                    +282.5    +62.3     1,831      0          station 2 skid ``tail_valid`` to station 3
                                                                                ``u_cqe.side_data[204]``
``fd_data`` input                     +229.9    +73.6     46         0          to ``u_fd_ingress`` skid
``cpl_ready`` output                  +182.9    +74.8     1          0          from ``walks_done``
station to slice                      +129.2    +129.9    2,432      0          station 3 ``u_msix.side_valid[0]`` to
                                                                                ``u_slice_6/msix_ready``
slice to station                      +556.8    +422.3    103        0          ``u_slice_6/db_sq_credit`` to station 3
merge buffer launch to station 3      +426.0    +312.0    34         0          ``launch_data[21]`` to ``slice_db_data[21]``
command launch to station 3           +586.7    +341.2    137        0          ``launch_data[135]`` to ``slice_cmd_data[135]``
completion launch to station 0        +492.9    +354.9    105        0          ``launch_data[57]`` to ``slice_cpl_data[57]``
scan shift (SI pins)                  +658.7    +596.7    8,077      0          station 0 to station 2
====================================  ========  ========  =========  =========  ==================================================

The downward buses' single wire stage from the launch registers to the
stations keeps at least 312.0 ps (design review, row 10). The paths into
the slices' pins keep R18's slack, since the slice's models carry its
repairs at the shorter period, and those out of them lose 134 ps and keep
+422.3 ps.

The worst paths are in ``excerpts/r19_qce_slice_paths.txt`` and
``excerpts/r19_qce_top_paths.txt``. They show the following causes.

- The top's input paths carry hold buffers. The worst ``cpl_data`` path
  has three (111.5 ps of 325.8 ps from the pin to the register), the worst
  ``db_data`` path four (139.5 ps), the worst ``cpl_valid`` path three
  (107.8 ps) and the worst ``msix_ready`` path five (231.9 ps). Each also
  starts from the budgets' reference register at its late arrival
  (584.1 ps) and ends at a register whose early arrival is 496 to 514 ps,
  so the clock takes 70 to 88 ps of each window, most of it the 5% OCV on
  about 550 ps of tree.
- ``db_data`` passes the range and value checks (``OR4``, ``OR5``, ``OR5``,
  ``OA21``) before the skid registers, which the doorbell ingress decodes at
  the pins.
- ``cqe_ready`` and ``msix_ready`` drive the head load enable of their skid
  buffers' data registers (191 and 15 endpoints in their classes). At
  placement the ``cqe_ready`` tree left 15 registers failing by up to
  32.0 ps.
- Station to station is the entry chain's skid ``tail_valid`` in station 2
  driving the select of station 3's side data registers through buffer
  trees with fanouts of 15 to 24.
- In the slice, ``rst_n`` is the worst path of 184 registers, through a
  buffer tree in a window of 326 ps, ``fetch_out`` is built through a carry
  chain from ``fetch_rptr``, and the pointer write data is the one-cycle
  update through its carry chains.

4 Port budgets
==============

The budgets are fixed in ps, so the time left inside each level for a
port's path shrinks by the 139 ps of the period. The window below is the
period less the budget and the 35 ps of uncertainty. The slack is what the
worst path leaves of it at global route. The slice's spine ports have 750 ps
and its scan ports 800 ps, from the top's side.

==============================================  =========  ===============  ================  ================
Port group                                      Budget     Window,          Worst slack,      Worst slack,
                                                           800 and 900      800 MHz           900 MHz
==============================================  =========  ===============  ================  ================
slice ``rst_n`` in                              750 ps     465, 326 ps      +68.8 ps          +23.6 ps
slice ready inputs (``fetch``, ``cqe``,         750 ps     465, 326 ps      +25.4 ps          +30.5 ps
``msix``)                                                                   (``msix_ready``)  (``cqe_ready``)
slice valid inputs (``db``, ``fd``, ``cpl``,    750 ps     465, 326 ps      +28.1 ps          +43.0 ps
``cmd``)                                                                    (``cpl_valid``)   (``cpl_valid``)
slice data inputs                               750 ps     465, 326 ps      +46.6 ps          +59.4 ps
                                                                            (``db_data``)     (``db_data``)
slice valid and data outputs                    750 ps     465, 326 ps      +160.1 ps         +51.0 ps
                                                                            (``err_data``)    (``msix_valid``)
slice credit and ``ready`` outputs              750 ps     465, 326 ps      +134.0 ps         +93.8 ps
                                                                            (``ready``)       (``db_cq_credit``)
slice ``scan_in``, ``scan_out``                 800 ps     415, 276 ps      +222.8, +147.1    +76.1, +31.2
top ``db_data``, ``db_valid``                   450 ps     765, 626 ps      +119.4, +276.8    +22.6, +154.6
top ``fd_data``, ``fd_valid``                   450 ps     765, 626 ps      +229.9, +387.0    +73.6, +219.9
top ``fetch_ready``, ``cqe_ready``,             450 ps     765, 626 ps      +250.8, +117.8,   +152.1, +33.2,
``msix_ready``                                                              +119.8            +24.0
top bottom outputs (``db_ready`` to             500 ps     715, 576 ps      +151.4 ps         +103.2 ps
``msix_data``)                                                              (``fd_ready``)    (``db_ready``)
top ``cpl_data``, ``cpl_valid``                 650 ps     565, 426 ps      +112.8, +144.1    +13.7, +20.8
top ``cpl_ready``                               650 ps     565, 426 ps      +182.9 ps         +74.8 ps
top ``scan_in``, ``scan_out`` (core clock)      500 ps     715, 576 ps      +142.1, +140.5    +32.6, +55.4
top APB inputs, outputs                         4 ns       5,965 ps         +4,033.6,         +4,262.7,
                                                                            +4,757.4          +5,020.7
==============================================  =========  ===============  ================  ================

Every slice input group keeps at least +23.6 ps, and the slice's output
groups lose up to 172 ps (``msix_valid``) but keep +31.2 ps or more. The
top's edge inputs lose 85 to 167 ps, and ``cpl_data``, ``cpl_valid``,
``db_data``, ``msix_ready`` and ``cqe_ready`` keep 13.7 to 33.2 ps
(section 3).

5 Clock tree
============

The slice's clock reports after the tree and at global route give the
following latencies at SS. The skew is the spread of the latencies,
macro clock pins included, and the setup skew is ``report_clock_skew``'s,
with the gates' clock pins and the 35 ps of uncertainty in.

=====================================  ==============  ==============  ==============  ==============
Slice clock at SS                      tree, 800       tree, 900       route, 800      route, 900
=====================================  ==============  ==============  ==============  ==============
earliest register                      143.7 ps        136.2 ps        145.5 ps        136.9 ps
latest pin (context RAM clock)         220.2 ps        222.7 ps        225.0 ps        224.4 ps
spread                                 76.5 ps         86.5 ps         79.5 ps         87.5 ps
setup skew, ``report_clock_skew``      143.3 ps        137.8 ps        146.6 ps        140.2 ps
=====================================  ==============  ==============  ==============  ==============

The top's ``clock_tree.rpt`` after the tree gives each group's register
arrival at SS from ``u_pll/clk_out``, the slices' through their models.

=========================================  ==================  ==================
Top clock at SS, after the tree            R18, 800            R19, 900
=========================================  ==================  ==================
target of the leaf delays                  528.2 ps            535.9 ps
slices' registers                          519.0 to 526.5 ps   529.2 to 536.5 ps
top's groups, mean                         512.4 to 536.5 ps   521.0 to 538.4 ps
top's groups, earliest and latest          509.9, 536.7 ps     516.8, 539.2 ps
reference clock registers                  524.0 ps            544.1 ps
``core_clk_out``                           547.4 ps            558.2 ps
=========================================  ==================  ==================

The target rose by 7.7 ps, with the slices' own insertion (194.8 against
202.5 ps behind their clock pins). The flat insertion and skew are measured
on the routed assembly, so they were not measured here. Taken with R17 and R18's
difference between the target and the flat insertion at sign-off (47.0 and
52.2 ps), the insertion would be about 583 to 588 ps, within the 600 ps
limit. ``core_clk_out`` follows the target by 22.3 ps (R18 19.2 ps). The
clock check's limit for it was 62.5 ps at both grades in commit a3b3ebb,
5% of the 800 MHz period. From the next commits it follows the grade, and
is 55.6 ps at 900 MHz, 5% of 1.111 ns.

6 Changes by class
==================

No class fails at global route, so no change is needed to reach it. In
R18 the figures moved from global route to sign-off by +11.2 ps in the
slice and +2.2 ps at the top, which would leave both levels positive at
900 MHz if the routing behaves alike. That rests on one release and on a
top that saw the slice through early models. The changes below are those
that would buy margin where it is thinnest, with a rough cost. Latencies
are counted against the 14-cycle limit, with the bench's 12 fetch and 11
entry cycles of R18.

=====================================  ========================================================  ==========================================
Class, slack at 900 MHz                Change                                                    Cost
=====================================  ========================================================  ==========================================
top ``cpl_data``, ``cpl_valid``,       RTL, a plain register at the pin ahead of the skid, so    1 cycle on the entry path (11 to 12),
+13.7, +20.8 ps                        that the hold buffers stand on a path without the skid    about 130 flops
                                       select
top ``db_data``, +22.6 ps              RTL, carry the raw bits through the skid and decode       no cycle, about 56 flops (54 bits
                                       behind it, where the path to the merge buffer keeps       in both skid entries instead of 26)
                                       +154.9 ps
top ``msix_ready``, ``cqe_ready``,     RTL, register the ready inputs and give each egress       no cycle on an entry, one entry
+24.0, +33.2 ps                        skid a third entry                                        per stream (about 20, 195 and 85
                                                                                                 flops for MSI-X, entry and fetch)
top input hold buffers (all            flow, the completion and doorbell inputs are repaired     no cells, but flat hold must then be
input classes)                         for hold as if 40 ps early (``clock_balance.tcl``), and   checked on the routed assembly
                                       a smaller allowance removes buffers from the setup paths
top ``scan_in`` to slices, +32.6 ps    floorplan or RTL, a pipeline register per slice chain     1 shift cycle, 64 flops
                                       in the bottom band
top merge buffer, +53.5 ps             none at this margin, since a registered match vector      1 cycle on the fetch path (12 to 13),
                                       would cost a cycle                                        about 20 flops
top station to station, +62.3 ps       RTL, copies of the chain's select register by groups      no cycle, about 8 flops
                                       of side data bits, or placement of stations 2 and 3
slice ``rst_n``, +23.6 ps              RTL, register the reset inside the slice ahead of its     1 cycle of reset release, 1 to 8
                                       tree                                                      flops
slice ``u_outq``, +24.9 ps             RTL, compute the next fetch request's count and address   no cycle with a lookahead register,
                                       a cycle ahead                                             about 50 flops
slice ready inputs, +30.5 ps           RTL, register the ready inputs ahead of the credit        3 flops, and a credit loop 1 cycle
                                       counters                                                  longer, which depth 9 still covers
slice pointer write data, +35.0 ps     RTL, register the write-back and forward to three         no cycle on the outputs, about 64 flops
                                       operations instead of two (specification, section 4.2)    and 150 cells of forwarding
=====================================  ========================================================  ==========================================

The slice's paths through the update pipeline (to ``u_cpl``, ``u_fetch``
and the clock gates) sit at +40.0 to +52.9 ps and would follow the
write-back change. No change is proposed for the SRAM read paths
(+701.1 ps), the spine's launch stages (+312.0 ps or more), the paths
through the slices' pins (+129.9 ps) or the APB and reference clock
domains.

7 What failed and what was not run
==================================

No command failed. The top failed setup at placement (-32.0 ps on 15
``cqe_ready`` endpoints, section 3) and met it from the tree stage on. The
following were not run or not checked at 900 MHz:

- Detailed routing, the ECO stage and the final stage of either level,
  and the sign-off command. No figure is extracted, and DRC, IR drop and
  power are not known at 900 MHz.
- Flat timing across the levels and the clock check, which read the routed
  assembly. The flat insertion of section 5 is an estimate, and the flat
  skew is not known.
- The top on the routed slice's models, and the slice's models on
  global-route wires (``write_views.tcl`` reads placement wires before the
  final stage).
- The ``shift`` mode, hold beyond the stage reports, and the testbench,
  whose latency figures the proposed changes would alter.
