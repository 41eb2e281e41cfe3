.. ==========================================================================
.. design_review.rst -- plan review findings and their fixes
.. ==========================================================================

============================
Binturong-QCE design review
============================

The plan of Binturong-QCE was reviewed before design work against the
requirements alone. The review worked concrete cases through the plan, such as
queue states, reset sequences, budgets and floorplan sizes, and reported only
faults that it could show. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs, with what they cover.
Sections cited as the specification's are those of the Binturong-QCE
specification, and the others those of the Binturong-QCE interface
specification.

A finding is high when it loses or corrupts data, hangs traffic or breaks a
limit of the specification. It is medium when it lowers a rate or makes a
check measure the wrong figure, and low when a count or estimate was wrong
without effect on function.

1 Plan review
=============

The plan review found the following faults.

====  ======================================  ========  ====================================  ==============================
No.   Failing case                            Severity  Fix                                   Covered by
====  ======================================  ========  ====================================  ==============================
1     CQ full check ignores the wrap. A CQ    high      The CQ is full when the head equals   ``+test=cq_full``, CQs of 2, 3, 4
      of 4 entries with head 0 and tail 3 is            the wrapped next tail, which is 0     and 4,096 entries filled to
      full, but tail plus one gives 4, which            when the tail is the size minus one   full and one past, the extra
      never equals the head, so a fourth                (interface specification, section     completion waiting.
      entry overwrites index 0 before the               6.1).
      host has read it.

2     First pass of every CQ carries phase    high      The stored bit is the tag of the      ``+test=cq_full``, first entries
      0. The reset walk cleared the phase               next entry. A context write sets the  after reset and after delete
      bit, and NVMe hosts wait for phase 1              pointer word to every pointer 0 and   and re-create, phase 1 from
      on the first pass, so the first entry             phase 1, and the reset walk writes    index 0.
      is never seen. A queue deleted and                the same word.
      created again kept its old pointers.

3     One full CQ stops every completion. A   high      Each slice has a blocked map and a    ``+test=cq_full``, one CQ held
      paused guest leaves its CQ full, the              park FIFO of 8 entries, so the full   full with two completions
      squash stalls the slice, its                      CQ's completions wait while every     parked while completions to
      completion credits run out, and the               other queue keeps its rate, up to 8   every other queue keep their
      single completion port then stalls all            waiting completions. A further one    rate. The limit of 8 is
      2,048 queues.                                     holds its slice's completion input,   stated, not tested.
                                                        and ``cpl_ready`` then falls for
                                                        every queue until that host writes
                                                        its CQ head or firmware rewrites the
                                                        queue pair's context (interface
                                                        specification, section 6.5).

4     A squashed completion can wait          high      A context write to the queue drops    ``+test=disable``, disable of a
      forever. The host resets a virtual                its parked completions and logs       queue with parked completions.
      function and firmware disables its                them, a replayed completion to a      ``+test=disable``, one-entry
      queues while a completion to its full             disabled queue is dropped and         queue refused.
      CQ is parked, so no CQ head doorbell              logged, and enabling a queue of one
      will come. A CQ of one entry is always            entry is refused with
      full.                                             ``apb_pslverr``.

5     Lock loss and divider changes act only  high      Core reset is asserted                ``+test=pll``, divider
      through the failing clock. With                   asynchronously from the raw lock and  change, PLL reset and lock
      synchronous reset and scan flops                  ``rst_n`` through an unscanned        loss in mid-traffic, ports
      without reset, the core sees a lock               synchronizer. PLL controls are        closed at once and walk done
      loss only after several edges of an               applied only under core reset, and    after relock. ``+test=pll``,
      unlocked clock, and a stopped clock               only divider values 1 to 8 are        illegal divider refused.
      never resets it. Divider values 9 to              accepted.
      63 run the core above 800 MHz.

6     Merging turns an invalid doorbell into  medium    The merge entry keeps the value it    ``+test=merge``, a valid and
      a lost valid one. CQ head writes of 10            replaced. The slice applies the       then an invalid write to one
      and then 70 to a CQ of 64 entries                 newer value if it is valid,           doorbell, merged, for SQ and
      merge to 70, which the slice drops, so            otherwise the older one, and logs     CQ.
      the valid 10 is lost too.                         the value not applied.

