.. ===========================================================================
.. models.rst - protocol models of the tracker and forwarding window
.. ===========================================================================

=============================
Jacinth-MLS Protocol Models
=============================

1 Models
========

Two rules of operation are model-checked in Murphi with Rumur before their
RTL is written, each at the smallest size at which requests collide. The
duplicate tracker model (``murphi/tracker.m``) covers the messages between
the links, the crossbar and the tracker. The window model
(``murphi/window.m``) covers the slice's cost macro, forwarding window and
feedback read-modify-write cycle by cycle. Each model has one constant switch
that removes the rule under test, and the broken variant must fail with the
recorded counterexample.

``make -C murphi model`` generates each verifier into ``build/murphi``,
compiles it with ``cc -O2 -mcx16`` and runs it under a 300 s limit. The
target fails on any error, assertion, invariant or deadlock in a specified
model, and also fails if a broken variant passes or fails for another
reason. ``make -C murphi traces`` rewrites the recorded counterexamples in
``murphi/traces``, each headed by the commands that produced it. Specified
models run on 4 threads. Broken variants run on one thread, so their
breadth-first trace is a shortest one.

The results are given in the following table. Times are wall clock on the
project machine.

=================== ================ ========= ========== ====== ====================================
Model               Switch           States    Rules      Time   Result
=================== ================ ========= ========== ====== ====================================
tracker.m           KEEP_STOP true   1,419,120 4,838,614  8 s    Pass
tracker.m           KEEP_STOP false  692,935   2,502,485  10 s   Deadlock after 17 steps (section 2.5)
window.m            VICTIM_VISIBLE   542,020   2,685,268  14 s   Pass
                    true
window.m            VICTIM_VISIBLE   326,338   1,147,492  24 s   Stale read after 15 edges
                    false                                        (section 3.5)
=================== ================ ========= ========== ====== ====================================

Two larger runs were made once by editing the constants, outside the make
target. Both pass, as given in the following table.

=================================================== ========= ====== ======
Run                                                 States    Time   Result
=================================================== ========= ====== ======
tracker.m with ACK_DEPTH 2 and CANCEL_DEPTH 2       1,963,219 12 s   Pass
window.m with UPDATES 5                             2,966,590 87 s   Pass
=================================================== ========= ====== ======

2 Duplicate tracker model
=========================

2.1 Contents
------------

The model holds one flow of one slice, two links and two duplicated MPDUs
(A and B), each with a copy for link 0 and link 1. The slice's FIFO head
issues A, B and two single copies of another flow of the same slice for
link 0, in any interleaving. The single copies are there to fill link 0,
because two duplicates alone cannot fill a link that keeps the stop rule.

At each clock edge of the output path the crossbar follows the Jacinth-MLS
Interface, sections 4.4 and 4.5. A word leaves an output register when the
link takes it, the cancel queue and the copies alternate on each link, a
duplicate head is granted only when both links are open and loads both
output registers at the same edge, and ``out{l}_stop`` is sampled at each
edge and holds back copies at the next one. Between edges each link
transmits any queued copy in any order, with success or failure, and
reports it on the slice's feedback stream. A link holds a transmitted copy
until its feedback word is accepted. The link always takes a cancel and
takes a copy when it has a free entry. The tracker handles the head of its
acknowledgment queue as in section 4.6, and waits while the partner's
cancel queue is full. ``fb_ready`` is low while the acknowledgment queue is
full, for tracked and untracked words alike.

The sizes are given in the following table.

==================== ======= ================================================
Item                 Model   Design
==================== ======= ================================================
Link queue           3       Link's own, at least 3
Stop threshold       3       Fewer than three free entries
Acknowledgment queue 1       4
Cancel queue         1       4 per link
Resolved map         2 bits  52 bits
Sequence space       8       4,096 (ahead below half the space)
==================== ======= ================================================

The start state chooses the sequence numbers of A and B (B − A from 1 to 3)
and the offset of A from the base (0 or 1), so that both numbers start in
the window, or B is ahead and moves the base past A, which then lies behind
it.

2.2 Properties
--------------

The model checks the following:

* No MPDU is cancelled on both links, and a copy is dropped only after its
  partner copy was acknowledged.
* Every handled acknowledgment leaves a cancel issued for a partner copy that
  is still queued, and a cancel is suppressed only when the partner's own
  acknowledgment was handled before.
* A cancel never reaches a link before the copy that it cancels, no copy is
  delivered twice, and B never arrives ahead of A on a link.
* A full link that keeps the stop rule never has a copy waiting in its
  output register.
* No deadlock. A state with no enabled rule is an error unless every copy is
  finished and every register and queue is empty. Every other rule moves a
  word or a copy forward, so no cycle without progress can hide a deadlock.

A word that a state does not expect stops the check with an error.

2.3 Left out
------------

