.. ==========================================================================
.. interface.rst -- ports, registers and ordering rules
.. ==========================================================================

=====================================
Binturong-QCE interface specification
=====================================

Binturong-QCE keeps the submission and completion queue state of 2,048 NVMe
queue pairs and turns doorbells, fetch-done reports and back-end completions
into fetch requests, completion queue entries and MSI-X requests. This
document defines what is seen at the ports and registers of the two levels,
``qce_top`` and ``qce_slice``, in enough detail to verify the design from it.
Every number that verification needs is given here once.

1 Conventions
=============

Every stream is a valid/ready handshake. A transfer takes place at a rising
edge of its clock at which both valid and ready are high. Once valid is high
it stays high with stable data until the transfer. Ready may change freely.
Bit fields that are marked reserved are ignored on inputs and driven 0 on
outputs. A cycle is one period of ``core_clk`` unless stated otherwise.

2 Queue numbering
=================

A queue pair is named by an 11-bit global queue number ``qid``. Bits 10:5
hold the function (0 for the physical function, 1 to 63 for virtual
functions) and bits 4:0 the queue pair within the function (0 is the admin
queue pair). Submission queue *n* of a function completes into completion
queue *n* of the same function.

The slice that owns a queue pair and its local index are computed as follows.

=============  ==========================================
Quantity       Value
=============  ==========================================
slice          ``qid[2:0] ^ qid[7:5]``
local index    ``qid[10:3]``
qid from both  ``{index[7:0], slice ^ index[4:2]}``
=============  ==========================================

3 Top-level ports
=================

The ports of ``qce_top`` are listed below. Edges refer to the floorplan.

==================  =====  ======  ===================================================
Port                Dir    Width   Function
==================  =====  ======  ===================================================
``ref_clk``         in     1       100 MHz PLL reference; scan clock in shift mode
``rst_n``           in     1       core reset, active low, asynchronous
``core_clk_out``    out    1       core clock for the neighbours' interface registers
``test_mode``       in     1       scan test mode (PLL bypass, reset synchronizers held)
``scan_en``         in     1       scan shift enable
``scan_in``         in     74      scan chain inputs (section 3.2)
``scan_out``        out    74      scan chain outputs
``db_valid``        in     1       doorbell write valid
``db_ready``        out    1       doorbell write ready
``db_data``         in     64      doorbell write (section 4.1)
``fd_valid``        in     1       fetch-done report valid
``fd_ready``        out    1       fetch-done report ready
``fd_data``         in     32      fetch-done report (section 4.2)
``fetch_valid``     out    1       SQ fetch request valid
``fetch_ready``     in     1       SQ fetch request ready
``fetch_data``      out    128     SQ fetch request (section 4.3)
``cqe_valid``       out    1       completion queue entry valid
``cqe_ready``       in     1       completion queue entry ready
``cqe_data``        out    256     completion queue entry (section 4.5)
``msix_valid``      out    1       MSI-X request valid
``msix_ready``      in     1       MSI-X request ready
``msix_data``       out    32      MSI-X request (section 4.6)
``cpl_valid``       in     1       back-end completion valid
``cpl_ready``       out    1       back-end completion ready
``cpl_data``        in     128     back-end completion (section 4.4)
``apb_pclk``        in     1       APB clock, 100 MHz, asynchronous to the core
``apb_presetn``     in     1       APB reset, active low, asynchronous
``apb_psel``        in     1       APB select
``apb_penable``     in     1       APB enable
``apb_pwrite``      in     1       APB write
``apb_paddr``       in     12      APB byte address
``apb_pwdata``      in     32      APB write data
``apb_prdata``      out    32      APB read data
``apb_pready``      out    1       APB ready
``apb_pslverr``     out    1       APB error
``apb_irq``         out    1       level interrupt
==================  =====  ======  ===================================================

The ``db_``, ``fd_``, ``fetch_``, ``cqe_`` and ``msix_`` ports, ``ref_clk``,
``rst_n``, ``core_clk_out`` and the test ports are on the bottom edge. The
``cpl_`` and ``apb_`` ports are on the top edge.

3.1 Core clock output
---------------------

``core_clk_out`` is taken from the core clock tree at a point balanced with
the port registers, so that its edge at the pin follows the mean clock arrival
at the port registers by a fixed buffer delay. The neighbours clock their
interface registers from it. The port budgets of the ``db_``, ``fd_``,
``fetch_``, ``cqe_``, ``msix_`` and ``cpl_`` ports count from the mean clock
arrival at the port registers. The neighbour adds the output buffer delay of
``core_clk_out``, which is reported with each layout. ``core_clk_out`` follows
the PLL divider setting, so the neighbours run at the core frequency. In
shift mode it carries the scan clock.

