.. ===========================================================================
.. models.rst - protocol models of the tracker, window and crossbar
.. ===========================================================================

=============================
Jacinth-MLS Protocol Models
=============================

1 Models
========

Three rules of operation are model-checked in Murphi with Rumur, each at
the smallest size at which requests collide. The duplicate tracker model
(``murphi/tracker.m``) covers the messages between the links, the crossbar
and the tracker. The window model (``murphi/window.m``) covers the slice's
cost macro, forwarding window and feedback read-modify-write cycle by
cycle, with the registers of the slice RTL as built. The crossbar model
(``murphi/crossbar.m``) covers the slice buffers and the crossbar's
per-link loading, with withdrawal by cancels. Each model has a constant
switch for each rule under test, and each broken variant must fail with the
recorded counterexample.

``make -C murphi model`` generates each verifier into ``build/murphi``,
compiles it with ``cc -O2 -mcx16`` and runs it under a 300 s limit. The
target fails on any error, assertion, invariant or deadlock in a specified
model, and also fails if a broken variant passes or fails for another
reason. ``make -C murphi traces`` rewrites the recorded counterexamples in
``murphi/traces``, each headed by the commands that produced it. Specified
models run on 4 threads. Broken variants run on one thread, so their
breadth-first trace is a shortest one. The verifier is the Debian package
``rumur``, which ``make packages`` and ``make signoff`` install. Where it is
not found, ``make -C murphi`` stops before the first model.

The results are given in the following table. Times are wall clock on the
project machine.

=================== ================ ========== ========== ====== ====================================
Model               Switch           States     Rules      Time   Result
=================== ================ ========== ========== ====== ====================================
tracker.m           KEEP_STOP,       11,480,149 40,227,028 66 s   Pass
                    RESTART and
                    FAILED_TRACKED
                    true
tracker.m           KEEP_STOP false  2,525,948  9,035,045  35 s   Deadlock after 17 steps (section 2.5)
tracker.m           RESTART false    3,971      6,831      < 1 s  First acknowledgment without a cancel
                                                                  after 6 steps (section 2.6)
tracker.m           FAILED_TRACKED   258,500    697,299    4 s    First acknowledgment without a cancel
                    false                                         after 12 steps (section 2.7)
window.m            VICTIM_VISIBLE   356,224    1,817,704  9 s    Pass
                    true
window.m            VICTIM_VISIBLE   1,216      4,864      < 1 s  Unfilled entry read after 5 edges
                    false                                         (section 3.5)
crossbar.m          WITHDRAW and     816,097    2,340,390  9 s    Pass
                    CANCEL_PASSES
                    true
crossbar.m          WITHDRAW false   131,586    338,993    5 s    Copy sent after its own cancel
                                                                  after 15 steps (section 4.5)
crossbar.m          CANCEL_PASSES    143,244    371,449    5 s    Deadlock after 14 steps
                    false                                         (section 4.6)
=================== ================ ========== ========== ====== ====================================

Every row was measured with ``THREADS=4``, where ``make -C murphi model``
took 166 s for all nine runs.

Two larger runs were made once by editing the constants, outside the make
target. Both pass, as given in the following table.

=================================================== ========== ====== ======
Run                                                 States     Time   Result
=================================================== ========== ====== ======
tracker.m with ACK_DEPTH 2 and CANCEL_DEPTH 2       23,477,293 146 s  Pass
window.m with UPDATES 5                             1,863,076  48 s   Pass
=================================================== ========== ====== ======

2 Duplicate tracker model
=========================

2.1 Contents
------------

The model holds one flow of one slice, two links and two duplicated MPDUs
(A and B), each with a copy for link 0 and link 1. The slice's FIFO head
issues A, B and two single copies of another flow of the same slice for
link 0, in any interleaving. The single copies are there to fill link 0,
because two duplicates alone cannot fill a link that keeps the stop rule.

