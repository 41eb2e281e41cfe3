.. ==========================================================================
.. specification.rst -- design, floorplan, clocking and budgets
.. ==========================================================================

===========================
Binturong-QCE specification
===========================

1 Design
========

Binturong-QCE is the doorbell and queue-context engine of an NVMe SSD
controller. It keeps the submission queue (SQ) and completion queue (CQ)
state of one physical and 63 virtual functions with 32 queue pairs each,
2,048 queue pairs in all. Doorbell writes from the PCIe transaction layer and
fetch-done reports from the fetch engine enter at the bottom edge, and
back-end completions enter at the top edge. The engine returns SQ fetch
requests, completion queue entries with their phase tag and MSI-X requests,
which leave at the bottom edge. Firmware programs the queue contexts over
APB.

The design is built in ASAP7 and runs at 800 MHz from an integrated PLL.
Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
The engine has two levels. The hardened slice ``qce_slice`` holds 256 queue
pairs and is placed eight times, as ``u_slice_0`` to ``u_slice_7``. The top
level ``qce_top`` holds the doorbell ingress and merge buffer, the spine that
connects the slices, the return network, the egress registers, the APB block,
the clock and reset logic and the PLL black box ``qce_pll`` (instance
``u_pll``).

The ports, payload formats, registers, ordering rules and resets are defined
in the Binturong-QCE interface specification, which is called the interface
specification below. This document gives the structure behind them and the
physical plan.

2 Queue numbering
=================

The slice and local index of a queue pair are taken from its 11-bit ``qid``
as given in the interface specification, section 2. The slice number is the
exclusive OR of the low three bits of the queue pair and of the function, so
that the common traffic patterns spread evenly over the slices. The 32 queue
pairs of one function fall four to each slice, so one busy function uses all
eight slices. Queue pair *n* of the 64 functions falls eight to each slice, so
63 virtual functions with one I/O queue each also use all eight slices.

The local index ``qid[10:3]`` is unique within a slice, and the spine adds
the slice number back on every returned item.

3 Units
=======

3.1 Top level
-------------

The top level contains the following units.

=====================  ==================================================================
Unit                   Function
=====================  ==================================================================
Doorbell ingress       Skid buffer at the ``db_`` pins, decode of function, offset and
                       value, and the range and value checks of the interface
                       specification, section 4.1.
Merge buffer           16 entries keyed by queue pair and doorbell, each holding a newer
                       and an older value, with the outcomes of the interface
                       specification, section 6.4. It drains oldest first, one entry per
                       cycle, when the target slice has a credit for that doorbell type.
Fetch-done ingress     Skid buffer at the ``fd_`` pins and routing by ``qid``.
Completion ingress     Skid buffer at the ``cpl_`` pins in the top band and routing by
                       ``qid``.
Spine                  Four stations, one for each slice row. Each station registers the
                       broadcast buses toward its two slices, with one valid for each
                       slice, and registers the return streams, credits and error
                       reports of its two slices. It adds the slice number to every item
                       that it takes from a slice.
Return network         Three chains (fetch requests, completion entries, MSI-X requests)
                       that merge the slices' outputs station by station (section 5.2).
Egress                 Output registers at the bottom edge. An MSI-X request is released
                       only after its entry has been accepted at ``cqe_``, by a count
                       for each slice of accepted entries with the interrupt flag,
                       which each MSI-X release decrements. Each slice has a 4-entry
                       MSI-X buffer at the egress, and releases take turns among the
                       slices that have an accepted entry, so a request still waiting
                       for its entry never holds back another slice's requests.
APB block              APB3 slave in the APB domain with the registers of the interface
                       specification, section 5. Context commands cross to the core
                       domain by a four-phase request and acknowledge handshake with held
                       data.
Command tracker        Core-domain side of a context command. It launches the command to
                       its slice and reports it done once the slice's three markers have
                       reached the egress registers.
Error collector        Gathers the drops logged by the ingress and by every slice into the
                       ``ERR`` flags and ``ERR_QID``, and carries them to the APB domain.
Clocking and reset     PLL integration, the PLL control sequencer, reset and lock
                       synchronizers, test-mode controls and the ``core_clk_out`` tap.
=====================  ==================================================================

3.2 Slice
---------

A slice contains the following units.

=====================  ==================================================================
Unit                   Function
=====================  ==================================================================
Input queues           Separate queues for SQ tail doorbells, CQ head doorbells,
                       fetch-done reports and completions, each returning a credit to
                       the spine when an entry leaves, and a register for the one
                       context command at a time. Depths are in ``qce_pkg``.
Update arbiter         Round robin over the input queues, the park FIFO's replay and the
                       fetch scheduler, one operation per cycle.
Context RAM            ``qce_ctx_ram``, one fakeram_256x128 single-port macro holding the
                       context word of each queue pair.
Pointer RAM            ``qce_ptr_ram``, two fakeregfile_128x64 two-port macros selected by
                       bit 0 of the local index, holding the pointer word of each queue
                       pair.
Update pipeline        Reads both RAMs, registers the read data, computes the update in
                       one cycle and writes the pointer word back, with forwarding
                       (section 4).
Fetch scheduler        256-bit pending map of queues whose fetch pointer trails the tail,
                       and the hold register for the second request of a wrapped range.
Completion path        Full check, entry build with phase tag, SQ head, host address and
                       interrupt flag, the 256-bit blocked map and the park FIFO.
Output queues          Completion FIFO of depth ``CPL_FIFO_DEPTH``, fetch request FIFO and
                       MSI-X FIFO, each driving a registered slice output.
Reset walk             Writes the initial context and pointer words to all 256 entries
                       after core reset and then raises ``ready``.
Error output           One registered report of a logged drop per cycle on ``err_``.
=====================  ==================================================================

4 Update pipeline
=================

4.1 Stages
----------

Every operation of a slice passes the same pipeline. An operation is a
doorbell, a fetch-done report, a completion, a replayed completion, a context
command, a fetch scheduler request or a reset walk step. The stages are as
follows.

=====  ===============  ==================================================================
Edge   Stage            Work
=====  ===============  ==================================================================
1      arbitration      One operation is granted, and both RAMs capture its local index
                        as their address.
2      RAM read         The context word and the pointer word are captured in read data
                        registers.
3      update           Checks and the new pointer word, which is written back at this
                        edge. A fetch request is written into the fetch FIFO, and a
                        squashed completion into the park FIFO.
4      entry build      Completions only. The entry is written into the completion FIFO
                        and its MSI-X request into the MSI-X FIFO.
=====  ===============  ==================================================================

The head of each output FIFO is the slice's output register for that stream.

The context RAM has a single port. A context write command writes the context
word at its arbitration edge in place of a read, since it does not need the
old word. Every later operation then reads the new context, so no context
forwarding is needed. Every other operation only reads the context RAM.

4.2 Forwarding
--------------

The pointer word is read at the arbitration edge and written back at the
update edge, two edges later. Every result
is forwarded to each later operation on the same local index that read the
pointer RAM before the write became visible at the read port. With the write
port capturing at the update edge, these are the two operations behind it, the
second of which reads at the same edge as the write and is taken to see the
old word whatever the macro model does. If the write-back is registered
instead, the window grows to three operations. The youngest matching result
wins. Forwarding covers the whole pointer word, so a completion always carries
the SQ head as the last fetch-done report left it.

4.3 Doorbells, fetch-done reports and fetch requests
----------------------------------------------------

The update applies the rules of the interface specification, section 6.1. A
merged doorbell applies its newer value if that is valid and otherwise its
older value, and logs the value that is not applied.

An SQ tail doorbell that moves the tail away from the fetch pointer issues a
fetch request in its own update when the fetch FIFO has a free slot, and sets
the queue's pending bit otherwise. A range that wraps past the end of the
queue is split in the same update. The first request covers the entries up to
the end of the queue and is written at the update edge, and the second, from
index 0, waits one cycle in the hold register, because the FIFO takes one
write per cycle. A split range therefore needs two free slots. An operation
whose own request meets the hold register's write in the same cycle sets its
pending bit instead.

The fetch scheduler picks pending queues in round robin and enters them in
the arbiter as operations of their own, granted only while two fetch FIFO
slots are free. Each such operation requests everything from the fetch
pointer to the tail as it stands at its update and clears the pending bit.
Because every request starts at the single fetch pointer, the requests of one
queue leave in index order.

A fetch-done report advances the SQ head. SQ tail doorbells, CQ head
doorbells and fetch-done reports never wait for output space.

4.4 Completions, squash, park and replay
----------------------------------------

A completion is granted only while the completion FIFO and the MSI-X FIFO
each have a free slot for it. The slots are reserved at the grant and
released again if the completion is squashed.