3.2 Scan ports
--------------

Chains never mix clock domains. Chain bits are assigned as follows.

==========  =====================================================
Bits        Chains
==========  =====================================================
7:0         core domain of ``qce_top``
8           APB domain of ``qce_top``
9           reference clock domain of ``qce_top`` (PLL control)
73:10       slice *s* chains *c* at bit ``10 + 8*s + c``
==========  =====================================================

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is
driven 0 or by the last flop of each chain. No chain holds more than 1,000
flops or the first stage of a synchronizer.

4 Payload formats
=================

4.1 Doorbell write (``db_data``)
--------------------------------

A doorbell write is one 32-bit register write of the PCIe transaction layer
into a function's register space.

========  ==================================================================
Bits      Field
========  ==================================================================
31:0      value written
47:32     byte offset in the function's register space
53:48     function
63:54     reserved
========  ==================================================================

Doorbells lie at offsets 0x1000 to 0x10FC with a stride of 4 bytes
(doorbell stride 0). Offset ``0x1000 + 8*q`` is the SQ tail doorbell and
``0x1000 + 8*q + 4`` the CQ head doorbell of queue pair ``q`` (0 to 31). A
write to any other offset is dropped and logged as ``DB_RANGE``. A value
above 4095 is dropped and logged as ``DB_VALUE``. A write that fails both
checks is logged as ``DB_RANGE`` alone. Both checks take place at
ingress, so such writes never enter the merge buffer.

4.2 Fetch-done report (``fd_data``)
-----------------------------------

A fetch-done report says that the host has delivered the entries of a fetch
request and frees that many SQ slots.

========  ==================================================================
Bits      Field
========  ==================================================================
10:0      ``qid``
15:11     reserved
27:16     number of entries fetched, 1 to 4095
31:28     reserved
========  ==================================================================

The host frees SQ slots only by the SQ head that completion entries report,
as NVMe requires, so the outstanding entries never exceed the size minus one.
Reports for one queue must arrive in the order of that queue's fetch
requests, and each report covers whole requests or a leading part of the
oldest outstanding one. A fetch engine that completes reads out of order
holds back the early reports. The report carries no index, so the engine
cannot see a report out of order. It advances the SQ head by the count if the
queue is enabled and the count is from 1 to the number of outstanding entries
(fetch pointer minus head, modulo the size). Otherwise the report is dropped
and logged as ``FD_COUNT`` or ``FD_DISABLED``.

4.3 Fetch request (``fetch_data``)
----------------------------------

========  ==================================================================
Bits      Field
========  ==================================================================
63:0      host address of the first entry (SQ base + 64 x first index),
          bits 63:48 are 0
74:64     ``qid``
79:75     reserved
91:80     first index
95:92     reserved
107:96    number of entries, 1 to 4095
127:108   reserved
========  ==================================================================

4.4 Back-end completion (``cpl_data``)
--------------------------------------

========  ==================================================================
Bits      Field
========  ==================================================================
31:0      command specific result, dword 0
63:32     command specific result, dword 1
79:64     command identifier
94:80     status field (NVMe status, without the phase bit)
95        reserved
106:96    ``qid`` of the queue pair whose CQ receives the entry
127:107   reserved
========  ==================================================================

4.5 Completion queue entry (``cqe_data``)
-----------------------------------------

Bits 127:0 are the 16-byte NVMe completion queue entry as it is written to
host memory.

========  ==================================================================
Bits      Field
========  ==================================================================
31:0      dword 0, from the completion
63:32     dword 1, from the completion
79:64     SQ head pointer (12 bits used, 79:76 are 0)
95:80     SQ identifier, the queue pair within the function (0 to 31)
111:96    command identifier
112       phase tag
127:113   status field
191:128   host address of the entry (CQ base + 16 x CQ tail), 191:176 are 0
202:192   ``qid``
255:203   reserved
========  ==================================================================

4.6 MSI-X request (``msix_data``)
---------------------------------

========  ==================================================================
Bits      Field
========  ==================================================================
10:0      MSI-X vector from the queue context
15:11     reserved
21:16     function
31:22     reserved
========  ==================================================================

5 Registers
===========

Firmware reaches the registers over APB3 with no wait states. ``apb_pready``
is high in every access phase except during the APB reset and at the first
three rising edges of ``apb_pclk`` after ``apb_presetn`` rises. It is high
from the fourth, or one edge later when the release falls too close to the
first edge for the synchronizer, and an access that completes then behaves
as any other. A read returns the register as it stands before the edge that
ends its setup phase. A read of an
unmapped address returns 0 with ``apb_pslverr``. A write to a read-only or
unmapped address has no effect and ends with ``apb_pslverr``. An address with
bits 1:0 not 0 is unmapped. Bits that no table of this section names read 0
and are ignored on writes; the reserved bits of the context word are stored
as written. The register
map is as follows.

