.. ==========================================================================
.. model.rst -- model checking of the queue protocol and slice pipeline
.. ==========================================================================

==============================
Binturong-QCE protocol models
==============================

The queue protocol and the slice update pipeline are checked with two Murphi
models, ``model/queue_protocol.m`` and ``model/slice_pipeline.m``, at the
smallest size at which requests collide: two queue pairs, one of two entries
and one of three. ``make model`` generates each verifier with Rumur, compiles
it with ``-O2 -mcx16`` and fails if a run reports an error or does not finish
within five minutes. The runs are not part of CI. Idle fields (empty queue
slots, invalid pipeline stages, free memory slots) are undefined in every
model, so that states that differ only in them are counted once.

1 Queue protocol model
======================

The protocol model holds every party of the queue protocol as a set of
messages and tables. Each step of a party is one rule, so every order of
messages between parties is explored. A message that arrives in a state that
does not expect it is an error.

The parties and what the model keeps of each are as follows.

====================  ==========================================================
Party                 Contents
====================  ==========================================================
Host                  SQ and CQ memory per slot, its own tail, head and phase,
                      and the state of each command identifier. It writes SQ
                      entries, rings the SQ tail doorbell, reads CQ entries
                      while the phase tag matches, rings the CQ head doorbell,
                      and may write an out-of-range doorbell value.
Merge buffer          Entries with newer value, older value and a leaving flag,
                      drained oldest first in two steps so that a write can hit
                      the entry that is leaving.
Slice                 Context and pointer word per queue pair, pending map,
                      hold register, blocked map, park queue and replay
                      requests, the fetch-done, completion and context command
                      inputs, and the fetch request and entry output queues.
Fetch engine          Outstanding requests per queue, in order. It reads the
                      SQ slots and reports a whole request or a leading part.
Back end              Executes fetched commands and returns completions in any
                      order.
Firmware              Enables and disables queue pair 0 by context commands.
                      Queue pair 1 stays enabled.
====================  ==========================================================

The sizes of the protocol model are as follows.

========================  =======  ==========================================
Quantity                  Value    Reason
========================  =======  ==========================================
queue sizes (SQ and CQ)   2 and 3  smallest sizes with a full CQ and a wrap
command identifiers       2        a second completion finds a CQ of 2 full
merge buffer entries      2        holds a merged entry and a new one
fetch request queue       1        forces the pending map and hold register
entry queue               2        an entry and a command marker
park queue                2
completion input          1
fetch-done input          1
========================  =======  ==========================================

The protocol model makes the full check of a held completion again at every
step. It therefore reaches the outcomes of decision 3 (section 5)
without the pipeline's grants and retries.

2 Slice pipeline model
======================

The pipeline model advances the slice one clock cycle per rule. In each cycle
the arbiter grants at most one operation, the update stage applies the oldest
one, and each output queue may or may not transfer its head. Arrivals at the
slice inputs, the host, the fetch engine and firmware are separate rules
between cycles. Arbitration is free among every source that may be granted,
including no grant, so every spacing of operations is reached.

The pipeline follows the implementation plan (section 3):

* An operation granted in cycle *t* presents its address at the edge that ends
  cycle *t* and uses the registered read data in cycle *t* + 2, at whose end it
  writes both RAMs.
* A write is visible at the read port only to a read at a later edge, so the
  update stage forwards the two writes made at the edges that ended the two
  previous cycles.
* The full check and the blocked map are read in the update stage, so a
  completion found full and every later completion of that CQ already in the
  pipeline go to the park queue in order.
* The completion input keeps each entry until its update. A completion that
  the park queue cannot take is rewound to the head of the input, and every
  later completion in the pipeline is squashed and granted again behind it.
* A CQ head doorbell or context command to a blocked queue pair sets its
  replay request, and the park head is replayed while its queue pair has one.
* An SQ tail doorbell or scheduled pending queue issues its request when the
  fetch queue has a free slot and the hold register is empty, and sets the
  pending bit otherwise. A wrapped range puts its second request in the hold
  register, which takes the next free slot.