The model leaves out the other flows and slices (so the crossbar's slice
rotation is trivial), the bank's two-cycle timing (an acknowledgment is
handled in one step), LATE_COUNT and CANCEL_COUNT, status words and drained
airtime, ``out{l}_ready`` held low by a link for reasons of its own, resets
and BIST. The queue depths are cut as in section 2.1.

2.4 Results
-----------

The specified model passes. A link that keeps the stop rule receives at most
two copies after raising ``out{l}_stop``, so its output register never holds
a copy that it cannot take, and every cancel gets through. No MPDU lost both
copies, and no acknowledgment lost its cancel, in any order of transmission,
failure and report, including the base moving past A and A's acknowledgment
arriving behind the window. With ``STOP_MARGIN`` set to 2 the check of a
copy waiting for a full link fails, so three free entries is the smallest
threshold that works.

2.5 Counterexample: link without the stop rule
----------------------------------------------

With ``KEEP_STOP`` false the link raises ``out{l}_stop`` only when it is
full. The trace is in ``murphi/traces/tracker_nostop.txt``. Edges are
counted on the output path from the first load, and its steps are as
follows:

1. Edge 1: duplicate A is loaded into ``out0`` and ``out1``.
2. Edge 2: A is transferred on both links, and duplicate B is loaded.
3. Edge 3: B is transferred on both links, and single copy S0 (another flow,
   link 0 only) is loaded into ``out0``.
4. Edge 4: S0 is transferred, so link 0 holds three copies and is full.
   Single copy S1 is loaded into ``out0``, because ``out0_stop`` was low at
   edge 3.
5. Link 0 transmits A, B and S0 and fails all three. It cannot report them
   yet and keeps their entries. Link 1 acknowledges A and B.
6. Link 1's feedback for A (acked, dup, partner 0) is accepted and handled.
   The cancel for A fills link 0's cancel queue and cannot be loaded, because
   ``out0`` holds S1 and ``out0_ready`` is low.
7. Link 1's feedback for B is accepted and fills the acknowledgment queue.
   It waits for link 0's cancel queue, so ``fb_ready`` stays low, link 0
   cannot report A, B or S0, and nothing moves again.

A testbench case for the design's depths keeps the pattern. The bench's
link 0 frees an entry only after its feedback word is accepted. One critical
flow is allowed links 0 and 1 only, and a second flow of the same slice link
0 only. Link 1 delays its reports until link 0 is full and a copy waits in
``out0``, then acknowledges eight duplicates (four cancels fill link 0's
cancel queue, four acknowledgments fill the acknowledgment queue). A bench
link that holds ``out0_stop`` low until it is full must hang with
``fb{k}_ready`` low. A link that raises it while fewer than three entries
are free must drain, with one cancel for each duplicate that link 1
acknowledged first.

3 Forwarding window model
=========================

3.1 Pipeline as modelled
------------------------

The model holds one slice with three flows, a single-port macro with a
counter per flow, a window of two entries in first-in, first-out order and
one victim register for the entry being written back. A cost update adds 1
to its flow's counter, so a lost or early update shows as a wrong count. At
each edge the bench may offer a descriptor of any flow and a feedback word
of any flow, up to four feedback words in a run.

The feedback path is timed as given in the following table for a word that
does not wait, with ``f`` the edge at which ``fb{k}`` transfers it into the
top's port register.

========= ======================================================================
Edge      Event
========= ======================================================================
f         Top's port register
f + 1     Slice input register, tag compare during the following cycle
f + 2     Compare registered. A miss allocates its entry here (marked pending)
          and moves the oldest entry into the victim register
f + 3     Hit: the new average is written into the window entry
f + 3     Miss: no descriptor and no feedback word accepted
f + 4     Miss: none accepted, macro read of the new flow
f + 5     Miss: write-back of the victim lands, the pending entry takes the
          read value with the update applied
========= ======================================================================

A feedback word waits in the input register while its flow's entry is
pending, or while it misses and another miss has not reached its last edge.
A new miss may allocate at the edge at which the previous write-back lands.
Feedback words are not compared with the victim register, so such a word
misses and waits.

A descriptor accepted at ``d`` is compared at R with the window and the
victim register as they stand after edge ``d``, the macro is read at
``d + 1``, and F takes the matched entry as it stands after ``d + 1``, or
the macro data. A pending entry never matches. A match on the entry that is
evicted at ``d + 1`` is registered as a match on the victim register. A hit
update due at the edge at which its entry is evicted is written into the
victim register instead.

3.2 Properties
--------------

The model checks the following at every state or edge:

* No update is lost. For each flow, the window, victim register and macro
  hold the count of every accepted update less those still in the feedback
  registers.
* Every descriptor read returns a count between the updates accepted 12 or
  more cycles before the descriptor and those accepted 2 or more before it
  (the Jacinth-MLS Interface, section 4.3).
* Every update is visible to a read within 12 cycles of its acceptance,
  which stands in for deadlock in a model whose edge is always enabled.
* At most one macro access in each cycle.
* The window's flows are distinct, and the victim's flow is in no entry.