=======  =============  =====  ==========================================================
Offset   Name           Type   Function
=======  =============  =====  ==========================================================
0x000    ``ID``         RO     part number, release and speed grade (section 5.5)
0x004    ``STATUS``     RO     engine state (section 5.1)
0x008    ``PLL_CTRL``   RW     PLL divider and reset (section 5.2)
0x010    ``CTX0``       RW     context staging word, bits 31:0, reset 0
0x014    ``CTX1``       RW     context staging word, bits 63:32, reset 0
0x018    ``CTX2``       RW     context staging word, bits 95:64, reset 0
0x01C    ``CTX3``       RW     context staging word, bits 127:96, reset 0
0x020    ``CMD``        RW     context command (section 5.3), reset 0
0x030    ``RDCTX0``     RO     context word of the last read command, bits 31:0
0x034    ``RDCTX1``     RO     bits 63:32
0x038    ``RDCTX2``     RO     bits 95:64
0x03C    ``RDCTX3``     RO     bits 127:96
0x040    ``RDPTR0``     RO     pointer word of the last read command, bits 31:0
0x044    ``RDPTR1``     RO     bits 63:32
0x050    ``ERR``        W1C    error and event flags (section 5.4)
0x054    ``ERR_QID``    RO     ``qid`` of a drop, first in 1.1, last in 1.0 (section 5.4)
0x058    ``IRQ_EN``     RW     interrupt enable for each ``ERR`` bit, reset 0
=======  =============  =====  ==========================================================

5.1 STATUS
----------

====  ==============  =========================================================
Bit   Name            Meaning
====  ==============  =========================================================
0     ``CORE_READY``  core reset released and every slice's reset walk done
1     ``PLL_LOCK``    PLL lock, synchronized to ``apb_pclk``
2     ``CMD_BUSY``    a context command is in progress
3     ``PLL_BUSY``    a PLL control change is in progress
====  ==============  =========================================================

5.2 PLL_CTRL
------------

=====  ==========  =====  ====================================================
Bits   Name        Reset  Meaning
=====  ==========  =====  ====================================================
5:0    ``FB_DIV``  8      multiply factor, core clock = 100 MHz x ``FB_DIV``
8      ``RESET``   0      1 holds the PLL in reset
=====  ==========  =====  ====================================================

The speed grade is fixed when the design is built (the ``qce_top`` parameter
``SPEED_GRADE``, section 7.1) and sets the highest ``FB_DIV`` that is
accepted, 8 at the 800 MHz grade and 9 at the 900 MHz grade. ``ID`` bits 5:0
read it. A write with ``FB_DIV`` of 0 or above the grade's highest value, or
while ``PLL_BUSY`` is 1, is refused with ``apb_pslverr`` and changes nothing,
so the core clock never exceeds the grade's frequency. ``FB_DIV`` resets to 8
at both grades, so every part starts at 800 MHz and firmware raises the
divider to 9 on a part whose ``ID`` reads 9. A write that changes either field starts a PLL control change:
core reset is asserted, the new values are applied to the PLL, and core reset
is released once the PLL is locked (and not in reset). The reset walks then
run. ``PLL_BUSY`` is 1 from the write until the new values are applied and
lock is seen again, or until they are applied while ``RESET`` is 1. A write
that changes nothing does not disturb the core.

5.3 CMD and the queue context
-----------------------------

Firmware writes a queue pair's context into ``CTX0`` to ``CTX3`` and then
writes ``CMD``. The context word has the following fields.

========  ==================================================================
Bits      Field
========  ==================================================================
35:0      SQ base page (host address bits 47:12)
71:36     CQ base page (host address bits 47:12)
83:72     SQ size minus one
95:84     CQ size minus one
106:96    MSI-X vector
107       ``EN``, queue pair enabled
108       ``IEN``, interrupt enable
127:109   reserved, stored as written
========  ==================================================================

``CMD`` has these fields.

=====  ============  ======================================================
Bits   Name          Meaning
=====  ============  ======================================================
10:0   ``QID``       queue pair
12     ``READ``      0 writes the context, 1 reads context and pointers
=====  ============  ======================================================