7     The slice mapping puts common SR-IOV    medium    The slice is the exclusive OR of      ``+test=workload``, workload of 63
      traffic on one slice. With the slice              bits 2:0 of the queue pair and of     virtual functions with one I/O
      taken from the queue pair alone, 63               the function.                         queue each, against the
      virtual functions with one I/O queue                                                    doorbell and completion rate
      each all use the same slice, whose                                                      goals.
      completion rate then falls far below
      one per cycle.

8     The second part of a wrapped fetch      medium    The range is split in the same        ``+test=latency``, latency of
      range leaves late. With size 16, fetch            update, and the second request        both requests of wrapped
      pointer 14 and a new tail of 2, the               leaves one cycle after the first      ranges, at most 14 cycles.
      remainder went through the pending map            from a hold register, 13 cycles in
      and left at edge 15 or 16.                        all.

9     A completion FIFO depth chosen by       medium    The depth is chosen nearest the       ``+test=cq_full``, a burst to one
      cells alone can cap the rate. A slot              planned slice size only among the     CQ at one completion per cycle
      stays taken for the credit loop of                depths that cover the credit loop     at the chosen depth.
      about 5 to 6 cycles, so a depth of 4              (specification, section 5.3).
      allows at most about 0.8 completions
      per cycle into one slice.

10    The latency table left out the station  low       The broadcast buses have no register  Placed timing of that path.
      register of the broadcast buses.                  between the launch register and the   ``+test=latency``, bench latency
      Counted, the worst path took 13 cycles            station of the target row, a single   figures.
      instead of the 12 planned.                        wire stage of up to about 420 um
                                                        that is confirmed at placement.

11    The plan's utilization is not the       medium    The plan's definition, cell area      Floorplan check in CI.
      figure that the tools print. Sign-off             over the free row area, is measured
      counts macros and taps over the whole             by the project's own script, and the
      core, about 62% for the planned slice             README gives both figures.
      against the planned 54%.

12    The fake macros' Liberty power exceeds  low       Every SRAM clock pin is gated by its  IR drop at sign-off for each
      the assumed figures. At 800 MHz their             access enable. The drop is then       level, with both power figures
      models charge 2.2 mW per clock pin,               computed on the safe side.            in the README.
      and sign-off adds the assumed macro
      power on top.
====  ======================================  ========  ====================================  ==============================

2 Not adopted
=============

Two changes proposed with the review were not adopted, for the reasons below.

====  ========================================  ========================================================================
No.   Proposal                                  Reason
====  ========================================  ========================================================================
A     Locking ``cells`` at the estimates of     Synthesis settings alone move the count by half, so the locked setting
      22,000 for a slice and 16,000 for the     is twice each estimate. The estimates are met by the sizing parameter.
      top.

B     Choosing the completion FIFO depth by     The depth is the slice's sizing parameter, set after the first synthesis
      function alone.                           within 4 to 16 (specification, section 5.3). Finding 9 bounds it from
                                                below.
====  ========================================  ========================================================================

3 Second review
===============

The changed plan was reviewed again in the same way. The cases found, and the
state of each, are as follows.

====  ==================================  ========  ================================  ==========================  ================
No.   Failing case                        Severity  Fix                               Covered by                  Status
====  ==================================  ========  ================================  ==========================  ================
13    The neighbours had no clock         high      The port ``core_clk_out`` is      Check of its arrival        fixed; offset
      synchronous to ``core_clk``, so               taken from a balanced point of    against the port registers  30.7 ps at SS
      their interface registers could               the clock tree (interface         in the clock-tree script,   in run R10
      not be timed against the port                 specification, section 3.1).      flat on the routed
      budgets.                                                                        assembly, 0 to 62.5 ps.

14    Core reset cleared the pointers     high      The reset walk also writes every  ``+test=disable``, core     fixed
      but left the queues enabled, so               context word with ``EN`` = 0.     reset in mid-traffic, then
      traffic after a core reset was                Firmware programs the contexts    traffic to queues enabled
      applied to the old contexts from              again after a core reset.         before it, dropped and
      index 0.                                                                        logged.

15    Fetch-done reports out of order     high      Reports for one queue must        Bench assertion at the      fixed in the
      freed unread SQ slots. A report               arrive in request order, and the  fetch-done interface.       specification,
      for a later request that arrives              fetch engine holds back early                                 weakness remains
      first advances the SQ head past               ones (interface specification,
      entries of an earlier request that            section 4.2). A report carries
      are not read yet, and the host may            no index, so the engine cannot
      overwrite them.                               detect a reordered report. This
                                                    weakness remains.