A sequential reference applies each operation alone, in the order in which
operations reach the update stage. The update stage must find exactly the
reference's pointer word and enable bit for its queue pair. The read register
of the model carries only the fields that the operation uses. The write-back
takes the other fields from the RAM, which holds them unchanged unless a
forwarded write replaces the whole word.

The pipeline model runs in four configurations. The full set of inputs does
not finish within five minutes, so three runs divide it. The ``park`` run
has a park queue of one entry, so that a completion to the queue pair that
owns the park queue can find it full.

=========  ================================================  ======================
Run        Traffic                                           Completions in flight
=========  ================================================  ======================
``sq``     SQ tail doorbells, fetch-done reports, context    none
           commands on queue pair 0
``cq``     completions, CQ head doorbells, context           2 per CQ
           commands on queue pair 0
``park``   as ``cq``, with a park queue of one entry         2 per CQ
``mixed``  everything, with SQ traffic on queue pair 0 only  1 per CQ
=========  ================================================  ======================

3 Properties
============

Every run checks the properties below. The protocol model checks them at the
host's memory and the pipeline model at the slice's output ports.

=============  ==============================================================
Property       Check
=============  ==============================================================
ownership      The host never writes an SQ slot that has not been fetched. No
               entry is written into a CQ slot that the host has not freed
               with a CQ head doorbell. Nothing leaves for a queue pair after
               its disable is done.
data           Each command is fetched once and completed once. Each entry
               carries the phase tag of its pass, which differs from the
               stale entry in the slot. No valid doorbell, report or
               completion of a live queue pair is dropped.
order          Entries of one CQ leave in completion order, and fetch
               requests of one SQ in index order, each starting where the
               previous one ended and ending at or before the tail.
reference      In the pipeline model, the update stage works on the
               reference's pointer word and enable bit, and the RAM equals
               the reference whenever the pipeline is empty.
hold           In the pipeline model, a completion is held at the head of
               the completion input only for its own queue pair. The park
               queue is occupied, and either its CQ is full or the park
               queue is full of its own queue pair's completions. Otherwise
               it may be held only while a release is on its way: its own
               CQ head doorbell or context command, a replay of the park
               head, or a completion ahead of it in the pipeline. The check
               is made in every state, so it covers a host that never
               writes its CQ head doorbell again.
deadlock       Unless everything is idle, a step other than a new submission
               or a new context command is possible. The host's own steps
               count only where it has an entry to read or a doorbell to ring.
=============  ==============================================================

4 Results
=========

The runs of ``make model`` gave the following figures on 4 threads.

==========================  ===========  ========  ===========
Run                         States       Time      Result
==========================  ===========  ========  ===========
protocol, ``toggle``        41,689,464   129 s     no error
protocol, ``merge``         7,421,160    20 s      no error
pipeline, ``sq``            749,930      10 s      no error
pipeline, ``cq``            4,767,816    63 s      no error
pipeline, ``park``          2,952,864    37 s      no error
pipeline, ``mixed``         10,419,504   133 s     no error
==========================  ===========  ========  ===========

The ``toggle`` run has no out-of-range doorbell values. The ``merge`` run
has them, with both queue pairs enabled, no context commands and one command
identifier per queue pair.

Each check was seen to fail on a broken model. With the replay request of the
CQ head doorbell removed, the deadlock check fails in both models. With the
park of completions to a blocked CQ removed from the pipeline model, the order
check fails. With one forwarded write instead of two, the reference check
fails on two completions to one CQ granted two cycles apart. With a
completion to a second full CQ parked behind the first CQ's, the hold check
fails on the second CQ's next completion once its CQ head doorbell has been
applied. It also fails with a new completion granted only while the park
queue has room, and with a held completion that the CQ head doorbell or the
park pop does not release.

The two forwarded writes of the implementation plan are enough, because no
operation waits between its read edge and its update. Entry credits are taken
at the grant, a completion that cannot be parked leaves the pipeline for the
input, the hold register and fetch credits are checked in the update stage,
and a context command is granted only into an empty pipeline. A stall added
between the read and the update would need one more forwarded write for each
cycle that it can last.

5 Decisions
===========

The interface specification leaves the points below open. The models take
the following decisions, and the RTL must take the same ones or be checked
again.