A write of ``CMD`` is refused with ``apb_pslverr``, and nothing starts, when
``CMD_BUSY`` is 1, when ``CORE_READY`` is 0, or when it writes a context with
``EN`` = 1 and an SQ or CQ size of one entry (size minus one = 0). A write of
``CTX0`` to ``CTX3`` while ``CMD_BUSY`` is 1 is refused the same way. A read
of ``CMD`` returns the last command accepted. ``CMD_BUSY`` stays 1 through an
APB reset while the core finishes a command that it had already taken.

A context write stores the whole context word and sets the queue pair's
pointer word to its initial value: every pointer 0 and the CQ phase 1. It
also drops every parked completion of that queue pair, each logged as
``REPLAY_DROP``, before the command is done, so that no completion of a
deleted queue reaches a queue created in its place (section 6.5). A context read returns the context word in ``RDCTX0`` to ``RDCTX3`` and
the pointer word in ``RDPTR0`` and ``RDPTR1``, as they stand at the command's
place in the order of operations of its slice. A read command lost to a
core reset leaves ``RDCTX0`` to ``RDPTR1`` unchanged. The pointer word has
these fields.

========  ==================================================================
Bits      Field
========  ==================================================================
11:0      SQ tail
23:12     SQ fetch pointer (next entry to request)
35:24     SQ head
47:36     CQ head
59:48     CQ tail
60        CQ phase, the phase tag of the next entry
63:61     0
========  ==================================================================

A command is done when it has passed the slice's update pipeline and every
fetch request, completion queue entry and MSI-X request that its slice issued
before it has been accepted at the ports. ``CMD_BUSY`` then falls and
``ERR.CMD_DONE`` is set. After a disable is done, nothing more leaves the
engine for that queue pair, so the host may reuse its memory. After a core
reset, every queue pair is disabled and firmware programs every context again.

5.4 ERR
-------

Each bit is set by its event and cleared by writing 1. In this section a cycle
is an ``apb_pclk`` cycle. A write of ``ERR`` takes place in the cycle that
ends at the ``apb_pclk`` edge completing its access phase, and an event is
logged in the cycle that ends at the edge that sets its bit. A bit whose event
is logged in the cycle of the write that clears it stays set. ``apb_irq`` is
the OR of ``ERR & IRQ_EN``. Bits of ``ERR`` and ``IRQ_EN`` that the table does
not name read 0. The APB reset sets ``ERR`` and ``ERR_QID`` to 0.

====  ================  ==========================================================
Bit   Name              Event
====  ================  ==========================================================
0     ``DB_RANGE``      doorbell offset outside the doorbell range
1     ``DB_VALUE``      doorbell value above 4095
2     ``DB_DISABLED``   doorbell to a disabled queue pair
3     ``DB_SIZE``       doorbell value not below the queue size
4     ``FD_DISABLED``   fetch-done report to a disabled queue pair
5     ``FD_COUNT``      fetch-done count 0 or above the outstanding entries
6     ``CPL_DISABLED``  completion to a disabled queue pair, or one that two
                        context writes to its queue pair have passed
7     ``REPLAY_DROP``   parked completion replayed to a disabled queue pair
8     ``CMD_ABORT``     context command lost to a core reset
31    ``CMD_DONE``      context command done
====  ================  ==========================================================

A drop logged by bits 2 to 7 carries the ``qid`` of its queue pair, which
``ERR_QID`` returns in bits 10:0. Bits 31:11 of ``ERR_QID`` read 0.
``DB_RANGE``, ``DB_VALUE``, ``CMD_ABORT`` and ``CMD_DONE`` carry no ``qid``.
They never load ``ERR_QID`` and never hold it, so a drop of bits 2 to 7 that
is logged in the same cycle as one of them loads ``ERR_QID`` as it would
alone. ``IRQ_EN`` has no effect on ``ERR_QID``, and a bit from 2 to 7 holds it
whether its interrupt is enabled or not. ``ERR_QID`` is meaningful only while
a bit from 2 to 7 is set, because its reset value 0 is also the ``qid`` of the
admin queue pair of the physical function.

The events of bits 0 to 7 (drops) are detected in the core clock domain and
cross to the APB domain in transfers, one at a time. A drop detected while no
transfer is under way starts one at the next core clock edge. The drops
detected while a transfer is under way are collected into the next transfer,
which starts once the previous one has completed. A transfer sets all its bits
in one cycle and carries the ``qid`` of the latest drop of bits 2 to 7 that it
collected (of drops detected in the same core clock cycle, one of them).
Transfers are logged in the order in which they started, so a drop is never
logged before one that was detected ahead of it. Both directions of the
handshake pass a two-stage synchronizer. A transfer is therefore logged within
4 ``apb_pclk`` cycles of its start, and the next one starts at most 8
``apb_pclk`` cycles plus 9 core clock cycles after it. A drop is logged at
most 12 ``apb_pclk`` cycles plus 9 core clock cycles after it is detected, and
drops detected at least 8 ``apb_pclk`` cycles plus 9 core clock cycles apart
are logged in different cycles. The order in which drops caused at different
ports or in different slices are detected is free.