A and B take the flow's next sequence numbers when they are decided. The
start state is the end of an earlier pass of the flow, which left the word
at base 0 with the bits of 0 and 1 resolved. Since then 0 to 7 single
copies of the flow have passed, which the tracker does not see. Any number
of other duplicates of the flow may then be decided ahead of A, each of
whose copies fails on both links. A therefore follows the pass directly,
lies behind the window, or lands on a resolved bit after single copies or
failed duplicates have wrapped the numbers. Between A and B up to two more
numbers are taken, by single copies of the flow or by failed duplicates.
The slice keeps the flow's duplicate flag, set by every duplicate decision
and cleared by the single copies of the flow. A duplicate that finds the
flag clear restarts the word, and the restart is written before the
duplicate's copies can be loaded and ahead of any report in the queue.

At each clock edge of the output path the model's crossbar serves the
slice's buffer from its head only. The crossbar's own order is modelled in
section 4. A word leaves an output register when the link takes it, the
cancel queue and the copies alternate on each link, a duplicate head is
granted only when both links are open and loads both output registers at
the same edge, and ``out{l}_stop`` is sampled at each edge and holds back
copies at the next one. Between edges each link transmits any queued copy
in any order, with success or failure, and reports it on the slice's
feedback stream. A link holds a transmitted copy until its feedback word is
accepted. The link always takes a cancel and takes a copy when it has a
free entry.

Every report of a copy of A or B enters the tracker's acknowledgment queue,
acknowledged or failed, and one report of each failed duplicate of the flow
enters it at that duplicate's decision. The tracker handles the head of the
queue as the Jacinth-MLS Interface, section 4.6, gives. An acknowledgment
waits while the partner's cancel queue is full. A failed copy waits for no
cancel queue, moves the window when it lies ahead and resolves no number.
``fb_ready`` is low while the acknowledgment queue is full, for tracked and
untracked words alike.

The sizes are given in the following table.

==================== ======= ================================================
Item                 Model   Design
==================== ======= ================================================
Link queue           3       Link's own, at least 3
Stop threshold       3       Fewer than three free entries
Acknowledgment queue 1       4
Cancel queue         1       4 per link
Resolved map         2 bits  52 bits
Duplicate flags      1       256 per slice
Sequence space       8       4,096 (ahead below half the space)
==================== ======= ================================================

B − A is 1 to 3, so that B either follows A in its window or follows a
restart past A, which then lies behind it.

2.2 Properties
--------------

The model checks the following:

* No MPDU is cancelled on both links, and a copy is dropped only after its
  partner copy was acknowledged.
* Every handled acknowledgment leaves a cancel issued for a partner copy that
  is still queued, and a cancel is suppressed only when the partner's own
  acknowledgment was handled before, so every first acknowledgment of a
  duplicate yields a cancel.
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
handled in one step, and a restart is written before its duplicate's copies
are loaded, where the design has several edges to spare), LATE_COUNT and
CANCEL_COUNT, status words and drained airtime, ``out{l}_ready`` held low by
a link for reasons of its own, resets and BIST. The queue depths are cut as
in section 2.1.

The copies of the failed duplicates other than A and B take no place on the
links, and each such duplicate is reported once, at its decision. Once a
report or restart of the same or a later number has been handled, the
number lies in the window or behind it, so a delayed or second report would
leave the word unchanged.

2.4 Results
-----------

The specified model passes. A link that keeps the stop rule receives at most
two copies after raising ``out{l}_stop``, so its output register never holds
a copy that it cannot take, and every cancel gets through. No MPDU lost both
copies, and no acknowledgment lost its cancel, in any order of transmission,
failure and report, including the base moving past A, A's acknowledgment
arriving behind the window, and A after single copies or failed duplicates
that wrapped the numbers onto resolved bits. Failed duplicates move the
window along with the flow's numbers, so A never meets a bit that the
earlier pass resolved. A failed copy of A or B that is handled first moves
the window without resolving the number, and the acknowledgment on the other
link still queues its cancel. With ``STOP_MARGIN`` set to 2 the check of a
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

2.6 Counterexample: tracker without the restart
-----------------------------------------------