====  ======================================  ==========================================
No.   Question                                Decision
====  ======================================  ==========================================
1     When is room for a completion taken?    At the grant. A completion, a replayed
                                              completion and a context command's marker
                                              each hold an entry credit from the grant.
2     How can a squash not overflow the       A completion that finds the park queue
      park queue?                             full is not parked. It waits at the head
                                              of the completion input as in decision 3
                                              until a parked completion has left.
3     What happens to a completion to a       The park queue holds the completions of
      second full CQ?                         one queue pair. A completion that finds
                                              its CQ full while the park queue holds
                                              another queue pair's is not parked. It
                                              stays at the head of the completion input
                                              with every completion behind it, and its
                                              entry credit is released. No completion
                                              is granted from the input until a parked
                                              completion has left the park queue, or a
                                              CQ head doorbell or context command to
                                              its own queue pair has passed the update
                                              stage. It is then granted again, and it
                                              waits again while its CQ is full and the
                                              park queue holds another queue pair's.
4     How fast is the replay?                 One replayed completion is in the pipeline
                                              at a time. It leaves the park queue when
                                              it passes the update stage. If it finds
                                              the CQ full it stays at the head and the
                                              replay request is cleared.
5     Which replay requests are kept?         One per queue pair, set by a CQ head
                                              doorbell or context command while the
                                              queue pair is blocked, also when its
                                              completions are not at the park head.
6     Who gets the fetch queue's free slot?   The hold register. While it is occupied,
                                              an update that would issue a request sets
                                              the pending bit instead.
7     How is the single-port context RAM      Nothing is granted in the cycle in which
      written?                                a context command writes. The enable bit
                                              is forwarded with the pointer word.
8     Where do the markers go?                A context command is granted only into an
                                              empty pipeline with an empty hold register
                                              and a free slot in both output queues, so
                                              its markers follow every earlier item.
9     Does a context command clear the        No. The command resets the pointers, so a
      pending bit?                            later scheduling finds the tail equal to
                                              the fetch pointer and issues nothing.
10    What may firmware assume?               It disables a queue pair only when the
                                              back end holds none of its commands, and
                                              enables it again only after the fetch
                                              engine has reported every request of the
                                              old queue.
====  ======================================  ==========================================

6 Counterexamples
=================

The models found the faults below in the behaviour as first written. Each fix
is in the models and belongs in the specification. Each scenario is a
testbench case.

6.1 Report applied to the next incarnation of a queue pair
-----------------------------------------------------------

A fetch-done report waits in the slice's input queue while a disable of its
queue pair passes it, since the order between inputs is free. The disable is
done, firmware enables the queue pair again, and the old report is applied to
the new queue. Here it is dropped as ``FD_COUNT``. If the new queue already
has a request outstanding, the report advances its SQ head over entries that
have not been fetched, and the host overwrites them.

The fix is that a context command takes effect only after every doorbell,
fetch-done report and completion of its queue pair that was accepted before
it has been applied. The merge buffer, the spine and the slice input queues
then hold none for that queue pair when the command passes the update stage.

The testbench case uses a queue pair with SQ and CQ of 3 entries.

#. Enable the queue pair and wait for ``CMD_DONE``.
#. Write SQ tail 1 and accept the fetch request for index 0, count 1.
#. Hold the slice's fetch-done input busy with reports to other queue pairs of
   the slice, then send the report of count 1 for this queue pair and, in the
   same cycle, write ``CMD`` with a disable.
#. At ``CMD_DONE``, write ``CMD`` with an enable, then write SQ tail 2 and
   accept the fetch request for index 0, count 2.
#. Read the context. Expected: SQ head 0, fetch pointer 2, and no ``FD_COUNT``
   logged. The old report was applied before the disable or dropped as
   ``FD_DISABLED``.

6.2 Parked completion written into the next incarnation of a CQ
------------------------------------------------------------------

A completion to a full CQ is parked. Firmware disables the queue pair, and the
command releases the replay, but the command is done before the replay has
dropped the parked completion. Firmware enables the queue pair again, and the
replay then writes the old completion at index 0 of the new CQ with phase 1,
where the host takes it for a command that it never issued.

The fix is that a disable is done only once the replay that it released has
dropped every parked completion of its queue pair, each logged as
``REPLAY_DROP``.