16    A disable could finish with old     high      A command is done only after a    ``+test=disable``,          fixed
      entries still waiting. The command            marker through each output        disable under output
      was done once it passed the                   stream has reached the output     back-pressure, nothing for
      pipeline while entries of the                 registers.                        the queue after
      queue still waited in the output                                                ``CMD_DONE``.
      FIFOs and the return network, so a
      late entry could reach memory that
      the host had reused.

17    The top's IR check had no load for  medium    The top's IR analysis must load   First top-level IR run.     confirmed: the
      the slices, whose current flows               every slice with its own                                      top's run counts
      through the top's mesh, so the                signed-off power (specification,                              99.2 mW of slice
      top's drop was computed too low.              section 8). The sign-off                                      and PLL power
                                                    command's documentation states
                                                    that a hardened block's own
                                                    run's power is added at the top
                                                    by default.

18    Two invalid doorbells merged after  medium    A hit on an entry that already    ``+test=merge``, a valid    fixed
      a valid one discarded it. Writes              holds two values takes a new      and two invalid writes to
      of 5, 16 and 17 to the tail of a              entry (interface specification,   one doorbell, merged.
      16-entry SQ merged so that the                section 6.4).
      entry held only 17 and 16, and the
      valid 5 was lost.
====  ==================================  ========  ================================  ==========================  ================

4 Protocol models
=================

The protocol and pipeline models (Binturong-QCE protocol models, section 6)
found the following faults in the protocol as first written.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
19    A fetch-done report accepted        high      Doorbells and reports never wait  ``+test=model_cases``, disable  fixed; the
      before a disable was applied after            for output space and are served   swept around a waiting report,  completion held
      the queue pair was enabled again,             in turn, so they are applied      head and fetch pointer of the   behind a full
      moving the new queue's SQ head.               before a following command        new queue checked.              park by row 22
                                                    reaches the slice (interface
                                                    specification, section 6.6). A
                                                    completion held behind another
                                                    CQ's full park stayed exposed.  

20    A parked completion was written     high      A context write drops the parked  ``+test=model_cases``,          fixed
      into the queue created in place of            completions of its queue pair     ``+test=disable``.
      the deleted one.                              and logs them before it is done.

21    A command's marker found no slot    medium    A command reserves its marker     ``+test=model_cases``, command  fixed
      in the fetch request FIFO, because            slots at its grant and enters an  swept against waiting and
      requests of operations ahead in               empty pipeline.                   wrapped requests under
      the pipeline filled it first.                                                   back-pressure.
====  ==================================  ========  ================================  ==============================  ================

5 Change after the RTL freeze
=============================

The case left open by row 19 was shown by a directed test on the frozen RTL
(run R12) and fixed in the RTL. The change was then read against the two
specifications alone, in the same way as the plan, and the cases found are
listed below with the change's own row.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
22    A completion to queue pair A waits  high      Each waiting completion counts,   ``+test=model_cases``, in each  fixed
      in a slice's input queue behind               up to two, the context writes to  slice: held completions in the
      another CQ's full park, and a                 its own queue pair that pass it,  input queue (at its head and
      second at the completion skid                 in the spine's skid buffer and    behind others) and the skid
      buffer. Firmware disables A and               in the slice's input queue. One   buffer across two and four
      enables it again with a new base.             with a count of two is dropped    writes, all dropped and
      Once the park drains, both old                and logged as ``CPL_DISABLED``    logged, and the new queue
      completions are written into the              (specification, section 4.4).     starting at index 0, phase 1.
      new CQ at index 0 with phase 1.                                                 Each half of the count turned
                                                                                      off alone fails it.

23    A dropped completion to an          low       The bit's description also        Interface specification,        fixed
      enabled queue pair was logged                 names a completion that two       section 5.4.
      under a bit described only as a               writes have passed.
      completion to a disabled queue
      pair.

24    The slice's pin and bus counts      low       The counts give the completion    Specification, section 6.1.     fixed
      still gave the 103-bit completion             bus with its two added bits.
      input.

25    The order rule spoke of any         low       The rule names a context write    Interface specification,        fixed
      context command, while only                   to the operation's queue pair.    section 6.6.
      writes to the same queue pair are
      counted, so a read or a write to
      another queue pair in between
      broke the literal rule.

26    The spine's comment and the         low       Both now say which boundary       Reading.                        fixed
      specification placed the                      cycle is counted where.
      boundary cycle's count on the
      wrong side.