The update checks the CQ for full as the interface specification, section 6.1
gives. If the CQ is not full, the entry is built with the stored phase, the
SQ head, the host address (CQ base plus 16 times the tail) and the interrupt
flag (``IEN``), and the tail and phase are updated. A completion to a full CQ
is squashed at the update and its CQ is marked in the blocked map. Every later
completion to that CQ that is already in the pipeline is squashed as well,
and so is every completion that reaches the update while the CQ is marked.
The squashed completions are written into the park FIFO in arrival order.
Completions to other queues go on.

Once a CQ head doorbell to the blocked CQ has passed its update, the parked
completions replay in order through the arbiter. The park
FIFO keeps a replay pointer apart from its head, and a replayed completion is
removed only at its update. When a replayed completion finds the CQ still
full, it and the replays behind it are squashed, the replay pointer returns
to the head, and the CQ waits for its next CQ head doorbell. A context write
to the blocked queue pair drops its parked completions, each logged as
``REPLAY_DROP``, before its markers leave, so that no completion of a deleted
queue reaches a queue created in its place. A replayed completion to a queue
that is now disabled is dropped the same way. The blocked bit is cleared when the last parked
completion of its CQ has been written or dropped.

The park FIFO has 8 entries and holds the completions of one CQ at a time.
A squashed completion that it cannot take, because it is full or holds
another CQ's completions, is not parked. The completion input queue is
rewound to it, so that it stays in the queue with every completion behind
it, and the slice holds the queue's grants. The hold ends when a parked
completion leaves the park, or when a CQ head doorbell or context command to
the held completion's own queue pair passes the update. The held completion
is then granted again and is written, parked or held once more as its CQ and
the park then allow. A completion to a second full CQ therefore waits only
for its own host. Entries of the input queue are freed only at their update,
so a rewind loses nothing. While a hold lasts, the slice's completion credits
can run out, and ``cpl_ready`` then falls as the interface specification,
section 6.5 gives. CQ head doorbells keep flowing, so the host of the held
completion's CQ can always end the hold.

A completion held this way can wait through context writes to its own queue
pair. Each waiting completion therefore counts, up to two, the writes to its
queue pair that pass it. While it waits in the spine's skid buffer for a
slice credit, the spine counts each write launched to that slice and queue
pair, and hands the count to the slice in the top two bits of the completion
input. In the slice's input queue, a write counts for each entry that was in
the queue when the write arrived, or entered it in that cycle, once the
write is applied at the update.
Writes and completions take the same number of stages from their launch
registers to the slice, so each write is counted exactly once. A completion
that reaches the update with a count of two is dropped and logged as
``CPL_DISABLED``. With a count of one it meets the context of the one write
that passed it, which the interface specification, section 6.6 allows.

4.5 Context commands and markers
--------------------------------

A context command is granted only while each of the three output FIFOs has a
free slot for its marker. A write command writes the context word
(section 4.1) and, at its update, the initial pointer word (every pointer 0,
phase 1), and it drops the parked completions of that queue pair. A read
command captures
both words. Its markers enter the three output FIFOs behind every item issued
before it, the entry-stream marker of a read carrying both words. The
command tracker reports the command done once all three markers have reached
the egress registers, which means that every earlier item of that slice has
been accepted at the ports. The markers are removed at the egress.

4.6 Reset walk
--------------

After core reset is released, each slice steps its local index from 0 to 255
through the pipeline, writing the context word 0 (``EN`` = 0) and the initial
pointer word into each entry, one entry per cycle. The slice raises ``ready``
after the last write, and the top opens its input ports once every slice is
ready (interface specification, section 7.2).

5 Latency and throughput
========================

5.1 Latency
-----------

Latency is counted in edges of ``core_clk`` at which the item is registered.
The first is the transfer edge at the input port, and the item leaves at the
edge after it reaches the egress register, so the number of listed stages is
the number of cycles from transfer to transfer. The broadcast buses toward
the slices have no register between the launch register and the station of
the target row, a single wire stage of up to about 420 um (estimate, to be
confirmed at placement). The worst slice is in row 3, whose items pass the most return
stages. The stages are as follows.

=====  ===================================  ===================================
Edge   Doorbell to fetch request            Completion to entry
=====  ===================================  ===================================
1      doorbell ingress                     completion ingress
2      merge buffer write                   launch
3      merge buffer read and launch         station of row 3
4      station of row 3                     slice input
5      slice input                          arbitration and RAM address
6      arbitration and RAM address          RAM read
7      RAM read                             update
8      update and request build             entry build into the FIFO
9      slice output                         slice output
10     return register of station 3         return register of station 3
11     chain register of station 2          chain register of station 2
12     egress                               egress
=====  ===================================  ===================================

The latencies without contention are given below against the specification's
limit of 14 cycles.

==============================================  ======  =====
Path (slice in row 3)                           Cycles  Limit
==============================================  ======  =====
doorbell to fetch request                       12      14
doorbell to second request of a wrapped range   13      14
completion to entry                             12      14
==============================================  ======  =====

Items of slices in rows 1 and 0 skip the chain register of station 2 and
take one cycle less. The distance to the target row does not change the
count, because each broadcast bus reaches every station in one wire stage.

5.2 Throughput
--------------

Each slice applies one operation per cycle, and the engine accepts one
doorbell, one fetch-done report and one completion per cycle at its ports.
Spread over eight slices, the average load of a slice is well below one
operation per cycle. Traffic aimed at one slice is limited by that slice.
Fetch-done reports into one slice are limited to about 4 in 7 cycles by the
depth of their queue.

The slice input queues (8 doorbells of each type, 4 fetch-done reports and 8
completions, from ``qce_pkg``) are the spine's initial credits. A credit
returns through the slice's credit output and the station to the launch
register, about 7 cycles (estimate), so doorbells and completions can reach
one slice at one per cycle. A doorbell or report credit leaves at the
arbiter's grant, and a completion credit at the completion's update, since
its entry is freed only there (section 4.4).

The return network merges the two slices of each station into the chain from
above by weighted round robin, so that under saturation every slice gets one
eighth of each output port. The weights are as follows.

=========  ======================  ==========================
Station    Weight of each slice    Weight of the chain above
=========  ======================  ==========================
3          1                       none
2          1                       2
1          1                       4
0          1                       6
=========  ======================  ==========================

Each station registers its two slices' outputs, the chain of stations 3 and 2
is registered again at station 2, and the chain of stations 1 and 0 is
registered at the egress. Every return register is a two-entry skid buffer, so
that ready is registered like valid and data.

5.3 Completion FIFO depth
-------------------------

The completion FIFO sustains one completion per cycle into one slice only if
its depth covers the FIFO's credit loop, from a grant to the freed slot seen
again by the arbiter, which is about 6 cycles (estimate, to be counted in the
RTL). ``CPL_FIFO_DEPTH`` is the slice's sizing parameter. It was planned
at 8 and set at the first synthesis to 9, the depth within 4 to 16 that
brought the ungated slice nearest its first estimate of 22,000 cells
(21,973) among the depths not below the credit loop. It stays 9. The clock
gates of release 1.2 then took the slice to 14,547 cells, and the planned
sizes in section 13 are now those of the gated design at this depth.
The fetch request FIFO and the park FIFO have depths of their own in
``qce_pkg``. A fetch FIFO that is full costs only latency, because the
request waits in the pending map.

6 Floorplan
===========

6.1 Slice
---------

The slice outline is derived from the cell area of its scan netlist at a
starting utilization of 54%. The starting utilization is the standard-cell
area of the scan netlist over the row area outside the macros and their
halos, measured by the project's own script. The outline was first fixed at
RTL freeze and was derived again for release 1.3 from the gated scan
netlist of release 1.2 (section 11.1), whose RTL release 1.3 keeps.

=====================================  ==================  ===================================
Quantity                               Value               Derivation
=====================================  ==================  ===================================
cell area of the scan netlist          3,096 um2           measured after the scan swap
row area outside macros and halos      5,732 um2           cell area at 54.0%
context RAM (fakeram_256x128)          1,404 um2           16.72 x 84.0 um
pointer RAMs (2 x fakeregfile_128x64)  562 um2             2 x 8.36 x 33.6 um
core                                   92.286 x 89.64 um   1,709 sites by 332 rows
slice outline                          94.446 x 91.8 um    core and a 1.08 um margin all round
die area                               8,670 um2           limit 8,560 to 8,790 um2
=====================================  ==================  ===================================

The core keeps the kit's row height of 0.27 um and site width of 0.054 um,
the 1.08 um margin (4 rows, 20 sites) on every side and the height of
release 1.2, which the context RAM with its halos sets. The macros stand at
the outer edge, so every one of the 332 rows reaches the spine-side edge and
each site of width adds 4.84 um2 of rows. At 54% the cells need 5,733 um2 of
rows. Release 1.2's core of 1,988 sites held 7,082 um2, and 279 sites fewer
(15.066 um) leave 5,732 um2. The outline of release 1.0 to 1.2 was
109.512 x 91.8 um (10,053 um2), derived from the 3,824 um2 scan netlist of
the ungated RTL.