With ``RESTART`` false a duplicate never restarts the word. The trace is in
``murphi/traces/tracker_norestart.txt``, and its steps are as follows:

1. Start: the earlier pass left base 0 with the bits of 0 and 1 resolved,
   and six single copies of the flow (2 to 7) wrapped the numbers, so A
   takes 0.
2. A is decided and loaded into ``out0`` and ``out1``, and transferred on
   both links at the next edge.
3. Link 0 transmits A with success and reports it.
4. The tracker finds offset 0 resolved and sends no cancel, although this is
   A's first acknowledgment and its copy for link 1 is still queued.

The design's case is one critical flow on links 0 and 1 whose 52
duplicates are acknowledged on link 0, then 4,044 single copies while link
1 is down, then 20 duplicates after the wrap. Each of the 20 must cancel its
copy on link 1. With 2,048 to 4,043 single copies instead, the 20 must
neither count in LATE_COUNT nor leave the word in place.

2.7 Counterexample: tracker that ignores failed copies
------------------------------------------------------

With ``FAILED_TRACKED`` false the report of a failed copy is accepted and
leaves the word as it is, as in release 2.4. The trace is in
``murphi/traces/tracker_nofailed.txt``, and its steps are as follows:

1. Start: the earlier pass left base 0 with the bits of 0 and 1 resolved,
   and no single copy of the flow has passed since, so the flow's duplicate
   flag is set.
2. Six duplicates of the flow take 2 to 7 and fail on both links. The word
   stays at base 0, and none of them restarts it, because the flag stays
   set.
3. A takes 0 after the wrap, is loaded into ``out0`` and ``out1`` and is
   transferred on both links at the next edge.
4. Link 0 transmits A with success and reports it.
5. The tracker finds offset 0 resolved and sends no cancel, although this is
   A's first acknowledgment and its copy for link 1 is still queued.

With the switch true the six failed reports move the base to 6, so A lies
ahead at offset 2 and its copy on link 1 is cancelled.

The design's case is one critical flow on links 0 and 1 whose decisions are
all duplicates. Duplicates 0 to 51 are acknowledged on both links, 52 to
2,151 fail on both, 2,152 to 2,161 are acknowledged on link 0 while link 1
holds its copies, 2,162 to 4,095 fail again, and 0 to 19 after the wrap are
acknowledged on link 0. Each of 2,152 to 2,161 and of 0 to 19 must cancel
its copy on link 1, and LATE_COUNT must stay 0. A tracker that ignores
failed copies leaves the word at base 0, counts 2,152 to 2,161 in
LATE_COUNT and sends no cancel for 0 to 19.

3 Forwarding window model
=========================

3.1 Pipeline as modelled
------------------------

The model holds one slice with three flows, a single-port cost macro with a
counter per flow and a window of two entries, each with a valid flag, a flow
tag and a cost word. A cost update adds 1 to its flow's counter, so a lost or
early update shows as a wrong count. At each edge the bench may transfer a
descriptor of any flow while ``desc_ready`` is high and a feedback word of
any flow while ``fb_ready`` is high, up to four feedback words in a run. The
registers of the slice's feedback path are kept one for one: the top's port
register, the slice's input register, the two-word queue, the update stage,
the three miss phases, the pending flag, the missed word and the write-back
register.

A feedback word transferred by ``fb{k}`` at edge ``f`` enters the top's port
register at ``f`` and the slice's input register at ``f + 1``. Words are
looked up one at a time, from the head of the queue or from the input
register when the queue is empty, so a word that does not wait is looked up
in cycle ``f + 1``. A hit enters the update stage at the
next edge and is written into its entry at the edge after. A lookup of the
entry that the update stage is writing takes the new value from the update
stage. A miss takes the steps given in the following table, counted from the
cycle ``L`` of its lookup.

=========== ================================================================
Time        Step
=========== ================================================================
cycle L     Lookup misses. ``desc_ready`` is low in cycles L + 1 and L + 2,
            ``fb_ready`` in cycles L + 1 to L + 3