27    The assertion held only against a   low       A flag from a write's arrival to  Assertions in every bench       fixed
      write arriving in the cycle of                its update, with assertions that  run.
      another's update, not against a               no write arrives while it is set
      second arrival before the first               and none is applied while it is
      update, which would double one                clear, and at the spine, one
      count and miss another.                       launched write at a time.

28    The slice's input queue stored      low       The queue stores the completion   Synthesis.                      fixed
      the count twice, in its storage               without the count.
      and beside it.
====  ==================================  ========  ================================  ==============================  ================

The reading also relied on the following facts of the unchanged RTL, which
were checked there. Commands and completions pass one station register
between their launch registers and the slice, in every row. A command's
launch valid is a one-cycle pulse to one slice, and the next command is
launched only after the previous one is done. The skid buffer's input ready
is its registered tail-empty flag. The update stage's write flag is high for
one cycle at the update of a live write and never for a read.

The spine counts writes as they are launched. A completion that is granted
after a second write has reached the slice but before that write's update
is therefore dropped, although it would meet the first write's context.
Because every context write also sets the pointer word to its initial
value, the queue that the completion would have reached is replaced a few
cycles later, and the drop is kept. The directed cases proposed with the
reading for the boundary cycles (a write launched in the cycle of a take,
with the completion at the skid buffer's head and in its tail, a write and
a completion in their launch registers together, a slot committed and
pushed again between a write's arrival and its update, interleaved reads
and writes to other queue pairs, and a core reset with counts held) were
not added as separate tests.

6 Release 1.1 change
====================

Release 1.1 changes which drop ``ERR_QID`` holds, as an ECO on the 1.0
database. The change was read against the interface specification and
the change alone, in the same way as the plan, and the cases found are listed
below with the change's own row.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
29    A burst of drops overwrote          medium    A drop loads ``ERR_QID`` only if  ``+test=errors``, its           fixed in release
      ``ERR_QID``. Drops to three                   every bit from 2 to 7 set before  ``ERR_QID`` case, which fails   1.1. The 1.0
      disabled queue pairs before                   its cycle is cleared in that      on the 1.0 RTL.                 database keeps
      firmware reads the register leave             cycle, so the register holds the                                  the 1.0 rule.
      the third one's ``qid``, so the               first drop (interface
      queue pair whose drop raised the              specification, section 5.4).
      interrupt is not known.

30    The rule said that none of bits 2   medium    The rule asks that every bit set  ``+test=errors``, a drop of     fixed in the
      to 7 set before the drop's cycle              before the cycle is written 1 in  the bit that the write clears,  text
      may still be set at its end. A                it, whether or not a drop sets    swept over the write's cycle.
      drop of the bit that the write of             it again.
      the same cycle clears leaves that
      bit set, yet loads ``ERR_QID``, as
      the table says.

31    A cycle is a core clock cycle       low       Section 5.4 counts ``apb_pclk``   Reading.                        fixed in the
      unless stated otherwise, and the              cycles and puts a write in the                                    text
      rule did not say which clock it               cycle that ends at the edge
      counted or which cycle a write                completing its access phase.
      belongs to.

32    The first drop was not defined      medium    The text gives the transfers as   ``+test=errors``, three drops   fixed in the
      across the clock crossing. Drops              the RTL makes them: drops         collected behind a              text
      within a few cycles could be                  collected while one is under      ``DB_VALUE`` transfer and
      logged together, with no rule for             way, the ``qid`` of the latest,   logged in one cycle.
      the ``qid`` that they leave or for            logged in order, and the window
      their order.                                  that the synchronizers set.

33    A core reset or a PLL control       medium    ``ERR`` and ``ERR_QID`` keep      ``+test=errors``, a divider     fixed in the
      change with bits 2 to 7 set, and a            their values, set bits still      change and a core reset with    text
      drop still crossing when core                 hold ``ERR_QID``, and a drop in   bits set, drops before and
      reset is asserted, had no stated              the crossing is logged or lost    after the clear, and a core
      outcome.                                      together with its ``qid``.        reset swept over a drop's
                                                                                      crossing.

34    Firmware cannot tell the release    low       None now. A change of ``ID``      None until release 1.4, whose   fixed in 1.4
      from the engine, since ``ID``                 needs its own metal change of     ``ID`` gives the release
      reads 0x51CE0001 in both.                     the constant, so firmware must    (row 55).
                                                    know the release from the
                                                    product's documentation.
                                                    Release 1.2 keeps 0x51CE0001,
                                                    because the locked testbench
                                                    reads it.