The utilization of the release 1.3 slice then reads as follows.

===============================================  =========  ======
Definition                                       Floorplan  Placed
===============================================  =========  ======
cells over rows outside macros and halos         54.0%      56.6%
cells, taps and macros over the core (sign-off)             63.4%
===============================================  =========  ======

The sign-off figure counts macros and taps over the whole core, so on the
placed slice it reads about 9 points above the starting utilization. The
README gives both.

Inside a slice, the context RAM stands upright at the outer edge, the two
pointer macros stand in a second column with their pins toward the update
pipeline, and the logic lies between them and the ports on the spine-side
edge. The macros' pins are on M4 at their left edge in R0, so in the slice's
own frame, whose ports face right, the macros are placed in MY. No macro is
rotated by 90 degrees.

The slice's ports all lie on its spine-side edge, with ``clk`` at its middle.
Its 645 pins are counted below from the interface specification, section 9.

================================================  ======  =======
Group                                             Inputs  Outputs
================================================  ======  =======
doorbell, fetch-done, completion and command      300
buses with their valids
credit returns and ``ready``                              5
fetch, entry and MSI-X streams with handshakes    3       306
error reports                                             12
clock, reset and scan                             11      8
total                                             314     331
================================================  ======  =======

At one pin every four tracks on M4 and M6 the edge holds about 9 pins per um,
so the pins fill about 70 um of the 92 um edge (estimate). The edge is the
slice's height, which release 1.3 keeps, so the pins stand as in release 1.2.

6.2 Die
-------

Four mirrored pairs of slices flank a vertical spine. Rows are numbered 0
(bottom) to 3. Slice ``2r`` is on the left of row *r* in orientation R0 and
slice ``2r+1`` is on the right in MY, so that every slice has its ports on the
edge that faces the spine. A bottom band holds the PLL, the doorbell,
fetch-done and egress logic and the merge buffer. A top band holds the
completion ingress, the command tracker, the error collector and the APB
block. The die is derived from the slice outline as follows.

=============  ==========  ===============================================================
Part           Size        Derivation
=============  ==========  ===============================================================
bottom band    71.04 um    60 um PLL, 10 um keep-out and about 1 um, on the grid below
row pitch      99.264 um   91.8 um slice and 7.464 um channel (12 um at most), on the grid
slice rows     389.592 um  3 x 99.264 um + 91.8 um
top band       16.728 um   at least 16 um, up to a whole number of cell rows
height         477.36 um   1,768 rows of 0.27 um
slice columns  188.892 um  2 x 94.446 um
spine          38.88 um    wiring across the spine beside row 0 (below)
width          227.772 um  no side margin, as the slices have no pins on their outer edges
=============  ==========  ===============================================================

The die is 227.772 x 477.36 um (108,729 um2, limit 110,000 um2), a ratio of
2.10. Rows of cells fill it from edge to edge, 4,218 sites wide. Release 1.3
keeps the heights, the spine and the bands of release 1.2, whose die was
257.904 x 477.36 um (123,113 um2), and takes 15.066 um out of each slice
column. The right-hand slices stand at x = 133.326 um.

Every vertical offset of a slice (the bottom band and the row pitch) is a
multiple of 0.192 um, the least common multiple of the M4 pitch (48 nm) and
the M6 pitch (64 nm). The slices' pins on M4 and M6 then lie on the top's
tracks in both orientations. With offsets off this grid the router stopped
on slice pins that were off its M6 tracks. The slices' height and pins are
those of release 1.2, so the offsets stay.

The spine carries about 330 broadcast bits (the slice input buses with their
valids) and about 320 return bits (one chain of each stream) past each row,
and the wires between each station and the 645 pins of both its slices.
Beside row 0 about 3,040 nets cross the spine. A 30.24 um spine overflowed
at global routing, on 281 to 366 gcell edges, and the spine was widened to
38.88 um. Its width offers about 2,500 vertical tracks on M3, M5 and M7. The
broadcast wire stage from the bottom band to the station of row 3 is about
420 um long (estimate). None of this depends on the slices' width. At the
width of release 1.3 the top's global route ends without overflow, with its
tightest area at 112% of what detailed routing can fill and 0.7% of the die
above 100%, once M6 and M7 are no longer derated in global routing (design
review, row 51). With M6 derated by 5%, as before, two of three layouts
ended with one track too many on 1 to 4 gcell edges, on the rows where every
M8 strap's via stacks leave M6 pads.

The top's own cells (5,711 um2 placed) lie mostly in the spine (4,611 um2,
about a quarter of its 18,560 um2). The bottom band holds 1,029 um2 of cells
on the 11,281 um2 of rows right of the PLL's keep-out (9%), and the top band
71 um2 on 3,810 um2, so the narrower bands have room to spare.

6.3 PLL corner
--------------

The PLL sits in the bottom-left corner, beside the reference bump, with its
pins on its right edge facing the bottom band. Its 10 um keep-out holds no
cells, and no M1 to M4 wire crosses the PLL, whose LEF obstructs those layers
over the whole body. ``ref_clk`` and ``rst_n`` enter on the bottom edge next
to the PLL. The core clock leaves the PLL's right edge into the clock trunk
(section 9.4).

6.4 Top-level pins
------------------

The bottom edge holds 675 signal pins (the ``db_``, ``fd_``, ``fetch_``,
``cqe_`` and ``msix_`` streams, the 74 scan chains each way, ``ref_clk``,
``rst_n``, ``core_clk_out``, ``test_mode`` and ``scan_en``), in regions from
60.5 um to 222 um, right of the PLL. The top edge holds the ``cpl_`` and
``apb_`` ports, 214 pins, in regions from 65 um to 195 um. Both sets of
regions stand in the same order as in release 1.2, and the regions right of
the scan group moved about 15 um to the left with the spine. The scan group
keeps out of the PLL's keep-out, which ends at 70 um, and takes 18 um
(150 pins need 14.4 um at two tracks apart). The pin placer puts every signal pin on M5, at least two tracks
apart, and packs each group from one end of its region. The bottom edge's
pins then span 65.8 to 152.4 um (7.8 per um on average, 9.6 in the densest
5 um), and the top edge's 65.1 to 163.9 um (9.6 per um in the densest 5 um).
M5 has 20.8 tracks per um, so a pin takes at most one track in two. The
first estimate, at two tracks per pin on M5 and M7, was about 40 um of the
bottom edge.

7 Layers
========

The routing layers of each level are as follows.

=======  ==========  =========  ==================================================
Layer    Direction   Pitch      Use
=======  ==========  =========  ==================================================
M1       vertical    36 nm      slice and top signals, standard-cell rails
M2       horizontal  36 nm      slice and top signals, standard-cell rails
M3       vertical    36 nm      slice and top signals
M4       horizontal  48 nm      slice and top signals, macro pins, PLL signal pins
M5       vertical    48 nm      slice and top signals, straps, PLL supply pins
M6       horizontal  64 nm      slice and top signals, slice supply straps and pins
M7       vertical    64 nm      top signals crossing the slices, via landings
M8       horizontal  80 nm      power only
M9       vertical    80 nm      power only, bumps
=======  ==========  =========  ==================================================

Slices route signals on M1 to M6 and the top on M1 to M7, so the top-level
buses can cross the slices on M7. No M1 to M4 wire crosses the PLL.

8 Power, power grid and IR drop
===============================

8.1 Power on the workload
-------------------------

Power is the sign-off command's figure in mode ``func`` on the testbench's
run ``test=workload``, over the whole run, at the typical corner, with
extracted parasitics. The top's figure holds each slice's own signed-off
power, the PLL's assumed 1.4 mW and the memories' assumed figures (section
8.3). The specification's limits are 11.0 mW for a slice and 101.0 mW for the
top, at least 10% below release 1.1.

Release 1.1 was laid out again from the folded sources, with release 1.1's
change in the RTL, and the power group alone was run on it (run R15). The
slice's database is equal to that of release 1.1, and the top's own figure
is its run without the slices, since the sign-off command adds a slice's
power only from a whole slice run that passes. The figures by group are as
follows (mW).

==============  =========  ==============  ========================
Group           Slice      Top, own cells  Top with eight slices
==============  =========  ==============  ========================
sequential      5.72       7.64            53.40
clock tree      2.25       3.78            21.79
combinational   0.19       1.07            2.60
macros          4.12       1.40            34.35
total           12.28      13.90           112.12
internal        7.01       9.13
switching       1.77       3.35
leakage         0.39       0.02
==============  =========  ==============  ========================