cycle L+1   Victim's word and tag read into the write-back register
edge L+2    Entry retagged with the new flow and marked pending, write
            pointer advanced
edge L+3    Macro read of the new flow
edge L+4    Macro write of the victim (when the entry was valid), read data
            into the update stage
edge L+5    Entry filled with the read value plus the update, pending cleared
=========== ================================================================

Lookups pause in cycle L + 1. A hit may be looked up in cycle L + 2 and from
L + 4 on, and a word whose flow is the pending entry waits until L + 5. The
next miss may be looked up in cycle L + 3. ``fb_ready`` is loaded with 1 only
when no miss was looked up in the three cycles before the edge and the queue
is empty after it.

A descriptor accepted at ``d`` is compared with the tags in cycle ``d``. The
match is registered at R (edge ``d + 1``), when the macro is also read, and F
takes the matched entry's word as it stands in cycle ``d + 1``, or the macro
data. The compare has no pending term. The victim therefore stays visible in
its entry to the last descriptor before the gap, accepted at L + 1, which
reads the unchanged word in cycle L + 2. The next descriptor is accepted at
L + 4 and reads the macro at L + 5, after the write-back, or the new flow's
entry in cycle L + 5, after the fill.

3.2 Properties
--------------

The model checks the following:

* No update is lost. For each flow, the value where the flow is held, plus
  its words still in the port register, the input register, the queue, the
  missed word and the update stage, equals the count of accepted updates. A
  flow is held in the update stage while that stage writes its entry, in its
  entry once filled, in the write-back register from L + 2 to L + 4, and
  otherwise in the macro, also while its entry is pending.
* Every descriptor read returns a count between the updates accepted 12 or
  more cycles before the descriptor and those accepted 2 or more before it
  (the Jacinth-MLS Interface, section 4.3), and never reads an entry before
  its first fill.
* Every update is held in its flow's place within 12 cycles of its
  acceptance.
* At most one cost macro access in each cycle (a descriptor in W, the miss
  read or the write-back).
* The queue never overflows, a fill takes the sample of its own word, and a
  hit and a fill never share the update stage.
* No deadlock. ``desc_ready`` is never low for more than two cycles in a row
  (``DESC_GAP``) and ``fb_ready`` for more than nine (``FEEDBACK_GAP``). A
  word that stays in the queue fails the bound of 12 cycles, which stands in
  for deadlock in a model whose edge is always enabled.
* The window's tags are distinct, and the victim's flow is in no entry
  during its write-back.

3.3 Left out
------------

The model leaves out the cost arithmetic and the other lanes of an entry.
Every word names the same link, which is the case that needs the forwarding
from the update stage. The fill writes the other lanes from the F register,
which holds the miss read because W is empty in cycle L + 2, and this is not
modelled. Also left out are the policy macro, configuration accesses and the
output credit (they only lower ``desc_ready``, as a bench that offers no
descriptor does), ``FWD_DEPTH`` other than 2, more than three flows, more
than four updates in a run (five were checked once, section 1), the stages
after F, BIST, the initialization sweep and resets. Updates of one flow
commute in the counter, so their order is checked only as a prefix count.

3.4 Results
-----------

The specified model passes, so the model finds no fault in the slice's
scheme. The margins given in the following table were found by editing the
model and running again.

===================================== ==============================================
Change                                Result
===================================== ==============================================
``EARLY_AGE`` 4                       Fails. A hit is first seen by the descriptor
                                      accepted at ``f + 2``, exactly the lower bound
``LATE_AGE`` 9, without the 12-cycle  Passes, and 8 fails. Every descriptor accepted
invariant                             at ``f + 8`` or later sees the update. The
                                      last one without it is accepted at ``f + 7``,
                                      for a hit on the flow of the second of two
                                      misses. The upper bound has 4 cycles of margin
``SETTLE_AGE`` 10                     Passes, and 9 fails
``DESC_GAP`` 1                        Fails, so two cycles is exact
``FEEDBACK_GAP`` 8                    Fails for a miss, a word of its flow waiting
                                      for the fill and a second miss behind it