35    After a write that clears only      low       A note in the text and in the     ``+test=errors``, partial       fixed in the
      some of bits 2 to 7, ``ERR_QID``              table's row for such a write.     clears.                         text
      can name a drop whose bit is
      already cleared.

36    ``CMD_DONE`` carries no ``qid``     low       ``CMD_DONE`` is named in the      ``+test=errors``, a drop with   fixed in the
      either, but was not named with the            text and the table. Bits 2 to 7   ``CMD_DONE`` set, and a drop    text
      other such bits, and the effect of            hold ``ERR_QID`` whatever         over a bit masked in
      ``IRQ_EN`` on ``ERR_QID`` was not             ``IRQ_EN`` says.                  ``IRQ_EN``.
      stated.

37    The register map gave no release,   low       The map gives the rule of each    Reading.                        fixed in the
      and bits 31:11 of ``ERR_QID`` and             release, bits 31:11 read 0, and                                   text
      the meaning of its reset value                ``ERR_QID`` is meaningful only
      were not stated.                              while a bit from 2 to 7 is set,
                                                    because 0 is also a ``qid``.

38    Several drops logged in the cycle   low       The table's first row gives one   ``+test=errors``, three drops   fixed in the
      of the write that clears every set            of them, which one is free, for   logged in the cycle of the      text
      bit, and in release 1.0 while bits            both releases.                    clearing write, swept.
      are set, were not covered by the
      table.
====  ==================================  ========  ================================  ==============================  ================

7 Release 1.2 clock gating
==========================

Release 1.2 gates the clocks of the slice's register banks (specification,
section 11.1). The change was read against the requirements, the
specification and the change alone, in the same way as the plan, working
through writes whose enable changes in their cycle, shift and capture
through the gates, a slice reset with its banks gated, and the insertion
budget with the gates in. The faults found are
below, with one found at layout (row 40). The cases worked without a fault
were a write whose pointer and push change at one edge, a withdrawn push,
the fetch store's two write ports, a write and a pop of one entry, every
enable against its old load condition, shift with ``scan_en`` high, capture
with it low, the step from shift to capture, a slice reset with stale
storage, and hold at the gates' enables.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
39    The text said that the bank gates   high      The text gives the tree depth     Flat insertion and skew of the  fixed in the
      moved the top's target by the full            and latest flop with and without  routed assembly at SS and FF,   text
      rise of the slice's insertion. At             the gates and how the top's       ``func`` and ``shift``
      that rate the 188 ps slice gives              target follows the latest group.  (release run).
      614 ps at the top, over the 600 ps            The slices stood 15 ps below the
      limit.                                        band leaves before the gates.

40    With ICGx1 bank gates the slice's   high      Each bank gate is sized to ICGx4  Flat insertion at SS, 576.1 ps  fixed
      tree grew two levels and its                  before the tree is built.         in the release run R16.
      insertion from 156 to 210 ps. The
      slices set the top's target, and
      its insertion reached 636 ps.

41    The top's limit of 101.0 mW is      low       None in the limit, which is the   Sign-off's power group at both  limit as locked
      9.92% below the 112.12 mW of R15,             specification's and locked. The   levels, release run.
      and eight slices at their 11.0 mW             release is judged on both
      limit give 101.9 mW, so the                   figures, and each must be met.
      slice's limit alone does not keep
      the top's.

42    The text planned every enable at    low       The text gives an enable's        Sign-off's slack group, which   fixed in the
      1.25 ns while the gate's clock                budget as the period less the     times the gates' enables, and   text
      leads its flops', and quoted only             gate's lead, setup and            the routed ENA slack in the
      slack at ideal clocks.                        uncertainty, and the routed       specification, section 11.1.
                                                    worst slack (65.5 ps).

43    The chain table gave 8 x 751        low       The table gives 755, from the     Scan shift simulation of the    fixed in the
      flops, 6,008, for a slice of                  stitching report.                 routed slice, chain lengths     text
      6,040 scan flops.                                                               against the stitching report.
====  ==================================  ========  ================================  ==============================  ================

8 Release 1.3 floorplan
=======================