The macro group holds 3.10 mW per slice and the PLL's 1.4 mW that the
specification assumes, 26.2 mW of the top's figure that no change in the
design can move. The power by unit, summed from the sign-off command's
instance report by the project's own script, is as follows (mW). Synthesis
flattens the logic, so gates with generated names and the layout's repair
buffers have no unit.

=====================  =====  ===========================  =====
Slice unit             mW     Top unit                     mW
=====================  =====  ===========================  =====
``u_outq``             2.46   ``gen_station[0..7]``        4.35
clock tree             2.24   clock tree                   3.54
``u_cpl``              0.93   ``u_egress``                 1.37
``u_cplq``             0.81   ``u_merge_buffer``           0.91
``u_inq``              0.74   flattened logic              0.74
``u_ptr_ram``          0.67   timing repair buffers        0.43
``u_update``           0.40   ``u_cpl_ingress``            0.41
``u_ctx_ram``          0.36   ``u_command_core``           0.33
``u_fetch``            0.34   ``u_fd_ingress``             0.11
other units, buffers   0.22   other units, buffers         0.31
assumed memory power   3.10   PLL, assumed                 1.40
=====================  =====  ===========================  =====

Nearly all of a unit's power is its registers' clock pins. Of the slice's
6,040 scan flops, 5,559 load only on an enable and were built as a flop with
a hold multiplexer, clocked in every cycle. They draw about 0.93 uW each,
5.2 mW of the slice's 12.28 mW, and the leaf buffers of the clock tree that
drive them most of the remaining 2.24 mW. Over eight slices these are 59 mW
of the top's 112 mW. The combinational logic draws 1.6% of a slice, and the
cells' own leakage is a few microwatts, since 0.387 of the slice's 0.393 mW
of leakage is the memories'.

8.2 Power reduction
-------------------

The goal needs 1.28 mW less in a slice and 11.1 mW less at the top, 13% of
the 85.9 mW that the design can move. The changes that were weighed, with
the saving that the figures above allow for each, are as follows.

===============================  ==============================  =========================================
Change                           Expected saving                 Taken
===============================  ==============================  =========================================
clock gates on the slice's       up to 4.5 mW of registers and   yes, 71 gates on 5,543 flops
register banks                   1.5 mW of tree per slice        (section 11.1)
clock gates on the top's banks   up to 3 mW (stations' side      no: the slices' gates meet both goals,
(stations, egress, merge)        data, egress holds, merge)      and the top's tree has 25 ps of insertion
                                                                 margin left (section 9.4)
smaller clock tree buffers       under 0.3 mW per slice, most    no: the leaves behind gated banks
                                 leaves sit behind gates         hardly toggle once the gates are in
memories' access gating          none: the gated clocks draw     already in release 1.0 (section 11)
                                 1.02 mW per slice, against
                                 11 mW for five ungated pins
downsizing cells with slack      a few percent of the            in release 1.2 only; left out from
after routing                    combinational 0.19 mW           release 1.3 (section 8.2.1)
===============================  ==============================  =========================================

The register bank gates alone were expected to take a slice to about
6 mW and the top to about 62 mW, below both limits by a wide margin. The
release 1.2 run R16 measured 5.43 mW in the slice and 57.30 mW at the top,
55.7% and 48.9% below release 1.1. The slice's memories now draw 4.12 of
its 5.43 mW, 3.10 of them assumed.
Release 1.3, in its smaller outline and without power recovery, measured
5.48 mW in the slice and 58.23 mW at the top (run R18). Release 1.4 measured 5.36 mW
and 56.76 mW (run R20), with the top's smaller clock tree and fewer hold
buffers (sections 9.4 and 11.3). Release 1.5 measured 5.36 mW and 56.69 mW
at 800 MHz (run R21), and 5.54 mW and 58.11 mW with the completion hold
repair (run R22). At 900 MHz the testbench's workload runs at the reset
divider, so no 900 MHz power is measured (section 9.5); scaled by 9/8 as if
all dynamic, R22's 800 MHz figures bound it at 6.24 and 65.4 mW, an
estimate only.

8.2.1 Power recovery after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each level's flow ends in an ECO stage on its routed database, saved as its
own database, from which the final stage writes the DEF, netlist, parasitics
and GDS. The stage times the design on extracted wires and can recover
power: it downsizes cells until the setup slack at SS reaches a margin,
keeps hold at the slack that the layout had, adds no SLVT cell, leaves
registers, clock gates and clock tree cells as they are, and routes the
changed nets again. Power recovery may not take the setup slack at SS at
sign-off below 40 ps at either level, and it is left out of a level where
that leaves it less than 1% of the level's power to save. From release 1.3
it is left out at both levels (``ECO_RECOVER_POWER`` of 0), and the stage
writes the routed database unchanged.

In release 1.2 recovery ran to 12 ps in the slice and 40 ps at the top. It
resized about 950 cells of the slice for 0.03 mW (0.5%) and took sign-off's
setup slack to 19.6 ps, and at the top it saved 0.05 mW for setup slack of
36.9 ps at sign-off. On the release 1.3 layouts it was measured as follows
(power on the workload at the typical corner, setup slack at SS at
sign-off).

==============================  ==================  ==================
Quantity                        Slice               Top
==============================  ==================  ==================
setup slack without recovery    +36.6 ps            +115.0 ps
setup slack with recovery       same, nothing done  +41.9 ps
power without recovery          5.484 mW            58.233 mW
power saved with recovery       none                0.066 mW (0.11%)
cells resized                   none                4,073
==============================  ==================  ==================

The slice's routed setup slack in the flow is 34.2 ps, below the margin
that 40 ps at sign-off needs, so recovery has nothing to take there. At the
top a flow margin of 45 ps ended with setup missed after three rounds of
repair and routing, and a margin of 50 ps took the flow's setup slack from
120.3 to 52.2 ps and sign-off's from 115.0 to 41.9 ps, for 0.066 mW of the
top's own cells (12.958 to 12.892 mW), 0.11% of the top's power. Recovery
is therefore left out at both levels. Release 1.4 keeps it out. Its slice reaches
+76.1 ps at sign-off with the repairs' larger setup margin, and recovery
was not measured again on that layout.

8.3 Power grid and IR drop
--------------------------

A slice has M1 and M2 rails, M5 straps that also cross the macros' M4 supply
pins, and M6 straps that are its supply pins. The top has the same rails and
straps outside the slices, M8 and M9 meshes fed from bumps on M9 in a regular
array, and M7 only as via landings down to the slices' M6 pins. ``VDDPLL`` and
``VSSPLL`` come from dedicated bumps over the PLL and have no connection to
the core mesh. Where an M5 strap meets an M8 strap of its net, the via stack
between them holds at most six rows of cuts, because its M6 pad must stay
under M6's 640 nm limit across the layer's direction.

The bumps stand in an array of 6 x 12 sites, ``VDD`` and ``VSS`` in a
checkerboard, with 16 um pads. A feed point is where a pad covers an M9
strap of its net, and every bump covers two, 140 feed points in all with
the PLL's four. On the die of release 1.3 the columns at a sixth of the
die's width fell beside a strap of the other net in three columns, so each
column stands midway between a ``VDD`` and a ``VSS`` strap nearest its
place (design review, row 44).

The static IR drop limit of 2% per rail is shared between the levels,
because their drops add. The shares and the power assumptions are as follows.

===============================  ================  =========================================
Item                             Value             Note
===============================  ================  =========================================
drop inside a slice              0.6%              4.2 mV at the typical corner's 0.7 V
drop at the top                  1.4%              9.8 mV, every net, ``VDDPLL`` included
fakeram_256x128                  1.5 mW each       added to its Liberty power
fakeregfile_128x64               0.8 mW each       added to its Liberty power
PLL                              2 mA              1.4 mW at 0.7 V
===============================  ================  =========================================

The assumed macro power is added to the power that the macros' own Liberty
gives at the workload's activity, so the drop is computed on the safe side.
With 2 mA drawn, the ``VDDPLL`` and ``VSSPLL`` paths from their bumps to the
PLL pins must each stay below 4.9 ohm to keep within 9.8 mV.

The top's IR analysis must load every slice with that slice's own signed-off
power as well as the top's cells, because a slice's current flows through the
top's mesh and the two drops add. The sign-off command's documentation states
that a hardened block's own run's power is added at the top by default. This
is to be confirmed at the first top-level IR run.