The testbench case uses a queue pair with a CQ of 2 entries.

#. Enable the queue pair and send two completions without a CQ head doorbell.
   The first gives an entry at index 0 and the second is parked.
#. Write ``CMD`` with a disable.
#. Expected: ``REPLAY_DROP`` is logged before ``CMD_DONE``.
#. At ``CMD_DONE``, write ``CMD`` with an enable.
#. Expected: no entry leaves for the queue pair until a new completion is sent,
   and that one goes to index 0 with phase 1.

6.3 Command marker without a fetch queue slot
---------------------------------------------

A context command that is granted only while the fetch request queue has a
free slot for its marker can still find no slot at its update. The operations
ahead of it in the pipeline write their requests between its grant and its
update, and a wrapped range ahead of it writes its second request from the
hold register in the very cycle of the marker. The marker then overflows the
queue or overtakes the held request.

The fix is decision 8. A context command is granted only into an empty
pipeline with an empty hold register, so that no request can be written
between its grant and its marker.

The testbench case holds ``fetch_ready`` low at the slice.

#. With two free slots in the fetch request queue, write SQ tail doorbells to
   two queue pairs of the slice in consecutive cycles, each issuing a request,
   and a context command in the next cycle.
#. Expected: the marker enters the queue behind both requests, and
   ``CMD_DONE`` is set only after both requests and the marker have passed the
   port once ``fetch_ready`` rises.
#. Repeat with an SQ of 3 entries, fetch pointer 2 and tail written 1
   directly ahead of the command. Expected: requests (2, count 1) and
   (0, count 1) leave before the marker.

6.4 Cases from the pipeline model
---------------------------------

The pipeline model found no fault in the decided behaviour. Its first run
reported a fetch-done report of a disabled queue pair arriving after the
enable of the next one. The fetch request had left the slice before the
disable, so the slice behaved as specified, and decision 10 now forbids it.
The cases below are the ones its failing runs and checks point at.

======================================  ==========================================
Case                                    Expected outcome
======================================  ==========================================
Two completions to one CQ granted 1, 2  Entries at consecutive indexes, each with
and 3 cycles apart, and a CQ head       its pass's phase tag, and the doorbell's
doorbell between them.                  head used by the later one.
CQ of 2 entries with one unread entry,  The first is squashed at the full check,
two completions to it back to back.     the second is squashed behind it, both
                                        are parked in order and leave in order
                                        after the CQ head doorbell.
A second full CQ while the park queue   Its completion waits at the slice's input
holds the first's completions.          with the ones behind it, ``cpl_ready`` may
                                        fall, and it is written once its own CQ
                                        head doorbell has been applied. The first
                                        CQ's parked completions keep waiting for
                                        the first host.
A park queue full of one CQ's           The completion is written at once. A
completions, and a completion to        further completion to the first CQ waits
another CQ that has room.               at the slice's input until a parked
                                        completion has left.
SQ of 3 entries, fetch pointer 2, tail  Requests (2, count 1) and (0, count 1)
written 1 while the fetch queue is      leave in this order, the second from the
full.                                   pending map or the hold register.
======================================  ==========================================

7 What the models leave out
===========================

The models leave out the following.

* The MSI-X stream, and the rule that an MSI-X request follows its entry.
* Context reads, the reset walk, resets of either domain and the APB side of
  a context command.
* Sizes above three entries, more than two queue pairs, and merge buffers,
  input and output queues deeper than the sizes above.
* In the protocol model, out-of-range doorbell values together with context
  commands. The ``merge`` run covers them with one command per queue pair.
* In the pipeline model, the merge of two doorbell values and out-of-range
  values, which the protocol model covers, and completions to a queue pair
  that is being disabled. A context command therefore never ends a hold
  there.
* In the pipeline model, a completion that arrives while an earlier one
  waits for its grant. The input holds three entries, and a new completion
  enters only behind granted ones.
* In the runs other than ``park``, a completion to the queue pair that owns
  a full park queue.
* In the ``mixed`` pipeline run, SQ traffic on queue pair 1 and a second
  completion in flight per CQ. The ``sq`` and ``cq`` runs cover them apart.
* The payload of entries and requests other than index, count, phase tag and
  command order.