Release 1.3 derives the slice outline again at 54% starting utilization and
lets the die follow (specification, sections 6.1 to 6.4). The change was
read against the requirements, the specification and the change alone,
working through the pin density and order on both narrower die edges, the
spine's routing demand beside row 0, the trunk and insertion at the new
width, the bumps' feed points, the bands' utilization, and the offsets and
channels on the grid. Rows 44 to 50 are its faults. Rows 51 to 53 were found
at layout, and row 54 by the trace of the slice's hold buffers on the
release 1.2 layout. The cases worked without a fault were the bottom edge's
675 pins in their regions at two M5 tracks apart, the top edge's 214 pins,
each interface group against its logic, the spine's vertical tracks
(about 2,500 before derating) and horizontal tracks at the slices' pin
edges, the trunk's four buffers at most 100 um apart, the bands' room for the
top's cells, the slice offsets (370 and 517 times 0.192 um), the channels of
7.464 um, the die (4,218 sites) and the right-hand slices at 2,469 sites, the
arithmetic of section 6.1, and the slice's 645 pins on its unchanged edge.
The pin placer's clearance to the M5 straps was not worked through.

The requirements fix the outline at RTL freeze. Release 1.3 keeps release
1.2's RTL and takes its outline from the specification's release 1.3
limits, which hold the new outline goals.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
44    At the die's width of 227.772 um    medium    Each bump column stands midway    Sign-off's IR group at the top  fixed
      the bump columns (die width / 6)              between a VDD and a VSS strap     with the 140 feed points, and
      fell beside an M9 strap of the                nearest its place, and the bump   the project's feed point check
      other net in three columns, so 17             script stops on a bump with       (release run). The bump
      of 68 core bumps covered one strap            fewer than two points.            script stopped on the
      of their net instead of two (123                                                unsnapped array (VSS bump at
      feed points against 140).                                                       170.829 um, one strap).

45    Power recovery was left out in the  low       The text gives the reason and     Review of sections 8.2, 8.2.1   fixed in the
      flow, while sections 8.2, 8.2.1               the figures with and without      and 11.1 against both           text
      and 11.1 still described it at 12             recovery at each level.           configurations.
      and 40 ps.

46    The scan pin region began at        low       The scan region starts at 70 um,  Sign-off's placement and        fixed
      67 um, 3 um inside the PLL's                  and the text gives the regions    routing groups, and the pin     
      keep-out, and the text said that              as the script sets them.          positions in the integration
      every region moved by 15.066 um.                                                notes (release run).

47    The trunk's wire lengths in         low       The table gives the lengths of    The clock plan report of the    fixed in the
      section 9.4 were those of the                 the 1.3 die.                      release run.                    text
      wider die.

48    Section 6.1 put sign-off's          low       About 9 points above the          Floorplan check of the release  fixed in the
      utilization 7 points above the                starting utilization.             run (54.0%, 56.6% placed,       text
      plan's figure, against 9.4.                                                     63.4% by sign-off's
                                                                                      definition).

49    Section 13 said that the slice's    low       Section 13 gives the corrected    Review of sections 6.1 and 13.  fixed in the
      outline stays as fixed at RTL                 planned sizes and cites 6.1.                                      text
      freeze, against section 6.1.

50    The top's floorplan script still    low       The comment gives the band's      Review of the script.           fixed
      said that the top band holds some             use on the new die.
      700 flops.

51    Global routing of the top           medium    M6 and M7, which hold no cell     Global route of every later     fixed
      overflowed by one track on 1 to 4             pins, are not derated in global   top layout without overflow,
      gcell edges in two of three runs,             routing.                          and detailed routing without
      on M2 once and on M6 twice. The                                                 violations (release run).
      M6 edges lie on the rows where
      every M8 strap's via stacks leave
      M6 pads 0.454 um tall every
      2.16 um.

52    On the narrower die the bottom      high      The band's registers are split    The project's clock script,     fixed
      band held 1,358 core clock                    by x into leaves of at most 560,  flat insertion 580.4 ps at SS
      registers, 962 of them in the                 and each band leaf's first        and skew 54.0 ps in ``func``,
      right half's leaf, whose tree came            buffer is of the trunk's size.    81.3 ps in ``shift`` (release
      out a level deeper and set the                The target fell to 528.2 ps.      run R18).
      top's target at 573.4 ps. Flat
      insertion at SS was 662.0 ps
      (limit 600) and skew in shift
      108.9 ps (limit 100).

53    The bumps' feed points are copied   low       The feed point check compares     ``make top-sources`` and its    fixed
      into the top's sign-off                       them with the floorplan's         bad case, in ``make signoff``.
      configuration by hand, and the                report and fails on a moved
      bad case named a point of the old             point of the new die.
      die.