A core reset, that of a PLL control change included, leaves ``ERR``,
``ERR_QID`` and ``IRQ_EN`` unchanged (section 7.2), so a bit from 2 to 7 that
is set before it still holds ``ERR_QID`` after it. A drop that has been
detected but not yet logged when core reset is asserted is either logged with
its ``qid`` as usual or lost together with its ``qid``. Which of the two
happens is free.

From release 1.1, ``ERR_QID`` keeps the ``qid`` of the first transfer that
logs a bit from 2 to 7 while those bits are all 0, which is the latest such
drop that the transfer collected, so that the later transfers of a burst do
not overwrite it. A drop
of bits 2 to 7 loads its ``qid`` if every bit from 2 to 7 that was set before
its cycle is written 1 in that cycle, or if none was set. A drop of the same
cycle that sets such a bit again does not change this, so a drop logged in the
cycle of the write that clears its own bit loads ``ERR_QID``, and its bit
stays set. Otherwise ``ERR_QID`` keeps its value. Note that after a write that
clears only some of bits 2 to 7, ``ERR_QID`` can name a drop whose bit is
already cleared. Release 1.2 keeps this rule. Release 1.0 loads
``ERR_QID`` at every drop of bits 2 to 7, so that it holds the last one. The
outcomes of both rules are as follows.

=========================================================  ========================================  ======================================
Case                                                       Releases 1.1 and 1.2                      Release 1.0
=========================================================  ========================================  ======================================
several drops of bits 2 to 7 logged in one cycle           if bits 2 to 7 are 0, or the write of     ``ERR_QID`` takes one of them, which
                                                           that cycle clears every one that is set,  one is free
                                                           ``ERR_QID`` takes one of them, which one
                                                           is free. Otherwise it keeps its value.
drop while a bit from 2 to 7 stays set                     ``ERR_QID`` keeps its value, so it holds  ``ERR_QID`` takes the new ``qid``
                                                           the ``qid`` of the first transfer of a
                                                           burst
drop at the write that clears every set bit of 2 to 7      the write counts first, so ``ERR_QID``    ``ERR_QID`` takes the new ``qid``. The
                                                           takes the new ``qid``. The new drop's     new drop's bit stays set even where
                                                           bit stays set even where the write        the write clears it.
                                                           clears it.
write that clears some of the set bits 2 to 7              ``ERR_QID`` keeps its value while any of  ``ERR_QID`` keeps its value
                                                           them stays set, although it can name a
                                                           drop whose bit is cleared
write that clears every set bit                            ``ERR_QID`` keeps its value until the     as in release 1.1
                                                           next drop of bits 2 to 7
``DB_RANGE``, ``DB_VALUE``, ``CMD_ABORT`` or ``CMD_DONE``  ``ERR_QID`` keeps its value. These bits   ``ERR_QID`` keeps its value
                                                           never hold it.
bit from 2 to 7 masked in ``IRQ_EN``                       holds ``ERR_QID`` as an enabled bit does  no effect on ``ERR_QID``
core reset or PLL control change                           ``ERR`` and ``ERR_QID`` keep their        ``ERR`` and ``ERR_QID`` keep their
                                                           values. Bits 2 to 7 that stay set hold    values
                                                           ``ERR_QID`` across it.
APB reset                                                  ``ERR`` and ``ERR_QID`` are 0             as in release 1.1
=========================================================  ========================================  ======================================

5.5 ID
------

``ID`` reads a constant that tells the part, its release and its speed grade
apart. Releases before 1.4 read 0x51CE0001 at every grade.

=====  ===========  ==========================================================
Bits   Field        Value
=====  ===========  ==========================================================
31:16  ``PART``     0x51CE
15:8   ``RELEASE``  release, major in bits 15:12 and minor in bits 11:8 (0x14
                    for release 1.4)
7:6    reserved     0
5:0    ``GRADE``    highest ``FB_DIV`` that ``PLL_CTRL`` accepts, 8 for the
                    800 MHz grade and 9 for the 900 MHz grade
=====  ===========  ==========================================================

Release 1.4 therefore reads 0x51CE1408 at the 800 MHz grade and 0x51CE1409
at the 900 MHz grade.

6 Queue operation
=================

6.1 Pointers and checks
-----------------------