No forwarding from the update stage   Fails with a lost update
No wait for the pending entry         Fails, a hit reads the entry before its fill
Next miss looked up at L + 2          Fails, ``desc_ready`` is low for four cycles.
                                      With that check relaxed, the missed word is
                                      overwritten at L + 3 while the first fill
                                      still needs its sample, and an update is lost
===================================== ==============================================

The offsets agree with the mls_slice Partition, section 6.5.

3.5 Counterexample: entry retagged one edge early
-------------------------------------------------

With ``VICTIM_VISIBLE`` false the entry is retagged at L + 1, the edge that
registers the miss, and the write-back register still takes the victim's tag
and word. The trace is in ``murphi/traces/window_novictim.txt``. Edges are
counted from the first transfer, and its steps are as follows:

1. Edges 1, 2 and 3: descriptors of flow 0 are accepted, and feedback words
   for flow 0 are transferred. Only the first word and the third descriptor
   take part in the failure.
2. Cycle 2: the first word misses in the empty window (L = 2).
3. Edge 3: entry 0 is retagged with flow 0 and marked pending. The
   descriptor accepted at this edge is compared in cycle 3 and matches
   entry 0.
4. Edge 4: R registers the match. No descriptor is accepted at edges 4 and 5.
5. Edge 5: F takes the word of entry 0, which is filled only at edge 7.

With the check of unfilled entries removed, the variant fails next after 14
edges at a full window. Feedback words for flows 0, 1 and 0 are transferred
at edges 1 to 3 and for flow 2 at edge 10. Flow 2 misses in cycle 11 and
evicts flow 0, and the descriptor of flow 2 accepted at edge 12 takes flow
0's word, with both of its updates, as its own.

In the slice as built, the descriptor accepted at L + 1 is compared with the
old tags, so the new flow reads the macro and the victim's flow reads its
entry. A testbench case for the RTL drives ``fb{k}`` with flows 0, 1 and 0
at edges 1 to 3 and flow 2 at edge 10, after the initialization sweep. The
descriptors of flow 0 accepted at edge 3 and of flow 2 accepted at edge 12
must be costed from ``INIT_COST``, and a descriptor of flow 0 accepted at
edge 12 from flow 0's average after both updates. Their copies leave on
their links at edges 14 and 23.

4 Crossbar model
================

4.1 Contents
------------

The model holds two slices and two links with the crossbar of the
Jacinth-MLS Interface, section 4.5. Slice 0 accepts two MPDUs of one flow
(A with sequence number 0, B with 1) and slice 1 one MPDU of another flow
(C). Each is chosen as a duplicate for links 0 and 1 or as a single for
link 0 or link 1, and enters its slice's buffer between any two edges
while the buffer has a free entry.

At each edge every link loads its output register on its own. The cancel
queue takes a free register when the link's turn is with cancels, the
sampled ``out{l}_stop`` is high or no slice asks for the link. Otherwise an
open link loads the oldest copy for it in the window of the first asking
slice, counted from the slice after the one it served last. A loaded cancel
withdraws the copy in its slice's window that has its flow and sequence
number. At most one emptied entry of each slice leaves at an edge, and the
entries behind it move up.

The links and the tracker are those of section 2.1. A link always takes a
cancel, takes a copy when it has a free entry, raises ``out{l}_stop`` while
fewer than three entries are free and holds a transmitted copy until its
feedback word is accepted. Each slice has its own tracker bank and
acknowledgment queue, and ``fb{k}_ready`` is low while that queue is full.
A bank queues a cancel for the partner link, waits while that cancel queue
is full, and sends nothing for the second acknowledgment of an MPDU. The two
banks write into the cancel queues in any order.

The sizes are given in the following table.

==================== ======= ================================================
Item                 Model   Design
==================== ======= ================================================
Slices               2       4
Buffer               2       12 per slice
Window               1       4 per slice
Link queue           3       Link's own, at least 3
Stop threshold       3       Fewer than three free entries
Acknowledgment queue 1       4 per slice
Cancel queue         1       4 per link
==================== ======= ================================================