54    Release 1.2's slice carried 6,098   medium    The slice's flops are stitched    The project's hold trace on     fixed
      hold buffers, 4,541 of them on                gate by gate: 6,346 hold buffers  the release run's slice, and
      scan inputs whose shift path                  on the 1.3 outline fall to        the shift simulation of every
      crossed from one bank gate to                 2,442, and 71 shift paths cross   chain (8 x 755 flops).
      another (80% of the shift paths,              gates.
      median skew 19.9 ps against 10.8
      under one gate).
====  ==================================  ========  ================================  ==============================  ================

9 Release 1.4 speed grade
=========================

Release 1.4 makes the speed grade a build parameter of ``qce_top``
(specification, section 9.5). The change was read against the interface
specification, sections 5.2, 5.5 and 7.1, the constraints and the
testbench, working through a divider write at and above each grade's
limit, the reset value after each reset at both grades, firmware that
reads ``ID`` as earlier releases did, the constraints and checks that carry
the period, and the bench's waits at a shorter period. Rows 55 to 60 are its
faults. The cases worked without a fault were the divider limit at both
grades, the reset value of 8 after ``rst_n`` and after ``apb_presetn``, and
the period checks of the bench, which follow the divider.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
55    Firmware of releases 1.0 to 1.3     low       Section 5.5 gives the layout and  ``+test=pll`` and the ``ID``    fixed in the
      compares ``ID`` with 0x51CE0001               the earlier value, and the        reads of every run at both      text
      and rejects release 1.4, which                integration notes tell firmware   grades (0x51CE1408 and
      reads 0x51CE1408.                             to read ``PART`` and ``GRADE``.   0x51CE1409).

56    A part of the 900 MHz grade runs    low       ``FB_DIV`` resets to 8 at both    ``+test=pll`` at 900 MHz: the   fixed in the
      at 900 MHz after firmware raises              grades, and sections 5.2 and      divider raised to 9 in          text
      the divider, and an APB reset                 7.2 give the return to 800 MHz    traffic and an APB reset with
      then returns it to 800 MHz with a             with its core reset.              a changed divider.
      core reset that firmware may not
      expect.

57    A divider one above the grade's     high      The limit comes from the          ``+test=pll`` at both grades    fixed
      limit (9 at 800 MHz, 10 at                    parameter, and every refused      (9 and 10 refused in traffic,
      900 MHz) must be refused, and a               value (the next, 0, 63, the next  core undisturbed), and the
      fixed limit of 8 would refuse                 with ``RESET``) is tested at      faults accepting 9 at 800 MHz
      the 900 MHz grade's own 9.                    both grades.                      and 10 at 900 MHz.

58    The clock check held                low       The window follows the grade      The clock check's settings at   fixed
      ``core_clk_out`` to 62.5 ps, 5%               (55.6 ps at 900 MHz).             both grades.
      of 1.25 ns, at both grades.

59    The constraints' bounds of one      low       Release 1.5 derives them from     Sign-off's sdc, exceptions and  fixed in 1.5
      core period on ``rst_n``,                     the grade's period (1,111 ps at   slack checks and flat timing
      ``apb_presetn`` and the crossings             900 MHz), each with the reason    at 900 MHz (R21).
      stay at 1,250 ps at 900 MHz,                  of the synchronizer it serves
      more than its period.                         (section 10).

60    A grade other than 800 or 900       low       Make and the constraints stop     Make's and the constraints'     fixed in the
      would build with a divider limit              on any other grade. The RTL       errors on another grade.        flow
      of its hundreds and an unchanged              itself does not check the
      period.                                       value.
====  ==================================  ========  ================================  ==============================  ================

10 Release 1.5 grades signed off
================================

Release 1.5 lays out and signs off the 900 MHz grade beside the 800 MHz
grade, from one set of sources. It changes no RTL: the worst paths by class
at 900 MHz (R21 record, section 4) met setup at global routing and at
sign-off, so no path called for a change, and none of the candidates of the
R19 record, section 6, was taken. The changes are in the constraints (row
59), the top's clock tree and the sign-off configurations. They were read
against the requirements, the specification and the locked testbench,
working through the reset sequence at both grades (the core starts at the
reset divider of 8 on every part), the testbench's stated clock period, the
``ID`` value that the bench checks, and the clock tree's balance with one
stage fewer on the slices' branch. Rows 61 to 67 are its findings.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
61    The clock insertion at SS was       medium    The slices hang on the row taps,  The clock check at both grades  fixed
      592.8 ps against 600 ps in                    without the branch buffer that    and both modes (R21), with the
      release 1.4. The slices' branch               could delay them apart from the   insertion by segment.
      buffer at each row tap added 31               station leaves. They set the
      to 33 ps to every sink of both                target, so they never took a
      levels, and no group needed it.               delay (specification, section
                                                    9.4).