Each queue pair has a context word and a pointer word. All arithmetic on an
index is modulo the queue's size. A doorbell or report is applied only if the
queue pair is enabled, and is otherwise dropped and logged. A doorbell or
report to a disabled queue pair whose value or count is also out of range
logs ``DB_DISABLED`` or ``FD_DISABLED`` alone.

=====================  =====================================================
Operation              Rule
=====================  =====================================================
SQ tail doorbell *v*   valid if *v* < SQ size. SQ tail := *v*.
CQ head doorbell *v*   valid if *v* < CQ size. CQ head := *v*.
fetch-done *c*         valid if 1 <= *c* <= fetch pointer - head.
                       SQ head := head + *c*.
completion             full if CQ head = next tail, where next tail is 0 when
                       the tail is the size minus one and tail + 1 otherwise.
                       If not full: entry at CQ tail with the stored phase,
                       CQ tail := next tail, phase inverted when next tail is 0.
=====================  =====================================================

6.2 Fetch requests
------------------

When an SQ tail doorbell moves the tail away from the fetch pointer, the
slice requests the entries from the fetch pointer up to the entry before the
tail, and the fetch pointer becomes the tail. A range that wraps past the end
of the queue is split into two requests: the first covers the entries up to
the end of the queue and the second starts at index 0. Requests of one queue
leave in index order. When the slice has no room for a request, the queue is
marked pending and its request leaves later, covering everything up to the
tail at that time. A doorbell that leaves the tail equal to the fetch pointer
issues no request.

6.3 Completion entries and interrupts
-------------------------------------

Each accepted completion gives one entry, in the order in which completions
of that CQ were accepted at ``cpl_``. The entry carries the SQ head of the
same queue pair as it stands when the entry is built. If ``IEN`` is set, an
MSI-X request with the queue pair's vector follows, and it is presented at
``msix_`` only after its entry has been accepted at ``cqe_``. MSI-X requests
of one slice leave in the order of their entries.

6.4 Merged doorbells
--------------------

The doorbell merge buffer holds up to 16 doorbells keyed by queue pair and
doorbell (SQ tail or CQ head). Each entry holds a newer value and, after a
merge, the value that it replaced. The outcome of writes to one doorbell is
as follows.

=================================================  ==============================
Case                                               Outcome
=================================================  ==============================
write hits a waiting entry holding one value       newer := write, older := the
                                                   replaced value; the entry
                                                   keeps its place
write hits a waiting entry holding two values      the write takes a new entry
                                                   behind it; later writes merge
                                                   only into the newest entry
write hits an entry leaving in the same cycle      the write takes a new entry
write misses                                       the write takes a new entry
buffer full and the write does not merge           the write waits at ingress;
                                                   ``db_ready`` is low while a
                                                   second write waits behind it
=================================================  ==============================

``db_ready`` does not depend on the write offered.

At the slice an entry applies its newer value if it is valid and otherwise
its older value. An invalid value is logged as ``DB_SIZE`` or
``DB_DISABLED``, once for the entry. A valid older value that a valid newer
one replaces is not logged. Writes of 5, 16 and 17 to the tail of a 16-entry SQ thus
apply 5, whatever the timing, and log the other two.

6.5 Full completion queue, park and replay
------------------------------------------

A completion to a full CQ is not written. It and every later completion to
that CQ wait in the slice's park queue, in arrival order, while completions
to other queues go on. The park queue holds 8 completions, all of one CQ.
The parked completions are retried in order once a CQ head doorbell to that
queue pair has been applied. A retried completion that finds the CQ still
full waits again. A context write to the queue pair drops its parked
completions, each logged as ``REPLAY_DROP``, and so does a retry that finds
the queue pair disabled.

A completion that the park queue cannot take waits at the head of its
slice's completion input, and every completion to that slice waits behind
it. A further completion to a CQ that already has 8 completions waiting is
held until one of them has been written or dropped. A completion to a second
full CQ of the slice is held until a CQ head doorbell or context command to
its own queue pair has been applied, or a parked completion has left, and is
then retried. Completions to other queues of the slice therefore go on only
while a full CQ has at most 8 completions waiting and no completion to a
second full CQ is held. Once a held slice's input is full,
``cpl_ready`` falls for every queue, until the host of the held completion's
CQ frees room or firmware rewrites that queue pair's context.

``cpl_ready`` also falls while ``cqe_ready`` or ``msix_ready`` is held low,
and while completions reach one slice faster than it serves them, since the
slice's input queue then fills. CQ head and SQ tail doorbells and fetch-done
reports never wait for output space, so a full CQ never blocks the doorbell
that frees it.