3.3 Left out
------------

The model leaves out the cost arithmetic, the policy macro and configuration
accesses (whose slot also lowers ``desc_ready``), the output credit,
``FWD_DEPTH`` other than 2, more than three flows, more than four updates in
a run (five were checked once, section 1), the stages after F, BIST, the
initialization sweep and resets. Updates of one flow commute in the counter,
so their order is checked only as a prefix count.

3.4 Results
-----------

The specified model passes. Three margins were found by editing the
constants and running again:

* A hit is first seen by the descriptor accepted at ``f + 2``, exactly the
  bound of section 4.3. Raising ``EARLY_AGE`` to 4 fails, so the feedback
  path has no spare stage toward the lower bound.
* Every update is visible within 9 edges of its acceptance (``SETTLE_AGE``
  9 passes, 8 fails), and every descriptor accepted 8 or more cycles after
  an update sees it (``LATE_AGE`` 9 passes). The upper bound of 12 has 4
  cycles of margin.
* Without the redirection of a hit update into the victim register the
  check fails with a lost update, and without the redirection of a
  descriptor's match it fails with a match lost before F.

3.5 Counterexample: evicted entry hidden
----------------------------------------

With ``VICTIM_VISIBLE`` false the victim register takes no part in
descriptor reads. The trace is in ``murphi/traces/window_novictim.txt``.
Edges are counted from the first transfer, with descriptors of flow 0
offered at every edge at which ``desc_ready`` is high. Its steps are as
follows:

1. Edges 1, 2 and 3: feedback words for flows 0, 0 and 1 are transferred.
2. Edge 3: flow 0 misses and takes window entry 0. No descriptor is
   accepted at edges 4 and 5. Its entry is complete at edge 6.
3. Edge 8: the second word for flow 0 has waited for the pending read and
   is written, so entry 0 holds 2 updates. Flow 1 misses and takes entry 1.
   No descriptor is accepted at edges 9 and 10.
4. Edge 11: a feedback word for flow 2 is transferred.
5. Edge 13: flow 2 misses and evicts flow 0 into the victim register, whose
   write-back lands at edge 16. A descriptor of flow 0 is accepted at edge
   13, and no descriptor at edges 14 and 15.
6. Edge 14: the descriptor's compare finds flow 0 in no window entry, and
   the macro read returns the count without either update.
7. Edge 15: F holds 0, but the update accepted at edge 1, 12 cycles earlier,
   must be seen.

A testbench case drives ``fb{k}`` with flows 0, 0 and 1 at edges 1 to 3 and
flow 2 at edge 11, and offers descriptors of flow 0 at every edge. The
airtime of the copy for the descriptor accepted at edge 13, which leaves on
its link at edge 24, must include the sample of edge 1. For a larger
``FWD_DEPTH`` the bench misses ``FWD_DEPTH + 1`` flows so that flow 0 is the
oldest entry.

4 Decisions for the specification
=================================

The models rest on the following choices, which the specification must state
or change:

1. A link must take a cancel in its output register whatever its queue
   holds. A cancel that finds its copy transmitted and not yet reported is
   ignored, and the copy is still reported.
2. A link may hold a transmitted copy until its feedback word is accepted.
   The stop rule of the Jacinth-MLS Interface, section 4.4, prevents the
   deadlock of section 2.5 at every depth checked. Its threshold of three
   free entries, with ``out{l}_stop`` sampled one edge ahead, is the
   smallest that works and must stay as written.
3. ``fb{k}_ready`` is low while the acknowledgment queue is full for every
   feedback word, tracked or not. Acknowledgments are handled strictly in
   transfer order, so one waiting for its cancel queue holds back the rest.
4. A cancel is suppressed only when its number is resolved in the window.
   This is safe only while a flow never has two outstanding duplicates with
   the same sequence number, which the queue manager must guarantee.
5. The feedback path is timed as in section 3.1. Its hit write at ``f + 3``
   meets the lower bound of section 4.3 exactly, so a feedback path that is
   one register shorter would break it.
6. A miss lowers ``desc_ready`` and ``fb{k}_ready`` for the same two
   cycles, ``f + 3`` and ``f + 4``, and also when the window is not yet full
   and there is no write-back.
7. ``fb{k}_ready`` is also low while a feedback word waits in the slice for
   its flow's pending read or for an earlier miss to finish, up to three
   cycles. The Jacinth-MLS Interface, section 4.6, does not list this case.
8. A new miss may start at the edge at which the previous write-back lands,
   so one victim register is enough.
9. The evicted entry stays visible to descriptor reads from its eviction to
   the landing of its write-back. A descriptor whose match was registered
   on the entry evicted at that edge reads the victim register.
10. A hit update due at the edge at which its entry is evicted is written
    into the victim register.
11. A descriptor never matches an entry whose macro read is in flight, and
    takes the macro value, which holds every earlier update of that flow.
    Feedback words are not compared with the victim register.