62    The bottom band's leaves cannot     low       None: a finer delay at the band   The clock check's skew at both  open
      take one delay buffer without                 leaves' root would need a delay   grades and both modes (R21).
      overshooting the target, so they              cell of about 10 ps on a long
      stand 8 to 20 ps ahead of the                 net. The skew stays within its
      other groups.                                 limit.

63    The slice configuration of the      low       The 900 MHz slice's design        Sign-off's bench at             fixed
      900 MHz grade states 1.111 ns as              clock states 1.25 ns, the core    ``qce_slice_g900`` (15 of 15
      its design clock, and the locked              period at the reset divider at    items, R21).
      testbench fails every run at 0 ns,            which the bench runs the slice;
      since it accepts only the                     the 1.111 ns of its timing comes
      reference period or 1.25 ns.                  from the limits.

64    ``ID`` bit field ``RELEASE`` reads  low       None. The bench checks 0x14 and   ``+test=pll`` and every run's   open by choice
      0x14 in release 1.5, so firmware              changes in 1.5 only by the test   ``ID`` read at both grades.
      cannot tell a 1.5 part from a 1.4             of row 68, whose repair leaves
      part.                                         ``ID`` as it is (interface
                                                    specification, section 5.5).

65    ``cpl_data`` carries 383 hold       low       None: the specification's limits  The hold trace by class (R21    open
      buffers at the top at 800 MHz                 give the ``cpl_`` ports a         record, section 2).
      and 363 at 900 MHz, because its               minimum input delay of 0, and no
      minimum input delay is 0 and the              neighbour's guarantee is stated.
      flops sit beside the pins. A
      kinder minimum delay needs the
      neighbour's hold guarantee.

66    The slice's fetch scheduler pick    low       None: in 1.5 the bench changes    Coverage at both levels and     open, listed
      that does not fire                            only by the test of row 68. The   grades (line 461 of
      (``qce_slice_update.sv`` line                 branch is reached by seeds 1, 2,  ``qce_slice_update.sv``
      461) is no longer reached. The                4, 9, 11, 12 and 13 of the        uncovered, R21 and R22).
      1.4 bench's longer error-log wait             random test, which the run list
      shifted its shared random stream,             does not hold, and no directed
      and the two random runs that met              test reaches it.
      the two-cycle race in 1.3 no
      longer do.

67    The specification's limits judge    medium    None in release 1.5: the bench    Sign-off's power and ir checks  open, listed
      power and IR drop on the workload             changes only by the test of row   at ``qce_slice_g900`` (R21 and
      run, which the testbench runs at              68. The 800 MHz workload's        R22), which fail on the
      the reset divider of 8 (1.25 ns)              figures, scaled by 9/8 for the    period; the top's are judged
      at both grades. The slice at                  dynamic part, stand in as an      at 1.25 ns.
      900 MHz has no workload power,                estimate (R21 and R22 records).
      and the top's leaves out the
      slices.
====  ==================================  ========  ================================  ==============================  ================

11 Completion hold repair
=========================

A completion to a second full CQ was held behind another CQ's park until a
parked completion left, so a paused owner of the park stopped every
completion of the engine. The repair ends each hold also when the held
completion's own CQ head doorbell or context command passes the update
(specification, section 4.4). It was worked through cycle by cycle for a
release in the cycle after the rewind, a doorbell that passes the update
just ahead of the held completion, a hold that the park's own CQ caused, and
a release that finds the CQ still full. Row 68 is the fault.

====  ==================================  ========  ================================  ==============================  ================
No.   Failing case                        Severity  Fix                               Covered by                      Status
====  ==================================  ========  ================================  ==============================  ================
68    CQs A and B of one slice, 2         high      The slice keeps the index of the  The second full CQ test in      fixed
      entries each, are full; A's                   completion held at each rewind,   ``+test=model_cases`` at both
      second completion is parked and               and a CQ head doorbell or         grades, its fault in the
      B's waits behind it. B's own CQ               context command to that queue     sign-off's faults check, and
      head doorbell never released it,              pair ends the hold, as a parked   the protocol models' hold
      so once the slice's input filled,             completion's leaving does.        check (decision 3).
      ``cpl_ready`` stayed low for every
      queue until A's host wrote its CQ
      head.
====  ==================================  ========  ================================  ==============================  ================