6.6 Order between operations
----------------------------

Each slice applies one operation per cycle. Operations on one queue pair take
effect in the order in which the slice applies them, with the same result as
if each were applied alone. Operations reach a slice in the order in which
they were accepted at one port (doorbells after the merge buffer's reordering
described above). Between different ports the order is free. The outcomes
where requests meet are as follows.

========================================================  ==========================================
Case                                                      Outcome
========================================================  ==========================================
back-to-back updates of one queue pair                    as if applied one at a time
doorbell and completion to one queue pair in one cycle    order free, both applied
CQ head doorbell and completion to a full CQ together     order free; the entry is written either at
                                                          once or after the replay
context write and traffic to the same queue pair          traffic applied before the command sees the
                                                          old context, after it the new; which one an
                                                          operation meets is free unless it was
                                                          accepted after ``CMD_DONE``
doorbell or report to a queue pair disabled by a command  dropped and logged
fetch requests of one queue                               in index order
entries of one CQ                                         in completion order
entries of different CQs, fetch requests of different     order free
queues, MSI-X requests of different slices
MSI-X request and its entry                               MSI-X after the entry is accepted
========================================================  ==========================================

An operation accepted before a context write to its queue pair meets either
that write's context or the one before it, never the context of a later
write. Doorbells
and fetch-done reports never wait for output space, and each slice serves its
input queues in turn, so they are applied within a few tens of cycles, while
a command takes longer than that from one ``CMD`` write to the next at its
slice. A completion can wait longer, in the skid buffer behind the
completion port or in the slice's input queue, behind a completion that the
park queue cannot take (section 6.5).
Such a completion counts the context writes to its own queue pair that pass
it while it waits. A completion that two context writes have passed, such as
a disable and a re-enable of its queue pair, is dropped and logged as
``CPL_DISABLED``, so it never reaches the queue created by the second write.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The core clock is the PLL output, 100 MHz times ``FB_DIV`` (800 MHz after
reset). The speed grade is chosen when the design is built, by the ``qce_top``
parameter ``SPEED_GRADE`` (800 or 900, in MHz). Its default is the macro
``QCE_SPEED_GRADE`` where that is defined and 800 otherwise, so a simulation
can select a grade without overriding a parameter. The grades are as follows.

==========  ============  =================  ===============  ==============
Grade       ``FB_DIV``    Core clock         Core period      ``ID``
==========  ============  =================  ===============  ==============
800 MHz     1 to 8        100 to 800 MHz     1.25 ns at 8     0x51CE1408
900 MHz     1 to 9        100 to 900 MHz     1.111 ns at 9    0x51CE1409
==========  ============  =================  ===============  ==============

The APB clock is asynchronous to the core and reference clocks. In
``test_mode`` the PLL is bypassed and the core clock is ``ref_clk``.

7.2 Resets
----------

The design has two reset inputs. Each is asserted asynchronously and released
inside the design synchronously to each clock that it resets. The table gives
each reset's effect and minimum length.

===============  ==========  ==============================================================
Reset            Minimum     Effect of this reset alone
===============  ==========  ==============================================================
``rst_n``        10 ns       core reset: ``db_ready``, ``fd_ready``, ``cpl_ready``,
                             ``fetch_valid``, ``cqe_valid`` and ``msix_valid`` fall at
                             once; every doorbell, report, completion, entry and request
                             inside the engine is lost; a context command in progress is
                             lost and logged as ``CMD_ABORT``. Every command accepted since
                             the last APB reset logs exactly one of ``CMD_DONE`` and
                             ``CMD_ABORT``, and for one that core reset meets, which one is
                             free. ``STATUS.CORE_READY`` reads 0 up to three ``apb_pclk``
                             cycles after core reset is asserted. The applied PLL controls
                             return to 8 and running, and the values in ``PLL_CTRL`` are
                             applied again after the reset. The APB registers keep their
                             values.
``apb_presetn``  10 ns       the APB registers, ``PLL_CTRL`` included, return to their
                             reset values; ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
                             and ``apb_irq`` are 0 during the reset, and ``apb_pready``
                             stays low at the first three rising edges of ``apb_pclk``
                             after it (section 5). A command that the core has already
                             taken runs to its end without being reported. A ``CMD`` write
                             whose request the core has not yet taken is lost; for a
                             ``CMD`` write shortly before the reset either may happen
                             (``CMD_BUSY`` reads 1 while a taken command runs). Logged
                             events that arrive during the reset may be logged after it. If
                             ``PLL_CTRL`` held other than its reset values, the PLL control
                             change of section 5.2 follows; otherwise the core is not
                             disturbed.