The static drops of release 1.3, summed over both levels by the project's
IR script, are as follows (run R18, release 1.2's run R16 beside them).

==========  ==============  ==============  ==============  ==============
Net         Top             Slice           Sum             Sum in R16
==========  ==============  ==============  ==============  ==============
``VDD``     0.60%           0.16%           0.76%           0.74%
``VSS``     0.49%           0.16%           0.65%           0.73%
``VDDPLL``  0.27%                           0.27%           0.27%
``VSSPLL``  0.32%                           0.32%           0.31%
==========  ==============  ==============  ==============  ==============

9 Clocking
==========

9.1 Clocks and modes
--------------------

The SDC clock names are fixed, because the specification's limits use them.

============  ========  =============================================  ========
Clock         Mode      Source                                         Period
============  ========  =============================================  ========
``core_clk``  func      ``u_pll/clk_out``, the PLL output (x8)         1.25 ns
``ref_clk``   func      port ``ref_clk``                               10 ns
``apb_clk``   both      port ``apb_pclk``, asynchronous to the rest    10 ns
``scan_clk``  shift     port ``ref_clk`` through the PLL bypass arc    10 ns
============  ========  =============================================  ========

The table gives the 800 MHz grade, whose core period is 1.25 ns (section
9.5). The slice's ``clk`` carries ``core_clk`` in ``func`` and ``scan_clk`` in
``shift``. Uncertainty is 35 ps for setup and 10 ps for hold on every clock.
The mode settings are in the interface specification, section 7.3.

9.2 PLL integration
-------------------

The PLL ``qce_pll`` is a 60 x 60 um black box. Its pins ``ref_clk``,
``clk_out``, ``lock``, ``fb_div[5:0]``, ``bypass`` and ``reset`` lie on its
right edge on M4, and its supply pins ``VDDPLL`` and ``VSSPLL`` on M5. The
project writes its views, which are a LEF with M1 to M4 obstructed over the
whole body, Liberty at the three corners and a behavioural model. The Liberty
has a ``ref_clk`` to ``clk_out`` arc that is enabled only when ``bypass`` is
high. ``lock`` changes on ``ref_clk`` edges and falls at once on ``reset``,
so it has a clock-to-output arc from ``ref_clk`` and a clear arc from
``reset``. ``fb_div`` has setup and hold checks and ``reset`` recovery and
removal checks against ``ref_clk``, since the sequencer's reference-clock
registers drive them. ``bypass`` is static. ``test_mode`` forces
``bypass``. ``fb_div`` and ``reset`` are driven by the PLL control sequencer
(section 10.2) and change only under core reset.

9.3 Core clock output
---------------------

``core_clk_out`` gives the neighbours a clock synchronous to the port
registers (interface specification, section 3.1). Its port buffer is tapped
from the net of the bottom band's leaf tree whose registers lie nearest the
pin, so that the pin follows the mean clock arrival at the port registers by
the buffer's own delay. The pin must not lead the port registers' mean
arrival, and may lag it by at most 62.5 ps (5% of the core clock's period).
The port registers are the top's flops on the mode's core clock that
capture a timed path from an input other than a clock or a reset, or lie in
the fan-in of an output with an output delay, the set whose skew sign-off
judges. Besides the registers of the ``db_``, ``fd_``, ``fetch_``, ``cqe_``,
``msix_`` and ``cpl_`` ports, they include the first and last flops of the
core-clock scan chains and ``walks_done``, which holds the ready and valid
outputs low until the reset walks end. The project's clock script measures
both flat on the routed assembly with extracted parasitics, in both modes
and at SS and FF, and fails outside that window. The results on the
assembly of run R18 are as follows.

=====================================  =======  =======
Quantity (``func``)                    SS       FF
=====================================  =======  =======
port registers, 645, mean arrival      563.7    325.8
``core_clk_out`` at its pin            587.1    347.4
offset                                 23.4 ps  21.6 ps
=====================================  =======  =======

The offset rose from 16.6 ps at SS in release 1.1 (run R14) to 33.9 ps in
release 1.2 (run R16) because the tapped leaf was delayed, not because the
port registers moved: their mean arrival at SS went from 561.7 to 560.8 ps,
while ``core_clk_out`` went from 578.3 to 594.7 ps. In release 1.1 the
bottom band set the balance target and got no delay buffer, and the tap sat
10.5 ps ahead of the registers' mean. In release 1.2 the slices' gates
raised their insertion from 176.9 to 199.0 ps, the slice pair branches set
the target, and each bottom band leaf got a BUFx2 of 33.6 ps at SS (16.6 ps
at FF), which overshot the target by 6 to 9 ps. The tap then lagged the mean
by 8.7 ps, and the port buffer added 25.2 ps. The trunk and the port buffer
were unchanged, and power recovery held every clock cell. The offset thus
moves in steps of a delay buffer at the tapped leaf, about 17 ps at SS and
8 ps at FF. In release 1.3 the bottom band leaves set the target again
(section 9.4), the tapped leaf has no delay buffer, and the offset is
23.4 ps at SS and 21.6 ps at FF in ``func`` (23.6 and 21.7 ps in
``shift``).

9.4 Clock tree
--------------

The core clock leaves the PLL's right edge in the bottom-left corner. A
trunk with a non-default rule of double width and spacing runs along the
bottom band to the foot of the spine and up its middle to the centre of the
tree. An H-tree splits there to the two halves of the die and then to the
four rows. The tap of each row stands in the spine between the row's two
slice clock pins, which lie at the middle of each slice's spine edge, so
every slice clock pin is the same wire length from the centre. The trunk
and the H-tree are built of placed buffers, and the tree builder grows only
the leaf trees below them. The parts are as follows.

===================  =================================  ===========================================================================
Part                 Cells                              Placement
===================  =================================  ===========================================================================
trunk                4 x BUFx16f, at most 100 um apart  from the PLL keep-out along the bottom band, then up the spine
H-tree               7 x BUFx16f                        centre, two half taps and four row taps in the spine's middle; each row tap
                                                        drives the ``clk`` pins of the row's two slices
station leaves       BUFx4f and a leaf tree             at each row tap, for the spine beside the row and the channel above
top band leaf        2 x BUFx16f and a leaf tree        from the tap of row 3, second buffer over the band's registers
bottom band leaves   2 x BUFx16f and a leaf tree each   from the tap of row 0, one for every 560 registers by x, over them
reference and APB    a leaf tree each                   from ``ref_clk`` beside the PLL and from ``apb_pclk``
===================  =================================  ===========================================================================

The wire lengths along the tree, as Manhattan distances between its taps,
are as follows.

=================  =====================
Point              Wire from ``clk_out``
=================  =====================
foot of the spine  about 54 um
tree centre        about 296 um
slice clock pin    about 464 um
=================  =====================

The two slice clock pins of each row hang on the row tap itself. Up to
release 1.4 they had a branch buffer of their own at the tap, so that they
could be delayed apart from the station leaf; they always set the target
and never took a delay, and the buffer added 31 to 33 ps at SS to every
sink of both levels, since every other group is delayed to the slices
(design review, row 61). Each slice adds its own insertion behind its pin,
which the top reads from the slice's timing view (the clock tree delay at
the slew seen at the pin). The balance counts each group by the mean clock
arrival at its pins, plus the slice insertion for a row's slice pins. The
latest group sets the target, and every other group is delayed to it by
buffers at its root, which move all its registers alike. A first buffer
that would leave a group further from the target is taken out again: on
the bottom band's long leaf roots one buffer adds about 40 ps, so those
leaves stay 8 to 20 ps ahead of the target, on placement estimates (design review, row 62). The reference leaf is counted from the PLL output less the wire to
the PLL's reference pin and the bypass arc, since in ``shift`` its
registers share the scan clock with the core. On the placed top of run R10
at SS the slice view gives an insertion of 180 ps, and the groups stand as
follows (estimates on placement parasitics).

================================  =====  =============  =============
Group                             Pins   Clock pins     Registers
================================  =====  =============  =============
slice pair branches, rows 0 to 3  8      331 to 333 ps  511 to 513 ps
station leaves, rows 0 to 3       6,369  511 to 526 ps  511 to 526 ps
top band leaf                     122    506 ps         506 ps
bottom band leaves                1,123  518 to 529 ps  518 to 529 ps
target                                                  518 ps
================================  =====  =============  =============

The insertion and skew are measured flat on both levels' routed netlists
with extracted parasitics, by the project's own script. The limits and the
results of runs R10 (release 1.0's tree), R16 (release 1.2, with the
slice's bank clock gates), R18 (release 1.3, on the narrower die), R20
(release 1.4, with the leaf trees' skew bound of 55 ps), R21 (release
1.5, without the slices' branch buffers, at both grades) and R22 (release
1.5 with the completion hold repair) are as follows.

==================================================================  ======  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Quantity                                                            Limit   R10 SS, FF   R16 SS, FF   R18 SS, FF   R20 SS, FF   R21 800 MHz  R21 900 MHz  R22 800 MHz  R22 900 MHz
==================================================================  ======  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
insertion from ``u_pll/clk_out`` to every flop and macro clock pin  600 ps  579, 336 ps  576, 347 ps  580, 349 ps  593, 355 ps  560, 338 ps  557, 329 ps  562, 334 ps  560, 339 ps
skew across both levels, ``func``                                   100 ps  60, 28 ps    62, 39 ps    54, 33 ps    69, 45 ps    61, 41 ps    59, 33 ps    63, 36 ps    60, 36 ps
skew across both levels, ``shift``                                  100 ps  76, 55 ps    62, 66 ps    81, 58 ps    75, 64 ps    70, 63 ps    71, 70 ps    87, 59 ps    69, 71 ps
==================================================================  ======  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The insertion by segment at SS in ``func`` (``make top-clock-segments``,
``scripts/clock_segments.tcl``) on the 800 MHz assembly of R20 and R21 is
as follows. The arrival is at the end of the segment, from the PLL output.

========================================  ============  ============
Segment end                               R20           R21
========================================  ============  ============
trunk, four buffers (``clock_trunk_3``)   163.0 ps      167.2 ps
H-tree centre                             218.4 ps      221.4 ps
H-tree row taps                           326 to 342    332 to 344
slice pair branch buffers                 357 to 375    none
slices' first cells inside                not read      336 to 348
slices' flops, latest                     537 to 555    511 to 525
slices' memory clock pins, latest         572 to 590    547 to 560
top's leaves, latest sink                 560 to 593    531 to 559
========================================  ============  ============

The insertion is set by the trunk from the corner PLL to the slice clock
pins, about 464 um long (480 um on the wider die of releases 1.0 to 1.2),
through seven buffers of 29 to 69 ps each, and by the slices' own trees
behind their pins, 175 ps to their latest flop and 211 ps to their memories'
clock pins. Without the slices' branch buffers the margin under the limit is
about 40 ps at both grades. Every leaf, the bottom
band's included, starts below the H-tree, so that the difference between
the routed H-tree and its placement estimate, about 60 ps, moves all port
registers alike. The bottom band's registers are split by x into leaves of at most 560,
because a single tree for its 1,123 registers came out a level deeper than
the station leaves in one layout, which raised the target of every group
by 22 ps. Up to release 1.2 the band was split at the die's middle. On the
narrower die of release 1.3 the band held 1,358 registers, 962 of them in
the right half, whose tree set the target at 573.4 ps, and the flat
insertion at SS reached 662 ps (design review, row 52). With three leaves of
about 453 registers, and each band leaf's first buffer of the trunk's size
to drive the long wire down to the band, the target is 528.2 ps. ``scan_clk`` uses the same tree through the PLL bypass. The APB
and reference domains have small trees of their own in the top band and
the bottom band. From release 1.2 the slice pair branches set the target,
at 529.3 ps, since the slice's bank clock gates raised its insertion at SS
to 199 ps in its timing view (section 11.1).

The tree builder builds each leaf's tree to a skew of 55 ps, since the leaves
are balanced against each other by the tree script's delays. At 25 ps, in
release 1.3, it gave the bottom band's leaves a fourth level of BUFx24 to
balance them inside, 89 more cells and 0.42 mW. The repair on the built tree
uses no SLVT cell. With no setup miss to fix it only resizes, and in release
1.3 it took about 800 cells on paths that met to SLVT, which LVT cells serve
as well.

9.5 Speed grades
----------------

The speed grade is a build parameter of ``qce_top``, ``SPEED_GRADE`` in MHz,
which the make variable of the same name sets for synthesis and exports to
the constraints as ``QCE_SPEED_GRADE``. Its default is 800. The grade sets
three things, and nothing else in the design or its constraints.

=============================================  ===============  ===============
Item                                           800 MHz grade    900 MHz grade
=============================================  ===============  ===============
highest ``FB_DIV`` that ``PLL_CTRL`` accepts    8                9
``core_clk`` period in ``func``, both levels    1.25 ns          1.111 ns
``ID``                                         0x51CE1408       0x51CE1409
=============================================  ===============  ===============

``FB_DIV`` resets to 8 at both grades. The core then starts at 800 MHz on
every part, which the 900 MHz grade is timed for as well, and the reset
sequence, the reset walks and firmware's first accesses run at the same speed
on both. Firmware reads the grade from ``ID`` bits 5:0 and may then raise the
divider to it. The ``ID`` layout is given in the interface specification,
section 5.5. The port budgets, uncertainties and derates are figures in ps
and stay as derived for 800 MHz (section 12), so at 900 MHz each budget
leaves 139 ps less inside the block. The ``shift`` mode has no core clock and
does not change. The PLL's views cover an output of 100 to 900 MHz
(``fb_div`` 1 to 9 from the 100 MHz reference), so both grades use the same
macro and views.

Up to release 1.4 only the 800 MHz grade was laid out and signed off; the
900 MHz grade was taken through placement and global routing in run R19.
From release 1.5 both grades are built from the same sources, each in a
build folder of its own (``build`` and ``build/g900``), with sign-off
configurations of their own (``qce_slice`` and ``qce_top``,
``qce_slice_g900`` and ``qce_top_g900``) and hand-off sets of their own. The
constraints' bounds of one core period, on ``rst_n``, ``apb_presetn`` and
the crossings between ``apb_clk``, ``ref_clk`` and ``core_clk``, follow the
grade's period (1,111 ps at 900 MHz). No RTL changed for the grade: the
worst paths by class met setup at global routing and at sign-off, so none
of the changes that R19 priced was taken. The grades' figures in run R22,
release 1.5 with the completion hold repair (section 4.4), measured on the
working builds and repeated by the release run, are as follows.

=================================================  ==================  ==================
Figure                                             800 MHz             900 MHz
=================================================  ==================  ==================
slice setup at SS, hold at FF (sign-off)           +78.0, +15.9 ps     +46.8, +14.9 ps
top setup at SS, hold at FF (sign-off)             +87.6, +13.4 ps     +24.8, +12.6 ps
flat setup, ``func``, SS; flat hold, FF            +76.1, +14.2 ps     +51.3, +13.5 ps
clock insertion at SS and FF, limit 600 ps         562.4, 333.8 ps     560.3, 339.3 ps
clock skew at SS, ``func`` and ``shift``           62.8, 87.2 ps       60.1, 69.0 ps
``core_clk_out`` offset at SS, window              9.1 ps, 62.5 ps     28.6 ps, 55.6 ps
=================================================  ==================  ==================

The testbench is the one of release 1.4 at both grades, with the second
full CQ test added. It runs its
workload at the reset divider of 8, so the core runs at 1.25 ns in the
workload at both grades, and at 1.111 ns only in the ``pll`` run's traffic
at divider 9. The sign-off command therefore has no workload power of the
slice at 1.111 ns, and the slice's power and IR drop at 900 MHz stay open
(design review, row 67). The top's power and IR drop at 900 MHz are judged
on the same workload at 1.25 ns.

10 Resets
=========

What each reset does at the ports and registers, and its minimum length, is
given in the interface specification, section 7.2. This section gives the
structure behind it.

10.1 Synchronizers
------------------

Each reset is asserted asynchronously and released through a synchronizer of
two unscanned flops with asynchronous reset, which ``test_mode`` holds
released. The synchronizers and crossings are as follows.

============================  ==========  =========  ============================================
Signal                        From        To         Method
============================  ==========  =========  ============================================
core reset                    ``rst_n``,  core       asserted at once, released two core cycles
                              raw lock,              after every cause has ended
                              sequencer
reference reset               ``rst_n``   reference  reset synchronizer
APB reset                     APB reset   APB        reset synchronizer
PLL lock                      PLL         reference  two-flop synchronizer
PLL lock                      PLL         APB        two-flop synchronizer (``STATUS.PLL_LOCK``)
``PLL_CTRL`` values           APB         reference  held data, four-phase handshake
``PLL_BUSY``                  reference   APB        four-phase handshake acknowledge
context command               APB         core       held data, four-phase handshake
command done, read words      core        APB        acknowledge with held data
error flags and ``qid``       core        APB        held data, four-phase handshake
``CORE_READY``                core        APB        two-flop synchronizer
============================  ==========  =========  ============================================

Every synchronizer sits behind the wrapper ``qce_sync``. The path from
``lock`` to the reference-domain synchronizer is timed at the reference
period for setup, with its hold check removed. That removal is safe: the
first stage of a ``qce_sync`` takes the new value of ``lock`` either in the
cycle in which it changes or in the next, and the synchronizer only delays a
level that stays for many cycles, so neither outcome changes what the
sequencer sees beyond one reference cycle of delay, which its waits for lock
already allow. The scan-balanced reference tree reaches that flop about
280 ps after ``lock`` changes at the fast corner, which would otherwise show
as a hold miss. Inside the core
domain the top's port logic has a synchronous reset. Only the port gate, the
AND of the port reset synchronizer's output and ``walks_done``, closes the
input readies and output valids at once. Each station registers core reset
into its slices' ``rst_n`` with a plain flop, so a slice sees the reset at
the next running core clock edge, and for at least two edges before its
release.

10.2 PLL control sequencer
--------------------------

The sequencer runs on ``ref_clk``, which keeps running while the core clock
changes. It holds the values applied to the PLL, which return to a multiply
factor of 8 with the PLL running while ``rst_n`` is low. A change of the
``PLL_CTRL`` values, from a write or from an APB reset, runs these steps:

1. assert the core reset request,
2. apply the new ``fb_div`` and ``reset`` values to the PLL,
3. if the PLL is held in reset, report the change done and keep the core in
   reset,
4. otherwise wait for the synchronized lock, release the core reset request
   and report the change done.

After the release the core reset synchronizer releases core reset, and the
reset walks run. A loss of lock at any time asserts core reset at once through
the raw lock.

10.3 Walks
----------

The reset walk of each slice takes 256 cycles (section 4.6). The walks run
after every release of core reset, so every queue pair is disabled with its
initial pointer word and firmware programs every context again.

11 Scan and clock gating
========================

Full scan replaces every flop except the first stage of each synchronizer.
Chains hold at most 1,000 flops and never mix clock domains. In the slice
the flops are stitched gate by gate (section 11.1): each bank gate's flops
in their order by place, the gates in the order of their flops' mean
position, and the chains cut from that sequence in equal lengths. The top has 8
core chains, one APB chain and one reference chain, and each slice has 8
chains of its own with scan ports declared in its RTL (interface
specification, section 3.2). The slice's 8 chains hold up to 8,000 flops,
above its estimated 6,500 flops, most of them in the input queues, the output
FIFOs, the park FIFO and the two maps (estimate). Shift runs at 100 MHz on
``scan_clk`` through the PLL bypass, and ``scan_en`` is distributed by a
buffer tree.

The chains of the routed layout are as follows. Each is flushed in
simulation of the routed netlists, the slice alone and the top with the
routed slice in all eight instances, with ``test_mode`` and ``scan_en``
high, ``ref_clk`` and ``apb_pclk`` as the scan clocks and the resets
inactive. Every chain's length and its inversion (``SDFH`` has only an
inverted output) must match its stitching report.

==============================  ======  =====================
Chains                          Bits    Flops per chain
==============================  ======  =====================
top core, ``u_pll/clk_out``     7:0     954 to 955
top APB, ``apb_pclk``           8       419
top reference, ``ref_clk``      9       35
slices, 8 per slice             73:10   756
==============================  ======  =====================

Clock gates are ASAP7 ICG cells behind the wrapper ``qce_clock_gate``, with
the test enable driven from ``scan_en`` or ``test_mode``. Every SRAM clock pin
(``clk`` of the context RAM, ``rclk`` and ``wclk`` of the pointer RAMs) is
gated by its access enable, because the fake macros' Liberty charges internal
power on every clock edge.

11.1 Register bank clock gates
------------------------------

From release 1.2 every register bank of the slice that loads on one enable
and holds at least 16 flops has a clock gate of its own, enabled by exactly
the condition that loaded it before. A FIFO or park entry has a gate for
each entry, enabled by the write strobe and the write pointer's decode, so
each entry is clocked only in the cycles that write it. Registers with a
reset stay on the free clock, because a gate would hide the reset's load.
The test enable of every gate is the slice's ``scan_en``, so every chain
shifts through its gates, and in capture the gates follow their enables as
in function. The gated banks are as follows.

=================================  ===========  =======================================  ========
Bank                               Gates        Enable                                   Levels
=================================  ===========  =======================================  ========
``u_inq`` SQ and CQ queue entries  2 x 8 x 33   push and write pointer decode            3
``u_inq`` fetch-done entries       4 x 20       push and write pointer decode            3
``u_outq`` CQE FIFO entries        9 x 166      push and write pointer decode            3
``u_outq`` MSI-X FIFO entries      9 x 20       push (a register) and pointer decode     2
``u_cplq`` completion entries      8 x 103      accept and write pointer decode          3
``u_cpl`` park entries             8 x 95       park push and park pointer decode        19
``u_cpl`` entry build              1 x 176      entry write or marker                    19
``u_outq`` fetch store             6 x 69       either write port's decode               15
``u_outq`` output registers        3, 297 in    output empty or taken                    2
``u_outq`` marker store            1 x 192      command entry                            2
``u_inq`` command head             1 x 137      command accepted                         1
``u_update`` read, update, words   4, 405 in    stage valid, write of each word          8
``u_fetch`` held request           1 x 56       split fetch fired                        15
=================================  ===========  =======================================  ========

The levels are counted in the RTL from the nearest register or port to the
gate's enable. A gate's clock arrives earlier than its flops', by the
subtree below it, so an enable has the 1.25 ns period less that lead, the
gate's setup time and the clock uncertainty. The park and entry build
enables, behind the CQ full check, are the deepest, and the enables fed
from slice inputs carry the port budget as well. On the routed slice at SS
the gates' clocks arrive about 113 ps before the flops', and the worst
enable, from ``cpl_valid`` to a ``u_cplq`` entry gate, has 65.5 ps of slack
(project's timing session on the final netlist and parasitics). Release 1.2's
power recovery kept its setup margin on every endpoint, the gates' enables
included, and release 1.3 leaves it out (section 8.2.1).

The gates in the netlist are ICGx1. Before the tree is built, each register
bank gate is sized up to ICGx4 in LVT. The tree builder's latest register
in the slice at SS came out as follows.

==============================  ==========  =============  ===================
Slice                           Tree depth  Latest flop    Top insertion at SS
==============================  ==========  =============  ===================
no bank gates (run R15)         3           156 ps         567 ps
ICGx1 bank gates                5 to 6      210 ps         636 ps
ICGx4 bank gates (release 1.2)  4 to 5      188 ps         576 ps
==============================  ==========  =============  ===================

Without the bank gates the top's balance target was set by the band
leaves, and the slice pair branches stood about 15 ps below it. The top's
target is the latest group's arrival (section 9.4), so a slice insertion
that rises by less than that margin leaves the top's insertion as it was,
and one that rises by more moves it by the excess. With ICGx1 the slices
became the latest group by about 55 ps. With ICGx4 the slice pair branches
set the target at 529.3 ps, within a picosecond of the band leaves, and the
top's insertion stays at 576 ps, 24 ps within the limit (run R16).

11.2 Spare cells
----------------

Spare gates, about 1% of each level's cells, stand in clusters that are
placed by their distance to the registers, in the slice, the spine, the
stations and both bands. Every register has an unused spare inverter, NAND2
and NOR2 within 30 um (Manhattan) on the routed layout, which the project's
spare distance script reports from each level's routed DEF. Clusters are
placed within 26 um, which leaves 4 um for legalization. Inputs are tied
low, the spares are kept from optimization, and no spare flop is placed,
because a spare flop with a tied clock would stand as an unclocked register
in the timing checks.

The distance follows from the slew limit of 0.32 ns at SS. A wire is taken
at 46 ohm/um and 0.19 fF/um (M2, and the 90th percentile of extracted slice
nets over 30 um), and a route at 1.25 times the Manhattan distance. The slew
estimates are as follows.

=================================================  =========  =========
Net                                                30 um      64 um
=================================================  =========  =========
x1 cell with 3 fF of pins, into a spare            196 ps     369 ps
spare x1 cell, 60 um of route and 4 fF of pins     347 ps
the same from NAND2x2 or NOR2x2                    216 ps
the same from INVx3                                172 ps
=================================================  =========  =========

At 64 um the estimate gives 369 ps, close to the 0.33 to 0.37 ns that
release 1.1's change met there with the spares then placed. The spares are
therefore INVx3, NAND2x2 and NOR2x2 first in each cluster, which can carry
a net to registers on both sides of the cluster, followed by AOI22x1,
OAI21x1, BUFx4, XOR2x2 and AND2x4.

11.3 Hold repair buffers
------------------------

The slice's hold repair buffers rose from 1,926 in release 1.1 to 6,098 in
release 1.2, and were traced on the routed slices by the project's hold
trace (``make slice-hold-trace``). Each buffer is charged to the endpoint
behind it with the worst hold slack at FF, and each endpoint's worst path
gives its launch and capture branches (free clock, a bank gate, a memory
gate or a port). In release 1.2, 4,541 buffers stood on scan inputs whose
shift path ran from a flop under one bank gate to a flop under another.
Stitching by place alone made 80% of the shift paths cross gates. Such a
pair shares only the tree above the gates, so it takes both subtrees'
offset and derate, and the median skew was 19.9 ps against 10.8 ps under
one gate. The tree itself was balanced through the gates (free and gated
flops averaged 89.6 and 89.5 ps at FF).

The flops are therefore stitched gate by gate (section 11). The count and
what the buffers carry are as follows (routed slice, hold at FF, power on
the workload at the typical corner).

==================================  =============  =================  ==================
Quantity                            Release 1.1    Release 1.2        Release 1.3
==================================  =============  =================  ==================
hold buffers                        1,926          6,098              2,442
on scan inputs                      1,103          4,764              1,008
on SRAM inputs                      406            777                750
on functional D pins                417            554                684
shift paths crossing bank gates     none           4,829 of 6,032     71
cell area                           151 um2        484 um2            198 um2
power                               14.9 uW        29.3 uW            23.2 uW
worst hold slack without buffers    -36.0 ps       -34.7 ps           -34.3 ps
worst hold at FF, flow              13.2 ps        15.3 ps            13.8 ps
==================================  =============  =================  ==================

The remaining buffers are on the SRAM inputs, whose clock pins arrive about
45 ps after the launching flops behind the memory gates and which need about
50 ps of hold, on inputs from the ports (a minimum input delay of 0), and on
scan inputs under one gate whose slack without buffers (median 17 ps) lies
just below the flow's 20 ps margin. The slice's placed cells fell from
22,646 to 18,930 with the change. Release 1.4's slice, with the repairs' setup margin
of 30 ps, has 2,441 (975 on scan inputs, 796 on SRAM inputs, 668 on
functional D pins and 2 on scan enables), 200 um2 and 0.029 mW on the
workload (run R20).

The top's hold buffers, 1,933 in release 1.2 and 2,672 in release 1.3,
were traced the same way (``make top-hold-trace``, and
``scripts/hold_classes.py`` for the classes below; Binturong-QCE runs, R18,
section 7, and R20). Two causes were found in the flow.

- The repairs timed every core-clock input 40 ps earlier than the
  constraints, as an allowance for flat timing, whose reference register
  leads the top's own at FF because the slices' trees are mostly cells and
  the top's mostly wire. On a routed top built while release 1.4 was
  prepared, the lead measured 11.5 ps on the completion inputs, so the allowance is
  15 ps (``flow/qce_top/input_hold.tcl``). The completion inputs took most
  of the surplus, since their skid registers take their bits straight from
  the top edge.
- The repairs before routing place hold buffers on wire estimates, and
  routing leaves many with slack to spare. The routed ECO stage now takes
  out each hold buffer whose paths keep the 15 ps margin and 2 ps more at
  every corner without its delay, on extracted wires, one at a time with
  the slack read again before each (``flow/qce_top/hold_trim.tcl``), and
  routes the joined nets again.

The doorbell inputs' rise of release 1.3 (123 buffers) does not recur in
release 1.4, whose doorbell registers stand a median 342 um from their pins
again. The count by class is as follows (routed top, hold at FF, power at
the typical corner with the flow's default activity).

=========================================  ============  ============  ============  ============
Endpoint class                             Release 1.3   Release 1.4   1.5, 800 MHz  1.5, 900 MHz
=========================================  ============  ============  ============  ============
input port to D, ``cpl_data``              1,233         671           383           363
input port to D, ``db_data``               123           0             0             85
input port to D, ``fd_data``               84            87            92            58
input port to D, other ports               41            13            11            15
D from a slice output                      481           4             0             0
other D                                    121           16            6             5
scan inputs SI                             539           333           317           346
slice inputs and untraced chain heads      50            0             0             0
total                                      2,672         1,124         809           872
power of the buffers                       1.74 mW       0.78 mW       0.26 mW       0.33 mW
=========================================  ============  ============  ============  ============

In release 1.5 the completion inputs' buffers fell with the clock tree
change (section 9.4): at FF the completion registers' late clock lies
3.4 ps nearer the port registers' mean arrival, from which the minimum
input delay of 0 counts. The scan inputs' buffers sit mostly on shift paths
between the top's clock leaves or between different buffers of one leaf.
Stitching the top's chains leaf region by leaf region was tried in a
working build of release 1.5: the placement after the stitch moved 16% of
the flops into other regions, 10 of 333 buffers went, and setup at SS fell
by 70 ps, so it was not taken (Binturong-QCE runs, R21, section 7.1). The
900 MHz slice has 2,574 hold buffers (1,228 on scan inputs, 724 on
functional D pins, 621 on SRAM inputs).

12 Port budgets
===============

12.1 Top level
--------------

Port budgets are external delays counted from the mean clock arrival at the
port registers, with ``core_clk_out`` as the neighbours' reference. Minimum
delays are 0, every input is driven by BUFx4_ASAP7_75t_R and every output has
a 5 fF load. The time left inside is the period less the 35 ps setup
uncertainty and the external delay. The budgets are as follows.

=========================================  ============  ======  ======  ==============
Ports                                      Clock         Input   Output  Left inside
=========================================  ============  ======  ======  ==============
``db_``, ``fd_``                           ``core_clk``  450 ps          765 ps
``fetch_``, ``cqe_``, ``msix_``            ``core_clk``          500 ps  715 ps
``cpl_`` (the back end is across the die)  ``core_clk``  650 ps  650 ps  565 ps
``apb_``                                   ``apb_clk``   4 ns    4 ns    5.965 ns
every other port, in every mode            its clock     40%     40%     60% less 35 ps
=========================================  ============  ======  ======  ==============

Every top-level stream is registered on both sides of the pin, so the time
left inside is spent on one wire from the pin to the first register or from
the last register to the pin.

12.2 Slice
----------

Each station registers its side of the slice boundary. Inside the slice the
data inputs are registered, while the ready inputs of the three output
streams and the valid inputs of the broadcast buses drive the output stage
and queue pointers directly, so these paths are not pure register to
register wires. The slice's budgets are set from the top's side of a
boundary path: the station's clock-to-output of about 70 ps, up to 100 ps of
cross-level skew and about 120 um of wire, about 150 ps, some 320 ps in all.
An external delay of 60% of the period, 750 ps, covers that with margin and
leaves the slice 465 ps after setup uncertainty for its own logic behind
each port. The scan ports run straight to the top's pins without a station,
so in ``func`` they get the top's 500 ps budget plus about 300 ps of wire up
to row 3, 800 ps in all. The slice's configuration holds these budgets.

=======================================  ============  ======  ======
Ports                                    Clock         Input   Output
=======================================  ============  ======  ======
every functional port except ``clk``     ``core_clk``  750 ps  750 ps
``scan_in``, ``scan_out``, ``scan_en``   ``core_clk``  800 ps  800 ps
every port in ``shift``                  ``scan_clk``  60%     60%
=======================================  ============  ======  ======

Minimum delays are 0, so each level meets hold on a boundary path by itself.
The assembly is also timed flat with extracted parasitics across both levels,
PLL arcs included, by the project's own script.

13 Cell estimates and SLVT limit
================================

The cell counts are planning estimates. The locked ``cells`` setting of each
level was set at twice its first estimate, because synthesis settings alone
move the count by half. A level that stays far from its estimate gets a
corrected planned size, never padding or cut function.

The first estimates were 22,000 cells for a slice and 16,000 for the top's
own logic. The slice's clock gates (section 11.1) removed the hold
multiplexers of 5,543 flops and took its synthesis from 22,416 to 14,547
cells, and the top's own logic has synthesized to about 28,900 cells since
release 1.0. The planned sizes are therefore corrected to the design as it
is, at ``CPL_FIFO_DEPTH`` of 9, and the locked settings stay as they were.

========================  ==============  ================  ===============
Quantity                  First estimate  Planned size      Locked ``cells``
========================  ==============  ================  ===============
slice                     22,000          14,500            44,000
top, its own cells        16,000          29,000            32,000
unique (one slice + top)  38,000          43,500
all (8 slices + top)      192,000         145,000
========================  ==============  ================  ===============

The planned sizes count synthesized cells. The layout adds the clock tree,
timing and hold repair buffers and spares: about 19,100 placed cells a slice
and 36,700 at the top in release 1.4, 190,000 over the die, without taps and
fillers. The README compares both with the measured figures.

SLVT cells are at most 35% of the cells of each level, counted by the
project's own script on the final netlist.

14 Protocol models
==================

The queue protocol (doorbells, fetch, fetch-done, completion with phase, host
consumption, queue enable and disable) and the update pipeline with its
forwarding, squash, park and replay are model-checked in Murphi before their
RTL is written. The models use two queue pairs of two and three entries,
check ownership, data, order and deadlock, and turn each counterexample into
a testbench case. They are run by ``make model`` outside CI. What they cover,
what they leave out and what their writer had to decide are given in the
document Binturong-QCE protocol models.