A buffer of three with a window of two, with three MPDUs in slice 0 and
one duplicate in slice 1, is not checked. It does not finish within 11
million states and 200 s on 2 threads.

4.2 Properties
--------------

The model checks the following:

* Copies of one flow leave each link in acceptance order. When a copy is
  transferred, no later MPDU of its flow may have reached that link.
* No copy is transferred on a link after its own cancel.
* A cancel is never loaded while its copy is buffered behind the window.
* A copy is withdrawn or dropped only after its partner copy was
  acknowledged.
* The oldest cancel of a queue is loaded at the latest at the second edge at
  which its output register is free after it became the oldest.
* A full link never has a copy waiting in its output register.
* No deadlock. A state with no enabled rule is an error unless every
  decision was accepted, every copy is finished and every buffer, register
  and queue is empty. Every other rule moves a decision, word, copy or
  acknowledgment forward or samples a changed ``out{l}_stop``, so every
  buffered copy is sent or withdrawn and every cancel is sent.

4.3 Left out
------------

The model leaves out the count of 12 decisions and the timing of
``dec_release`` (a decision enters whenever its buffer has a free entry),
the pipeline before the buffer, the bank timing, resets and a link that
holds ``out{l}_ready`` low for reasons of its own. A single copy is always
reported as failed, because its outcome is not tracked. With a window of one
entry, an emptied entry at the head keeps the next entry out of the window
for one edge, which the design's window of four does not.

A cancel finds its copy by flow and sequence number only. Every MPDU of the
model has its own number, as the Jacinth-MLS Interface, section 3.1,
requires of outstanding MPDUs. A cancel still queued for an MPDU whose
number was reused would withdraw the new copy, and this is not modelled.

4.4 Results
-----------

The specified model passes. Every cancel whose copy is still buffered finds
it in the window, so withdrawal never misses a copy. A cancel is loaded by
the second free edge of its register, also while ``out{l}_stop`` holds the
link, and no state without progress remains with full buffers and stopped
links.

4.5 Counterexample: cancel without withdrawal
---------------------------------------------

With ``WITHDRAW`` false a loaded cancel leaves its copy in the buffer. The
trace is in ``murphi/traces/crossbar_nowithdraw.txt``. Edges are counted
from the first load, and its steps are as follows:

1. Slice 0 accepts duplicates A and B of one flow for links 0 and 1.
2. Edge 1: A is loaded into ``out0`` and ``out1``.
3. Edge 2: A is transferred on both links. Link 1 holds A and raises
   ``out1_stop``. Link 0 acknowledges A, and the cancel for A is queued for
   link 1.
4. Edge 3: B's copy is loaded into ``out0``, and the cancel for A into
   ``out1`` because link 1's turn is with cancels.
5. Edge 4: both words are transferred, and link 1 drops A. B's copy for
   link 1 is held back by ``out1_stop``. Link 0 acknowledges B, and the
   cancel for B is queued for link 1.
6. Edge 5: the cancel for B is loaded into ``out1``, because ``out1_stop``
   was still high at edge 4. B's copy for link 1 is in the window.
7. Edges 6 and 7: B's copy for link 1 is loaded and transferred after its
   cancel.

A testbench case for the RTL keeps this pattern. Slice 0 accepts two
duplicates of one critical flow allowed links 0 and 1 only. Link 1 holds
``out1_stop`` high from the transfer of the first copy until the cancel of
the second has been loaded into ``out1``, and link 0 acknowledges both
copies at once (``acked`` and ``dup`` set, partner 1). ``out1`` must carry
the first copy and the two cancels, and never the second copy. The broken
crossbar sends the second copy on ``out1`` after its cancel.

4.6 Counterexample: cancel waiting for its copy
-----------------------------------------------

With ``CANCEL_PASSES`` false the oldest cancel is not loaded while its copy
is still buffered. The trace is in ``murphi/traces/crossbar_cancelwait.txt``.
Edges are counted from the first load, and its steps are as follows:

1. Slice 0 accepts duplicate A for links 0 and 1.
2. Edges 1 and 2: A is loaded into ``out0`` and ``out1`` and transferred.
3. Both links transmit A. Link 0's acknowledgment is accepted on ``fb0``
   and fills slice 0's acknowledgment queue. Link 1 keeps its transmitted
   copy until it can report it and holds ``out1_stop`` high.
4. Slice 0 accepts a single for link 1, and slice 1 accepts duplicate C for
   links 0 and 1.
5. Edges 4 and 5: C's copy for link 0 is loaded and transferred. Its copy
   for link 1 and the single wait for ``out1_stop``.
6. Link 0 acknowledges C on ``fb1``, and the cancel for C fills link 1's
   cancel queue. It waits for C's copy for link 1.
7. Slice 0's bank waits with A for link 1's cancel queue, so ``fb0_ready``
   stays low, link 1 cannot report A and ``out1_stop`` stays high. Nothing
   moves again.

A testbench case for the design's depths keeps the pattern. Slice 0 and
slice 1 each have one critical flow allowed links 0 and 1 only. Link 1
takes one copy of slice 0, raises ``out1_stop`` and reports that copy only
when ``fb0_ready`` is high. Slice 1 then sends four duplicates, whose copies
for link 1 wait behind ``out1_stop``, and link 0 acknowledges them on
``fb1``, which fills link 1's cancel queue. Link 0 then acknowledges four
duplicates of slice 0 on ``fb0``. The RTL must send the four cancels of
slice 1 on ``out1`` while ``out1_stop`` is high and withdraw their copies,
after which ``fb0_ready`` rises and every word drains. A crossbar whose
cancels wait for their copies hangs with ``fb0_ready`` low and ``out1``
idle.

5 Decisions for the specification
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
5. The feedback path is timed as in section 3.1. A hit looked up at
   ``f + 1`` is written at ``f + 3`` and first read by the descriptor
   accepted at ``f + 2``. It meets the lower bound of the Jacinth-MLS
   Interface, section 4.3, exactly, so a feedback path one register shorter
   would break it.
6. A miss lowers ``desc_ready`` in cycles L + 1 and L + 2, so that no
   descriptor is accepted at L + 2 and L + 3, also when the window is not yet
   full and nothing is written back.
7. ``fb{k}_ready`` is low from L + 1 to L + 3 and while a word waits in the
   slice's queue, up to nine cycles in a row. The Jacinth-MLS Interface,
   section 4.6, covers the wait only as the slice handling a miss.
8. The next miss is looked up at L + 3 at the earliest, so the macro cycles
   of two misses follow each other and one missed-word register and one
   write-back register are enough.
9. The victim keeps its tag and word in its entry until edge L + 2. The last
   descriptor before the gap, accepted at L + 1, reads it there, and the
   next, accepted at L + 4, reads the macro after the write-back at L + 4.
   Descriptors compare no register outside the window.
10. The descriptor compare has no pending term. This is safe only because no
    descriptor is accepted at L + 2 and L + 3, so one accepted at L + 4 that
    matches the new tag reads the entry after the fill at L + 5. A retag one
    edge earlier fails (section 3.5).
11. A hit on the victim is written at L + 1 at the latest and is read with
    the victim in that cycle, so no update is redirected into the write-back
    register. Feedback words are not compared with the write-back register.
    The victim's flow misses from L + 2 on, and its next miss reads the
    macro at L + 6 at the earliest, after the write-back.
12. A cancel loaded on a link must withdraw its copy when the copy is still
    buffered, and must not wait for that copy. Withdrawal from the window
    alone is enough, because a cancel follows the load of the partner copy
    from the window (section 4.4). A cancel that waits for its copy
    deadlocks with a stopped link (section 4.6).
13. Every duplicate copy's report reaches the tracker. A failed copy moves
    the window ahead as an acknowledgment does, but resolves no number,
    queues no cancel and takes no place in a cancel queue. A tracker that
    ignores failed copies leaves the window behind a flow whose duplicates
    fail, and loses cancels once the numbers wrap (section 2.7).