===============  ==========  ==============================================================

Core reset is also asserted at once while the raw PLL lock is low, and during
a PLL control change. It is released two core clock cycles after all its
causes have ended. Each slice then writes the initial context word (all 0, so
the queue pair is disabled) and the initial pointer word into all 256 of its
entries, which takes 256 cycles. The ports ``db_ready``, ``fd_ready`` and
``cpl_ready`` stay low until every walk is done. ``STATUS.CORE_READY`` is
synchronized into the APB clock domain and reads 1 up to three ``apb_pclk``
cycles after the ports open. A transfer offered in the first cycle in which
a ready is high is taken.

In ``test_mode`` the reset synchronizers are held released, the raw lock is
ignored and the PLL is bypassed. Scan shift uses ``scan_en`` with
``ref_clk`` as the core scan clock and ``apb_pclk`` for the APB chain.

7.3 Modes
---------

=========  ===============================================================
Mode       Settings
=========  ===============================================================
``func``   ``test_mode`` = 0, ``scan_en`` = 0; ``core_clk``, ``ref_clk``,
           ``apb_clk``
``shift``  ``test_mode`` = 1, ``scan_en`` = 1; ``scan_clk`` on ``ref_clk``
           through the PLL bypass, ``apb_clk``
=========  ===============================================================

8 Throughput and latency
========================

Without back-pressure at the outputs, the engine accepts one doorbell and one
completion per cycle, sustained, when the traffic spreads over the slices.
Without contention, the time from a doorbell's transfer at ``db_`` to the
transfer cycle of its fetch request at ``fetch_valid`` (both requests of a
wrapped range) is at most 14 cycles, and so is the time from a completion's
transfer at ``cpl_`` to its entry at ``cqe_valid``. Under any mix of traffic
to a slice, with no full CQ and no back-pressure at the outputs, a
completion's entry leaves within 80 cycles of its transfer at ``cpl_``: each
of up to 8 completions ahead of it in the slice's input queue waits at most
one turn of each of the 7 sources of the slice's arbiter, to which the
14-cycle latency and the pin buffers add.

9 Slice ports
=============

``qce_slice`` holds 256 queue pairs. Its ports carry local indices; the spine
adds the slice number. Inputs from the spine are broadcast buses with a valid
per slice and credit returns; outputs are valid/ready streams. Every slice port
is registered inside the slice. Widths and field positions are defined in the
RTL package ``qce_pkg``.

================  =====  ======  ===================================================
Port              Dir    Width   Function
================  =====  ======  ===================================================
``clk``           in     1       core clock (``scan_clk`` in shift mode)
``rst_n``         in     1       synchronous core reset, active low
``scan_en``       in     1       scan shift enable
``scan_in``       in     8       scan chain inputs
``scan_out``      out    8       scan chain outputs
``ready``         out    1       reset walk done
``db_valid``      in     1       doorbell valid
``db_data``       in     34      index, SQ or CQ, newer and older value, older valid
``db_sq_credit``  out    1       one SQ doorbell slot freed
``db_cq_credit``  out    1       one CQ doorbell slot freed
``fd_valid``      in     1       fetch-done report valid
``fd_data``       in     20      index, count
``fd_credit``     out    1       one report slot freed
``cpl_valid``     in     1       completion valid
``cpl_data``      in     105     index, command identifier, status, result dwords,
                                 context writes passed (0 to 2)
``cpl_credit``    out    1       one completion slot freed
``cmd_valid``     in     1       context command valid (one at a time)
``cmd_data``      in     137     index, read flag, context word
``fetch_valid``   out    1       fetch request valid
``fetch_ready``   in     1       fetch request ready
``fetch_data``    out    81      marker, address, index, first index, count
``cqe_valid``     out    1       entry valid
``cqe_ready``     in     1       entry ready
``cqe_data``      out    202     marker, interrupt flag, index, entry and address
``msix_valid``    out    1       MSI-X request valid
``msix_ready``    in     1       MSI-X request ready
``msix_data``     out    20      marker, vector, index
``err_valid``     out    1       drop logged
``err_data``      out    11      error bit number, index
================  =====  ======  ===================================================

A context command leaves a marker in each of the three output streams of its
slice after every item issued before it. The markers are not presented at the
top-level ports. The entry-stream marker of a read command carries the context
word in bits 127:0 and the pointer word in bits 191:128. The top reports the
command done once every item ahead of the three markers has been accepted at
the ports.
Inside a slice, the SQ identifier and ``qid`` of an entry, and the ``qid`` of a
fetch request, are left 0; the spine fills them in from the index and the
slice number.
