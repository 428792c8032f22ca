.. ===========================================================================
.. verification.rst - testbench, reference model and test plan
.. ===========================================================================

===========================
Jacinth-MLS Verification
===========================

1 Testbench
===========

1.1 Structure
-------------

The testbench ``jacinth_tb`` places the block once as ``dut`` and drives it
only through its ports. It models the queue manager, the four links, an
AHB-Lite master and a TAP controller, records every transfer at the ports
with its ``clk_core`` edge number, and replays the record through a
scoreboard when the run ends. The partition is tested where it stands, as
``dut.u_slice0`` to ``dut.u_slice3``. The files are listed in the following
table.

============================== ===============================================
File                           Contents
============================== ===============================================
``tb/jacinth_tb_pkg.sv``       Random generator, word fields, prediction,
                               records and the scoreboard replay
``tb/jacinth_tb.sv``           Clocks, the block, stream models, link models,
                               AHB-Lite master, TAP driver, run control
``tb/jacinth_tb_tests.svh``    Named tests and the checks on their windows
``tb/jacinth_tb_bist.svh``     BIST sessions with planted faults
``sim/sram_fault.svh``         Fault selection read by the macro models
``model/march_signature.py``   Expected BIST fail bits and signatures, and the
                               fault plan of the bench
``model/jacinth_model.py``     Reference model that replays a printed trace
``model/corrupt_trace.py``     Copy of a trace with one airtime changed
``tools/sim.mk``               Simulator, trace and model targets
============================== ===============================================

The macros run on the project's models of ``fakeram_256x64`` and
``fakeram7_256x32``, and the clock gate on its cell model, which only the
testbench's own file list names. The bench overrides no parameter, reads no
signal inside ``dut``, uses no DPI and writes no file. The entry build of
section 1.6 alone reads the writes of the tracker's cancel queues, and the
sign-off command never runs it.

The macro models can hold one planted fault (section 2.1). The selection
lies in the package ``sram_fault_pkg``, which both models include and the
bench uses, so the bench can change it between BIST sessions without
reaching into ``dut``. Each model takes its macro number, which is its BIST
fail bit, from its instance path: ``u_slice<s>`` gives 2s for a cost macro
and 2s + 1 for a policy macro, and ``g_bank<b>`` gives 8 + b. The RTL and
both final netlists keep these names. With no fault selected the models
behave exactly as before.

1.2 Clocks and resets
---------------------

``clk_core`` runs at the period given by ``+period_ns`` (1.111 ns by
default), ``clk_fabric`` at 2.222 ns and ``tck`` at 40 ns. The clocks start
at offsets of 0.37, 0.913 and 7.31 ns, so no two edges meet. Every run
starts with all three resets low, releases ``trst_n`` first and the other two
together, and waits for the sweep before it reads ID and PARAM. PARAM gives
``FWD_DEPTH`` to the forwarding-window model. Port values are ignored until
the first core reset has reached the logic, because the outputs carry no
meaning before then. Each run has a watchdog of 400 us of simulated time
(900 us for the reset run and 1,300 us for the BIST run), which prints
``BENCH FAIL``.

1.3 Stream models
-----------------

The queue manager holds ``desc{k}_valid`` and the word until the transfer.
Its generator draws flows from four classes per slice: flows whose policy
allows no link (dropped), critical flows (duplicated), hot single flows and
cold flows that miss the forwarding window. Sequence numbers count per flow,
handles are unique, and the reserved bits are random.

Each link keeps a queue of copies with a set capacity. It raises
``out{l}_stop`` while fewer than three entries are free and never makes
``out{l}_ready`` depend on a feedback ready. It transmits the oldest copy
with a set probability per cycle and reports it once, on the feedback stream
of the flow's slice, with a random acknowledgment and a sample around its own
cost. A cancel removes the named copy if the link still holds it. The
drained airtime is the sum of the airtime fields of the copies removed, sent
or cancelled, and is reported in the next status word. Status words carry
link-up and EDCA delays set by the test. A link can be made to free an entry
only when its feedback has been taken, to fail every copy, or to hold
``out{l}_ready`` low.

The AHB-Lite bus has other slaves besides the block. ``ahb_hready`` is the
block's ``ahb_hreadyout`` only while the bus's data phase belongs to the
block, and is high otherwise. The master keeps the owner of the data phase
in a register of its own, which starts with another slave and which no
fabric reset clears, so an address phase reaches the slave while the slave
is itself in reset, as it would on a chip whose other slaves are idle. The
master makes one access at a time and checks the response
protocol: an ERROR lasts two cycles with ``ahb_hreadyout`` low in the first,
and IDLE and BUSY transfers end at once with OKAY. It can also issue a list
of accesses back to back, each address phase driven during the data phase
before it and kept through an ERROR response. In that mode it drives and
samples the bus at falling edges of ``clk_fabric``, because an address that
replaces the one sampled at a rising edge would otherwise race with the
slave in Verilator. The TAP driver changes
``tms`` and ``tdi`` at the falling edge of ``tck`` and samples ``tdo`` at the
rising edge. It follows the controller's state and checks that ``tdo`` is
driven, is 0 outside Shift-DR and Shift-IR, and changes only at a falling
edge of ``tck`` or with ``trst_n``. Every instruction scan checks the
capture value 10000001.

1.4 Scoreboard
--------------

The replay walks the run edge by edge and keeps the state that the interface
document defines. Its checks are given in the following table.

=========================== ===================================================================
Rule                        Check
=========================== ===================================================================
Prediction and choice       Every decision lies in the set of outcomes that the allowed policy
                            words and cost prefixes give, with the exact backlog, link-up and
                            EDCA delays
Cost visibility             Updates of feedback at ``f`` are folded in from ``d = f + 12``,
                            and any prefix of those between ``f + 2`` and ``f + 11`` is allowed
Policy writes               A descriptor between the address phase and the completion may see
                            the old or the new word
Backlog                     Exact update at every edge, decisions at ``d - 6``, status words
                            and withdrawn copies at ``d``, saturating only at the end of each
                            update
Words                       Fields of every copy and cancel, reserved bits 0, partners named
                            both ways
Crossbar order              Every load of every output register at every edge, from the
                            look-ahead of the slices' buffers (decisions loadable from
                            ``d + 10``), the free registers, ``out{l}_stop`` of the edge
                            before, the link's cancel turn and the slice that it served last
Withdrawal                  A cancel removes the oldest copy for its link with its flow and
                            sequence number from its slice's look-ahead, that copy never
                            appears, and a duplicate that sent one copy had the other
                            withdrawn or lost to a core reset
Cancels                     Loaded only when the rules allow it, in the order of their
                            acknowledgments for each slice, never ahead of the copy, and
                            never later than the wait bound (section 1.6)
Duplicate tracking          Base and map of every flow, one cancel per tracked
                            acknowledgment except a resolved one, LATE_COUNT, a failed
                            duplicate copy moving the window ahead with no bit, cancel or
                            LATE_COUNT event, and the restart of a flow's word by a
                            duplicate of the flow when its slice has not marked it
Output credit               No slice accepts while 12 of its decisions are outstanding, a
                            decision stopping to count at the edge at which it finishes and
                            at most one per slice and edge
Latency                     Figure of the largest latency of decisions that the rules load
                            on all their links at ``d + 10``, with ``out{l}_ready`` high at
                            ``d + 11``
Counters                    DROP_COUNT, LATE_COUNT and CANCEL_COUNT exact once the block has
                            been idle for 64 cycles, bounded otherwise
Core reset                  No descriptor, feedback or status transfer and no output valid
                            from the fourth edge until 256 edges after the release, and every
                            ready output low in that time
Ready outputs               ``desc{k}_ready``, ``fb{k}_ready`` and ``st{l}_ready`` change
                            only at ``clk_core`` edges
BIST                        The sweep point is the first edge at which the ports reopen, after
                            a completed or an aborted run, and no decision or cancel is
                            still owed there
=========================== ===================================================================

A descriptor with no output is a drop if its set holds a drop, and is lost
only where a core reset discarded it. Whatever is still owed at the end,
a decision or a cancel, is an error, and every run drains the block first.

A slice marks a flow with each duplicate decision and unmarks it with each
single one, and a core reset or a sweep unmarks every flow. The replay
restarts a flow's word (base ``seq - 51``, empty map) for a duplicate of an
unmarked flow at ``d + 11``, the latest edge that the interface allows,
ahead of the acknowledgments transferred at that edge. An acknowledgment of
the flow that the tracker may not yet have handled at ``d + 9`` can be
handled on either side of the restart, and the latest edge at which it is
handled is taken from the bank's timing of section 1.6. For such
acknowledgments the replay tries every place of the restart among them in
their transfer order. A cancel or a LATE_COUNT event that only some places
give becomes optional, and a bit of the map that the places leave
differently becomes open, so that a later acknowledgment that meets it may
cancel or not. An optional cancel that is not loaded is passed over when the
link loads a later cancel of the same slice. Places that give different
bases would leave the word unknown until its next restart, with a line that
says so. The end of each run prints the number of restarts, of restarts with
such acknowledgments and of words left unknown.

1.5 Reference model
-------------------

``model/jacinth_model.py`` is a second model of the same rules, written
apart from the scoreboard. With ``+trace`` the bench prints one line for
each transfer, load, configuration access, reset and window. The model
replays those lines, predicts the decisions, backlog, crossbar loads and
cancels, recomputes the figures, and reports each difference from the
trace. ``make model-check`` runs the workload and the pressure run with
traces and fails on any difference. ``make model-check-corrupt`` changes the
airtime of one copy in a copy of the workload trace under ``build/tb/``,
and the model then reports that decision and the four later ones whose
backlog it changed (5 differences), so the check is seen to fail. On the
release 2.0 trace it reports 36 differences, among them the probes of the
backlog experiment that the changed backlog moves to the other link.

1.6 Crossbar replay
-------------------

The scoreboard and the model keep each slice's buffer as the list of its
decisions in acceptance order, each with the links for which it still holds
a copy. A decision can be loaded from ``d + 10``, and the first four
decisions of the buffer form the look-ahead. At every edge, and for every
link, the replay works through the following steps.

1. A cancel seen on the link must be allowed by the link's cancel turn. It
   withdraws the oldest copy for the link in its slice's look-ahead with
   its flow and sequence number, if there is one, and gives the turn to
   copies.
2. A link that is free, takes no cancel and was not stopped at the edge
   before must load the candidate (the oldest look-ahead entry with a copy
   for it) of the first asking slice after the one that it served last. A
   link that is not open, or that no look-ahead asks for, must load no copy.
3. A copy loaded gives the link's turn to cancels and makes its slice the
   one served last.
4. Decisions that finished at this edge stop counting for the output
   credit, one per slice and edge, and in each slice the oldest look-ahead
   entry that finished before this edge leaves the buffer.

After a core reset every link has served slice 3 last and its turn is with
cancels. A descriptor that a core reset discards after its decision has
entered the buffer still holds its place until the reset, with the links
that the prediction gives it. A duplicate's copy that is never sent shows
only as the partner named by the other copy, and its airtime is taken from
the outcomes that match the sent copy. It is added to the backlog at
``d + 6`` and taken off again in the update of its withdrawal. Where the
allowed cost prefixes give that copy more than one airtime, the replay
keeps one backlog for each, drops every backlog that a later decision
rules out, and declares the backlog unknown until the next core reset only
past 16 of them, with a line that says so. No run reached that limit.

The cancel wait bound of the interface document is checked by the scoreboard
alone. The sign-off bench does not see when a cancel enters its queue, so it
takes the latest edge that the tracker allows. A bank takes its tracked
acknowledgments in transfer order, each at the earliest one edge after its
transfer and two edges after the bank's previous one, and only once fewer
than four other cancels for the partner link can be queued or reserved,
counting every cancel whose acknowledgment came earlier and that no load has
taken. The banks' round robin can hold it three edges more, and its cancel
enters the queue three edges after that, so an acknowledgment that waits for
nothing gives an entry at ``f + 7`` against the earliest ``f + 4``. A
restart (section 1.4) holds the turn of its bank for the two edges from
``d + 9``, and any bank may have the turn at the partner link, so each
restart whose hold falls between ``f + 2`` and the latest read adds two
edges, for this acknowledgment and for the later ones of its bank. From the
latest entry edge the queue is known to hold a cancel, and a link that then
passes a second free edge without loading a cancel, counted from that edge
or from the link's last cancel load, fails the run with a ``cancel wait``
message. Because the entry edge is the latest possible, a cancel that
entered earlier is held to a looser bound than the interface's.

A failed duplicate copy is taken in the same transfer order and with the
same spacing, but waits for no cancel-queue place and no turn. Only the
restarts of its own bank whose hold falls between ``f + 2`` and its read add
two edges each. Its read delays the later reports of its bank as an
acknowledgment does.

The entry build (``make bench-entry``) compiles the same bench with
``CANCEL_ENTRY_PROBE``. At every edge it samples the write of each link's
cancel queue in ``dut.u_tracker``, with the cancel's flow and sequence
number, and the scoreboard follows each cancel by that identity from the
edge of its entry to its load. Its checks are given in the following
table, and they replace the port-only bound above.

=================== ==================================================================
Rule                Check
=================== ==================================================================
Entry               At least four edges after the acknowledgment's transfer, and
                    behind at most three other cancels
Order               A cancel loaded on a link is the oldest of that link's queue
Wait from entry     A cancel that entered behind n others is loaded by the
                    2 (n + 1)-th free edge of its link after its entry edge
Wait as the oldest  The oldest cancel of a queue is loaded by the second free edge
                    after the edge at which it became the oldest
=================== ==================================================================

A free edge counts against every waiting cancel whether the link loads a
copy, another cancel or nothing at it. A late cancel fails the run once,
when it is loaded or when a core reset or the end of the run leaves it
queued, and its ``cancel wait`` message gives the entry edge, the number
of cancels ahead of it, the bound with the edge at which it passed, and
the load. Each run also prints the number of cancels that entered, the
longest wait in free edges and the least margin to the bound. The sampled
names exist only in the RTL, and the sign-off command requires a bench that
stays outside ``dut``, so the sign-off bench and its netlist runs keep the
port-only bound.

2 Runs
======

The bench has twelve runs, each named by its ``+test`` list, and a run
executes its tests in order. The runs are given in the following table.

========================================================================================== ==========================================================
Run                                                                                        Covers
========================================================================================== ==========================================================
``+test=workload``                                                                         Duplicate-heavy traffic with all four descriptor streams
                                                                                           held valid, figures, backlog experiment, counters
``+test=resets``                                                                           Each reset alone in traffic, an access in the first cycle
                                                                                           after each, minimum lengths alone and together, a core
                                                                                           or fabric reset in every cycle of an AHB access and of
                                                                                           two back-to-back accesses, a core reset or ``trst_n`` in
                                                                                           each core cycle after BIST_CTRL's Update-DR, core and
                                                                                           fabric resets in ``test_mode``
``+test=pressure,ready_edges``                                                             Random valid and ready on every stream and random stops,
                                                                                           no eligible link, a link down, full windows and cancel
                                                                                           queues, cost, airtime, backlog and prediction saturated,
                                                                                           EDCA delays up to 48 units in every category, then each
                                                                                           bit of every EDCA delay set and clear against a
                                                                                           neighbour one unit below it, with zero-length probes,
                                                                                           acknowledgments for unknown and overwritten duplicates,
                                                                                           AHB errors, read-only registers, IDLE and BUSY, counter
                                                                                           clears, back-to-back accesses with errors among them;
                                                                                           then core resets at random points of the period
``+test=tap_bist,bist_faults,bist_abort_march,bist_abort_drain``                           Blind IDCODE after ``trst_n`` in the first TCK cycle,
                                                                                           IDCODE after Test-Logic-Reset by TMS, BYPASS and unlisted
                                                                                           opcodes, scans with no shift, BIST in traffic with its
                                                                                           signature, accesses during BIST, BIST aborted by
                                                                                           ``trst_n`` and by the run bit, ``trst_n`` 6 to 13 core
                                                                                           cycles before BIST ends, back-to-back reads as BIST
                                                                                           closes the port; then one planted fault in each of the
                                                                                           12 macros in turn and a fault-free run (section 2.1);
                                                                                           duplicates held in the links through a completed BIST
                                                                                           and through aborts early, midway and late in the March
                                                                                           run; aborts by the run bit, TMS and ``trst_n`` while a
                                                                                           held link keeps the drain waiting (section 4.1)
``+test=r1_misses,r3_out_of_order,withdraw_backlog``                                       Misses and hits back to back, fixed latency; one flow's
                                                                                           32 duplicates acknowledged out of order; 100
                                                                                           duplicates whose copies for a stopped link are withdrawn,
                                                                                           a tie probe and probes at withdrawal edges
``+test=r2_ack_burst,late_ack,bist_withdraw,tracker_wrap,tracker_flags,tracker_fail_wrap`` 64 duplicate acknowledgments in a burst; acknowledgments
                                                                                           behind the window, window edges, a walk of 90
                                                                                           acknowledgments per slice that moves the window by small
                                                                                           and large steps with repeats, steps ahead that borrow
                                                                                           in the low six bits, a flow resuming at 3000 after a
                                                                                           core reset; BIST started while a cancel must still
                                                                                           withdraw a stopped copy; duplicates after gaps of
                                                                                           4,044, 2,048 and 4,043 untracked sequence numbers;
                                                                                           the duplicate flag of each of the 1,024 flows set,
                                                                                           cleared and reset (section 4.1); duplicates of flow 34
                                                                                           of every slice whose failed copies carry the window
                                                                                           once round the sequence space (section 4.2)
``+test=r4_policy,cancel_order,posted_read,ahb_reset_phase``                               40 policy accesses under saturated streams, then reads
                                                                                           right behind writes of the same word; cancels on a
                                                                                           stalled link; reads right behind posted writes with the
                                                                                           core clock at 1.3 ns (section 7.1); AHB-Lite accesses
                                                                                           with their address phase at every edge of a fabric reset
                                                                                           and with their data phase cut by a fabric reset or by
                                                                                           both resets (section 4.1)
``+test=r5_drain,r10_conflict,held_turn``                                                  Backlogs back to zero after duplicate traffic; every
                                                                                           slice on a stalled link 0, then each of the 16 sets of
                                                                                           stalled links and random sets, under copies and
                                                                                           duplicates on every link and pair, then for each set of
                                                                                           free output registers three heads on a stopped link
                                                                                           while the slice that holds the turn has none; then for
                                                                                           every pair of held links and every slice, a head that
                                                                                           waits behind a held cancel
``+test=full_link,tracker_stop,stopped_partner,xbar_nowithdraw``                           A link that frees entries only after its feedback;
                                                                                           the tracker model's counterexample; a duplicate whose
                                                                                           second link is stopped for 400 cycles, and copies held
                                                                                           in out1 when their cancels come; the crossbar model's
                                                                                           counterexample without withdrawal
``+test=window_victim,hits_only,full_stall,xbar_cancelwait``                               The window model's counterexample; throughput with
                                                                                           window hits alone; every link held with every buffer
                                                                                           full, then released; the crossbar model's
                                                                                           counterexample of cancels waiting for their copies
``+test=lanes,link_storm,finish_burst``                                                    One decision per cycle in every slice, each on its own
                                                                                           link; every slice on link 2 at once; four entries of one
                                                                                           slice finishing at one edge with its count at 12
``+test=dup_heavy``                                                                        Sustained duplicate-heavy traffic on all four links,
                                                                                           output rates against their bound (section 3.1)
========================================================================================== ==========================================================

Each run takes a few thousand to about 252,000 ``clk_core`` cycles. The
twelve runs together took between 7.0 s and 8.8 s in Verilator on a loaded
machine, against the limit of 40 s, and ``tap_bist,bist_faults`` (3.3 s to
4.5 s, 179 us simulated) and ``resets`` (1.1 s to 1.7 s) take most of it.
The planted-fault sessions add 74 us of simulated time to the BIST run. On
release 2.0, with the three tests of section 9.2, the twelve runs took 11.8
s to 12.5 s in three sittings, ``tap_bist,bist_faults`` 5.9 s to 6.6 s of
it. With all eight tests of section 9.2 they took 9.5 s in one sitting,
``tap_bist,bist_faults`` 5.4 s of it. With the four tests of section 4.1, on
the 2.4 RTL, the twelve runs took 13.7 s in one sitting, the BIST run 8.5 s
of it (279 us simulated). With ``tracker_fail_wrap``, on the 2.5 RTL, they
took 23.8 s in one sitting on a loaded machine, the BIST run 10.4 s and the
tracker run 5.4 s of it. The tracker run simulates 142 us against 123 us
without the new test, and took 5.4 s to 5.7 s against 3.7 s to 4.5 s in
runs back to back.

2.1 Planted faults
------------------

The ``bist_faults`` test plants one fault at a time and runs BIST over the
TAP for each as a tester would. BIST_CTRL is scanned to 0 and then to 1,
BIST_STATUS is loaded, and its data register is scanned 2,150 core cycles
later and again while done reads 0. Each session must show done, the fail
bit of the planted macro alone, and the combined signature that the March
signature model gives for the same fault. A last session without a fault
must show fail bits 0 and 0x86BD. Before the sessions the test checks the
instruction capture, IDCODE and BYPASS, that each of the 12 macro models
has identified itself exactly once, and that the plan holds an ``af`` fault
in every macro.

The plan is given in the following table, in the order of the sessions.
The first 12 sessions place a fault of a varied kind in each macro, and the
last 10 place an ``af`` fault in each macro that has none among the first
12. A is the faulty cell's address and O the aggressor's, and the kinds are
those of Jacinth-MLS Test Access and Reset, section 2.5.

===== ================= =========== ====== ===== ====== ============================================
Bit   Macro             Kind        A      Bit   O      Purpose
===== ================= =========== ====== ===== ====== ============================================
0     Slice 0 cost      ``cf0``     0xFF   4     0x40   Found only by the last read of the run
1     Slice 0 policy    ``sa1``     0x3A   9     ..     Stuck bit in a 32-bit macro
2     Slice 1 cost      ``tf_up``   0x81   17    ..     Transition fault, odd bit
3     Slice 1 policy    ``tf_down`` 0xC4   30    ..     Transition fault, even bit
4     Slice 2 cost      ``sa0``     0x25   40    ..     Signature that depends on the address order
5     Slice 2 policy    ``af``      0x17   ..    0xA9   Found only by the descending elements
6     Slice 3 cost      ``tf_down`` 0x00   2     ..     First address
7     Slice 3 policy    ``sa0``     0x6E   20    ..     Stuck bit in a 32-bit macro
8     Bank 0            ``sa1``     0xFF   63    ..     Last address and top bit of the top engine
9     Bank 1            ``af``      0x02   ..    0xFE   Found only by the descending elements
10    Bank 2            ``tf_up``   0x90   33    ..     Transition fault, odd bit
11    Bank 3            ``cf1``     0x10   7     0x80   Found only by element 4
0     Slice 0 cost      ``af``      0x00   ..    0xFF   First address, aggressor at the last
1     Slice 0 policy    ``af``      0xC3   ..    0x3C   Found only by elements 2 and 3 (ascending)
2     Slice 1 cost      ``af``      0x41   ..    0x42   Aggressor next above the victim
3     Slice 1 policy    ``af``      0xFF   ..    0x00   Last address, aggressor at the first
4     Slice 2 cost      ``af``      0x5B   ..    0xD2   Found only by the descending elements
6     Slice 3 cost      ``af``      0x80   ..    0x7F   Aggressor next below the victim
7     Slice 3 policy    ``af``      0x09   ..    0x90   Found only by the descending elements
8     Bank 0            ``af``      0x33   ..    0xCC   Found only by the descending elements
10    Bank 2            ``af``      0xE7   ..    0x18   Found only by elements 2 and 3 (ascending)
11    Bank 3            ``af``      0x7E   ..    0x81   Found only by the descending elements
===== ================= =========== ====== ===== ====== ============================================

A ``tf_up`` fault lies on an odd bit and a ``tf_down`` fault on an even
bit, which element 1 writes in the allowed direction, so the result does
not depend on the macro's contents before BIST. The model runs every fault
from four start states and refuses one whose result differs. The plan lives
in the model, and ``model/march_signature.py --bench
tb/jacinth_tb_bist.svh`` writes it with the expected fail bits and
signatures, and the fault-free signature, into the bench, where the block
says so. The generator also refuses a fault whose combined signature equals
the fault-free one, because its session could not show that the signature
sees the fault. ``--check`` with the same file fails when the block is out
of date, and ``--plan --ascending`` shows which faults an all-upward test
would miss.

An ``af`` fault rewrites the whole victim word, and the lanes of that error
cancelled in the plain exclusive-OR fold of release 1.1. The fold of
release 2.0 multiplies each lane by its own power of the signature step
(Jacinth-MLS Test Access and Reset, section 2.3), and the two reads that
miss then change the signature. The combined signatures of the ``af``
faults of the plan under both folds are given in the following table. They
come from the March signature model (``--fold-table``), which computes the
old fold with ``--xor-fold`` and stops if the fail bits differ between the
folds.

===== ================= ====== ====== ====== ========= =========
Bit   Macro             A      O      Fail   XOR fold  Lane fold
===== ================= ====== ====== ====== ========= =========
..    No fault          ..     ..     0x000  0x68B1    0x86BD
0     Slice 0 cost      0x00   0xFF   0x001  0x68B1    0xA469
1     Slice 0 policy    0xC3   0x3C   0x002  0x68B1    0x6AEA
2     Slice 1 cost      0x41   0x42   0x004  0x68B1    0x48BD
3     Slice 1 policy    0xFF   0x00   0x008  0x68B1    0x8AD3
4     Slice 2 cost      0x5B   0xD2   0x010  0x68B1    0x0A80
5     Slice 2 policy    0x17   0xA9   0x020  0x68B1    0x3804
6     Slice 3 cost      0x80   0x7F   0x040  0x68B1    0xF4B7
7     Slice 3 policy    0x09   0x90   0x080  0x68B1    0x75C6
8     Bank 0            0x33   0xCC   0x100  0x68B1    0x98DC
9     Bank 1            0x02   0xFE   0x200  0x68B1    0x0DED
10    Bank 2            0xE7   0x18   0x400  0x68B1    0xDE2E
11    Bank 3            0x7E   0x81   0x800  0x68B1    0x19D7
===== ================= ====== ====== ====== ========= =========

Under the XOR fold every ``af`` fault shows the fault-free signature, and
under the lane fold each gives a signature of its own. ``--plan`` with and
without ``--xor-fold`` gives the same fail bits and missed reads for every
fault of the plan.

``+sram_fault=MACRO,ADDR,BIT,KIND[,OTHER]`` plants one fault for a whole
run of any test. MACRO is the fail bit or a name (``slice2.cost``,
``slice0.policy``, ``bank3``), ADDR is A and OTHER is O, and the models
print the fault at time 0. A field that cannot be read stops the run. The
model's ``--fault`` option takes the same text. For example,
``+test=tap_bist +sram_fault=slice1.policy,0x10,3,sa1`` fails with fail
bits 0x008 and signature 0xF4BE, as ``--fault slice1.policy,0x10,3,sa1``
predicts.

3 Figures
=========

The workload run prints three figures. The throughput is 1000 times the
descriptors accepted in a window of 3,000 cycles over the sum, across
slices, of the window's cycles less two for each feedback word of the slice
that missed its forwarding window and one for each policy access. Misses are
found by a model of the window with first-in, first-out replacement and the
depth read from PARAM, so a hit costs nothing. The latency is the largest
west-to-east latency of a decision that the crossbar rules load on all its
links at ``d + 10`` with those links ready at ``d + 11``. The backlog figure comes from
an experiment at the ports. A decision X of length 1000 is sent to link 0
while every slice streams probes of length 0 that may use links 0 and 1. A
probe goes to link 1 once its prediction includes X, so the figure is the
largest delay from X's stage S (``d + 6``) to the stage A (``d + 5``) of the
first such probe in the last slice, over X from each slice.

Four links take at most one word per cycle between them, and a duplicate
costs two copies and a cancel. The workload's mix (75% of descriptors on
flows with no eligible link, 8% duplicates, 1% cold flows) therefore keeps
the links near 40% busy, so decisions rarely wait at the crossbar and the
figure measures the slices' own acceptance. The cold flows make about 50
misses per slice in the window. The measured figures are given in the
following table.

====================== ======== =========
Figure                 Goal     Measured
====================== ======== =========
throughput_permille    >= 995   998
latency_cycles         <= 11    11
backlog_cycles         <= 6     5
====================== ======== =========

The remaining loss of the throughput comes from single idle cycles with 9 or
10 decisions outstanding by the interface's count, which the text allows.
Releases 2.0 to 2.3 measured 997 with the same latency and backlog.

3.1 Sustained duplicate load
----------------------------

The ``dup_heavy`` run holds every descriptor stream valid with 24 flows per
slice that may all use the four links. Twelve of them are critical and take
a third of the descriptors, so a third of the decisions are duplicates.
Every link is ready in every cycle, transmits each copy in the cycle after it
arrives and reports it with an acknowledgment rate of 90%, so the feedback
streams carry a word for every copy and the tracker sends a cancel for
nearly every duplicate. After 1,500
cycles the run measures a window of 10,000 cycles. It prints the window's
start and end as ``heavy_from_ns`` and ``heavy_to_ns`` (4244 and 15363), so
that the power measurement can be limited to it.

Each output word is one copy or one cancel, and the four links take at most
four words per cycle. A decision therefore costs 1 + d + c words, where d is
the share of duplicates and c the number of cancels per decision, and the
four slices together can accept no more than 4 / (1 + d + c) descriptors per
cycle. The output credit holds each slice to the rate at which its decisions
finish, so this is also the bound on the acceptance. A copy that a cancel
withdraws takes no word, so the run fails if the average per slice exceeds
1 / (1 + d + c - w), where w is the share of decisions with a withdrawn
copy, while the figure keeps the bound without w. With every output
register free and no stop, a link of release 2.0 loads nothing only when no
look-ahead asks for it, which the scoreboard checks at every edge. The run
therefore also fails if any link-cycle of the window is closed, so that the
figures measure the crossbar order and not the link model. The duplicate
share must be at least 25%, and no
feedback queue of the link model may exceed 32 words, which shows that the
feedback ports keep pace with the copies. The figures are given in the
following table.

============================== ============================================== ======= ======= ======= =======
Figure                         Quantity                                       1.1     2.0     2.4     2.5
============================== ============================================== ======= ======= ======= =======
dup_heavy_accept_permille      Descriptors accepted per slice, per 1000       390     537     537     535
                               cycles
dup_heavy_bound_permille       Bound 1000 / (1 + d + c)                       599     603     600     600
dup_heavy_link_permille        Words per link, per 1000 cycles                650     860     864     862
dup_heavy_dup_permille         Duplicates per 1000 decisions                  335     330     333     333
dup_heavy_cancel_permille      Cancels on all links, per 1000 cycles          517     704     713     708
dup_heavy_feedback_permille    Feedback words per slice, per 1000 cycles      520     684     686     685
============================== ============================================== ======= ======= ======= =======

On release 1.1 the slices reached 65% of the bound, and the links carried a
word in 65% of the cycles. Release 2.0 reaches 89% of the bound (537 of
603), with a word on a link in 86% of the cycles, against 87.1% and 835 that
the crossbar rate model gives for this organization. The scoreboard checks
every load of every output register against the crossbar order, so this is
the rate that the interface's rules give for this traffic. The remaining
link-cycles are cancels (176 permille) and cycles in which the link's
copies wait only behind the look-ahead (107 permille) or no slice holds a
copy for it (32 permille), as section 3.2 shows. Of the 21,499 decisions of
the window, 1,252 had a copy withdrawn. On release 1.1 link 3 carried the
most words (7,643 against 5,442 on link 0), because the link model reports
the copies of one cycle in link order, so the lower link's acknowledgment of
a duplicate arrives first and its cancel goes to the higher link. On
release 2.0 the links carry between 8,459 and 8,683 words each. The run
takes 0.7 s to 1.3 s in Verilator.

From release 2.5 the banks also read failed duplicate copies, about one in
ten of the copies here, and an acknowledgment queued behind such a read
sends its cancel later. With seeds 1 to 6 on the same bench, the copies
withdrawn in the window fell from 1,235 to 1,135 on average against the
2.4 RTL, and the largest feedback queue of the link model grew from between
10 and 15 words to between 15 and 19.
The acceptance kept its mean of 538 (533 to 543 on 2.4, 535 to 540 on 2.5),
so the sign-off seed's 535 against 537 lies within the spread of seeds.

3.2 Classification of idle links
--------------------------------

``make classify`` runs ``dup_heavy``, ``workload`` and ``dup_skew`` and
prints CLASS lines for each window. ``dup_skew`` is the duplicate-heavy
traffic with link costs of 1600, 1900, 2200 and 2500, so that one link
really is cheaper. It is not among the sign-off runs. The scoreboard keeps,
for every decision, the reference prediction of each link and the backlog
that it saw. Pairs of single copies on one link are counted when they come
from different slices at one edge (same cycle) or from one slice within five
edges (own lag), and each pair is a tie, near-equal (within 1/16) or clear.
Each link-cycle is counted once in the first of the classes of the
following table that applies.

=========== =====================================================================
Class       Link-cycle
=========== =====================================================================
copy        A copy is loaded
cancel      A cancel is loaded
closed      The output register is held, or ``out{l}_stop`` was high at the edge
            before
beyond      No look-ahead asks for the link, but entries past the first four
            of some slice hold copies for it
unasked     No slice holds a buffered copy for the link
=========== =====================================================================

An open link that a look-ahead asks for always loads a copy, so no other class
remains. Release 1.1 counted reserved, reserved_cancel, blocked and
blocked_cancel in place of beyond, and closed after unasked. The CLASS lines
keep their names and the keys that both releases share, so the lines of the
two releases can be set side by side. ``BENCH_RTL_DIR`` and ``BENCH_TB_DIR`` take
a patched copy of the RTL or the testbench. The classification was seen to
change as it must on a scratch copy whose records put every decision on
link 0 (every same-cycle pair shared) or on the slice's own index (none
shared).

On release 1.1, in the sustained window no pair was a tie, the four heads
asked for 2.9 links on average, and 209 permille of link-cycles were asked
by no head, 111 were asked by a head that waited on another link, and 29
were reserved for a head whose other link a cancel took. The run record
Duplicate-heavy link use gives the tables and the rules that were tried.

The lines of release 2.0 are given in the following table, in permille of
the window's link-cycles. No link-cycle is closed in any of the three
windows, and no pair is a tie in the sustained ones.

=========== ====== ====== ======= ====== ======= =====================
Window      Copy   Cancel Unasked Closed Beyond  Links asked, mean
=========== ====== ====== ======= ====== ======= =====================
dup_heavy   684    176    32      0      107     3.3
workload    318    78     602     0      0       1.3
dup_skew    674    172    41      0      112     3.3
=========== ====== ====== ======= ====== ======= =====================

The look-ahead asks for 3.3 links on average in the sustained windows,
against 2.9 for the 1.1 heads. About a tenth of the link-cycles still idle
because the link's copies wait behind the first four entries, and link 0 of
``dup_skew``, the cheapest, carries 948 words per 1,000 cycles against 756
on link 3.

4 Review findings and cases
===========================

Every serious review finding and every named case has a test, as given in
the following table.

======================================== =========================== =====================================================
Finding or case                          Test                        Shown by
======================================== =========================== =====================================================
R1 miss took R slots                     ``r1_misses``               Every decision loaded at ``d + 10``, sent at
                                                                     ``d + 11``, with about 190 misses in the window
R2 tracker bank overrun                  ``r2_ack_burst``            64 acknowledgments, every cancel exact, every
                                                                     slice at full rate
R3 lost cancels of a burst               ``r3_out_of_order``         32 duplicates, 64 acknowledgments shuffled,
                                                                     one cancel each
R4 policy access starved                 ``r4_policy``               Each access within its idle time plus 17 core
                                                                     cycles, one descriptor cycle per access, and
                                                                     the output credit's own holds apart
R5 cancelled copy never drained          ``r5_drain``                Backlog 0 after 2,500 cycles of duplicates, probes
                                                                     that expose a residue
R6 transfers during reset                ``resets``                  No transfer from the fourth edge to the sweep's end
R7 BIST under traffic                    ``tap_bist``                Ports closed and drained, signature 0x68B1,
                                                                     aborts, traffic after each
R8 TAP reset and IDCODE                  ``tap_bist``, ``resets``    IDCODE in the first TCK cycle after ``trst_n``
R9 latency counted to the register       ``workload``                ``latency_cycles`` against 11
R10 FIFO too small                       ``r10_conflict``            All slices on stalled link 0, credit and order
Case 1, full link                        ``full_link``               Link 1 holds entries until its feedback is taken,
                                                                     every slice keeps accepting
Case 2, behind the window                ``late_ack``                Late acknowledgments cancel, also after a core
                                                                     reset with the flow at 3000
Case 3, cancel ahead of copy             ``cancel_order``            Duplicates with link 1 stalled
Case 4, ready at clk_core edges          ``ready_edges``             Six core resets at random points of the period
Case 5, hits cost nothing                ``hits_only``               No deduction, figure at least 995
Tracker model, no stop                   ``tracker_stop``            The counterexample's link 0 with three entries
                                                                     and stops, no deadlock
Window model, victim not visible         ``window_victim``           Flow A evicted while its descriptors are in flight
Crossbar turn of a held link             ``held_turn``               For every pair of held links and every slice, the
                                                                     copy takes the freed register ahead of a waiting
                                                                     cancel
Read behind a posted write               ``posted_read``             48 pairs with the core clock at 1.3 ns, every read
                                                                     returns the new word (section 7.1)
2.0 link chosen by every slice           ``link_storm``              All four slices on link 2 for 800 cycles, a word
                                                                     on link 2 in every cycle, copies by slice within
                                                                     4 of each other
2.0 duplicate with a stopped partner     ``stopped_partner``         Link 1 stopped for 400 cycles, every copy for it
                                                                     withdrawn, later copies for link 0 pass it
2.0 every buffer full                    ``full_stall``              Every link held for 500 cycles, no acceptance in the
                                                                     last 300 with 12 decisions outstanding per slice
2.0 cancel wait bound                    every run                   A cancel kept back while a slice asks for its link
                                                                     fails 10 of the 12 runs, 11 in the entry build, and
                                                                     one held two edges after it enters an empty queue
                                                                     fails all 12 in the entry build (section 9.4)
V1 withdrawn airtime in the backlog      ``withdraw_backlog``        100 copies for a stopped link 1 withdrawn, one
                                                                     cancel each and CANCEL_COUNT 100, then a tie probe
                                                                     on link 1; probes at each withdrawal edge
V2 copy in out1 when its cancel comes    ``stopped_partner``         The held copy is sent on out1, then its cancel
V3, V4 entries finishing at one edge     ``finish_burst``            Four singles finish at edge F with the count at 12,
                                                                     slice 0 accepts again at F + 2 and at every edge
                                                                     after
V6 BIST start with a withdrawal pending  ``bist_withdraw``           The cancel alone on out1, loaded after the ports
                                                                     closed, BIST done, each link's order kept
Crossbar model, no withdrawal            ``xbar_nowithdraw``         The first copy and both cancels on out1, never the
                                                                     second copy
Crossbar model, cancels wait for copies  ``xbar_cancelwait``         Slice 1's four cancels pass ``out1_stop``, and the
                                                                     block drains
2.4 access around a fabric reset         ``ahb_reset_phase``         ERROR for an address phase at every edge from the
                                                                     third low sample to the second high one, and for
                                                                     every data phase that the reset cuts, also with a
                                                                     core reset; each access from the third high sample
                                                                     performed
2.4 cancels after a sequence wrap        ``tracker_wrap``            Twenty duplicates after each of three gaps of
                                                                     untracked numbers, 60 cancels and LATE_COUNT 0
2.4 duplicate flag of every flow         ``tracker_flags``           A late acknowledgment cancelled exactly when a
                                                                     single copy came between, for each of 1,024
                                                                     flows, LATE_COUNT 0 and CANCEL_COUNT 4,096
2.4 BIST abort during the drain          ``bist_abort_drain``        Ports closed until 256 cycles after the held link
                                                                     frees, every old policy word 0x0000000F, for the run
                                                                     bit, TMS and ``trst_n``
2.4 BIST abort during the March run      ``bist_abort_march``        One cancel for each held duplicate and LATE_COUNT 0
                                                                     after aborts early, midway and late, as after a
                                                                     completed BIST
2.5 failed copies across a wrap          ``tracker_fail_wrap``       Ten and then twenty duplicates per slice acknowledged
                                                                     after runs of failed copies, one cancel each on the
                                                                     held link, LATE_COUNT 0, CANCEL_COUNT 40 and 120
======================================== =========================== =====================================================

R11 and R12 are timing findings and are answered by sign-off timing, not by
the bench.

4.1 Fabric reset, sequence wrap, duplicate flags and BIST abort
----------------------------------------------------------------

Five tests check the repairs of release 2.4 (Jacinth-MLS Interface,
sections 4.6, 6 and 7.2, and Jacinth-MLS Test Access and Reset, section
3.3). Each prints its own messages, so that its failure can be told from
the scoreboard's and from an identity check.

``ahb_reset_phase`` writes 0xC0DE0000 to a policy word that holds
0x0000000F, or reads one that holds 0xBEEF0000, with its address phase at
each edge from the one before the fall to the fourth after the rise of a
fabric reset of eight cycles, while the bus idles on another slave. An
access with its address phase from the third low sample to the second high
one, or with its data phase still under way at the third low sample, must
end with ERROR by the fourth edge after the second high sample, and a
refused write must leave the old or the new word. Any other access must be
performed. An ID read, a read of a policy word that holds 0x5A5A0000 and a
policy write then have their data phase cut 0 to 5 edges in, under saturated
descriptor streams so that the policy accesses wait for a descriptor cycle,
and ID reads are cut by both resets at once. In every run the bench holds
``ahb_hresp`` at OKAY while a fabric reset holds ``ahb_hreadyout`` low.

``tracker_wrap`` makes flow 33 critical in slices 0 to 2 with a pair of
links. The first link acknowledges 52 duplicates and the second fails its
copies. The second link then reports itself down while the flow sends a gap
of 4,044 (slice 0, once round the sequence space), 2,048 or 4,043 singles,
and comes back up to hold its copies while 20 more duplicates are
acknowledged by the first link. Each of the 20 must bring its cancel to the
holding link, which must keep none of the copies, and LATE_COUNT must read 0
and CANCEL_COUNT 60.

``tracker_flags`` makes all 256 flows of every slice critical on links 0 and
1 after a core reset and sends each flow three duplicates and one single
copy from sequence number 3000, the single second for flows of odd index
parity and third for the others, so that every flag is set and cleared
while the flows one index bit away write the opposite value. Link 1 holds
its copies and reports them only through acknowledgments injected after the
flow's next duplicate has reached the top, and each must give a cancel on
out0 exactly when a single copy came between, with LATE_COUNT reading 0 and
CANCEL_COUNT 4,096. Two more passes leave out the last and then the first
flow of each group of eight flags, so that a step touches three flows of a
group in one half. A flag whose next value is inverted changes at every
write of its group, and with four writes a step it would end each step of
the full pass as it began.

``bist_abort_drain`` writes old policy words (0x00000D0B) and cost samples,
runs traffic, holds ``out1_ready`` low with a copy in out1, and starts BIST
over the TAP. One hundred cycles after the ports close, it aborts by clearing
the run bit, by Test-Logic-Reset through TMS or by ``trst_n``, in three
rounds. The ports must still be closed 400 cycles later, and after
``out1_ready`` rises they may reopen only once the drain and a whole sweep of
256 cycles have run. BIST_STATUS must not show done, and every old policy
word must read 0x0000000F. The scoreboard checks that the buffers and cancel
queues owed nothing at the reopening and that later decisions use the swept
policies and costs.

``bist_abort_march`` sends a duplicate of flows 0, 1, 2, 128, 254 and 255 of
every slice on links 0 and 1, which transmit the copies and hold back their
reports, and starts BIST. Round 0 lets BIST finish, and rounds 1 to 3 clear
the run bit about 700, 1,400 and 2,100 cycles after the ports close. Once
the ports reopen, link 0 reports its copies acknowledged and link 1 forty
edges later. Each duplicate must give one cancel on out1 and none on out0,
LATE_COUNT must read 0, CANCEL_COUNT 24 and the policy word of flow 0 of
each slice 0x0000000F, after an abort as after the completed run.

4.2 Failed duplicate copies
---------------------------

``tracker_fail_wrap`` checks the repair of release 2.5 (Jacinth-MLS
Interface, section 4.6). After a core reset, flow 34 of every slice is made
critical on links 0 and 1 (slices 0 and 2) or on links 2 and 3 (slices 1
and 3). The flow then sends duplicates in five steps, as given in the
following table. The first link of a pair is link 0 or 2, and its partner
is link 1 or 3.

============ ================================= =================================
Numbers      Reports                           Outcome
============ ================================= =================================
0 to 51      Both copies acknowledged          Word left at base 0 with every
                                               bit set
52 to 2151   Both copies failed                No cancel
2152 to 2161 First link acknowledges, partner  One cancel each on the partner,
             holds its copies                  LATE_COUNT 0, CANCEL_COUNT 40
2162 to 4095 Both copies failed                No cancel
0 to 19      First link acknowledges, partner  One cancel each on the partner,
             holds its copies                  none left held, LATE_COUNT 0,
                                               CANCEL_COUNT 120
============ ================================= =================================

CANCEL_COUNT is cleared after the first step. Each cancel must carry the
flow and number of its acknowledgment, and the flow may have no other
cancel in a step. On the 2.4 RTL, whose tracker does not see failed copies,
the third step reads LATE_COUNT 40 and the last gives none of its 80
cancels. The test takes about 17,600 ``clk_core`` cycles (0.9 s alone), most
of them at the banks' rate of one report every two cycles.

5 Readings of the interface document
====================================

Where the interface document leaves a choice, the bench accepts every
behaviour that the text allows, as given in the following table.

=========================================== ======================================================================
Point                                       Accepted
=========================================== ======================================================================
Transfers at the third edge after a fall    A transfer at that edge is accepted; none from the fourth
Output valid at the fourth edge             A word may still be transferred at that edge
Turns after a core reset                    Every link serves slice 0 first with its turn at cancels; the
                                            sweep after the reset hides the edge at which the reset landed
Time from acknowledgment to cancel          At least four edges to the queue; the latest entry is bounded
                                            from the tracker's own timing, or sampled in the entry build
                                            (section 1.6)
Cancels of different slices on one link     Any interleaving, each slice in its own order
Drops in the output credit                  Not counted against the 12
Counter latency                             Exact only after 64 idle cycles
Access just after the ports open            ERROR allowed for three fabric cycles, for the synchronizer of the
                                            core's state
In-flight access at a core reset            OKAY allowed if it ends within four core and four fabric cycles of
                                            the fall
Access refused after a fabric reset         Its ERROR may end as late as the fourth fabric edge after the second
                                            that samples the reset high
Acknowledgments queued at a restart         Handled on either side of the restart, with the cancels and
                                            LATE_COUNT events that either order gives (section 1.4)
Run bit held through a core reset           BIST may start again or not
Drained airtime of 2^19 ns or more          A copy's airtime of 2^19 ns or more cannot be reported in one
                                            word, so the links report it in parts
Room made by a stop of counting             A decision that stops counting at edge E lets its slice accept at
                                            E + 2 and no earlier, the timing under which an uncontended
                                            stream keeps 11 decisions outstanding (``finish_burst``)
=========================================== ======================================================================

6 Not covered
=============

The bench does not check scan, since the chains exist only in the netlist; a
separate shift simulation covers them. Counter wrap and a backlog held at
its limit for long are not reached in runs of this length, and sequence
numbers wrap only in ``tracker_wrap`` and ``tracker_fail_wrap``. The sign-off bench checks the cancel
wait bound from the latest edge at which the tracker can have queued a
cancel (section 1.6), so a crossbar that holds a cancel back by fewer edges
than the tracker's slack passes it. The exact bound is checked by the entry
build on the RTL only. Of ``test_mode`` only the bypass of the reset
synchronizers is checked, with the block idle.

7 Coverage and mutants
======================

7.1 Coverage
------------

Coverage is measured by the sign-off command over the twelve runs, at the
top level and for the slice where it stands as ``dut.u_slice0``. The
figures are given in the following table.

============ ============= ============= ============= =============
Level        Lines before  Lines         Branches      Branches
                                         before
============ ============= ============= ============= =============
jacinth_mls  99.06 %       100.00 %      97.75 %       100.00 %
mls_slice    99.31 %       100.00 %      97.50 %       100.00 %
============ ============= ============= ============= =============

"Before" is the bench without the cases of this section. The gaps of the
AHB-Lite slave, the TAP and the reset synchronizers were closed by the
back-to-back accesses, the scans with no shift and the resets in
``test_mode``. The points that no input reaches are left out with the
reasons in the following table, and they are excluded at both levels
where the module is part of the level.

==================== ============================== ===========================================
Module               Point                          Reason
==================== ============================== ===========================================
mls_ahb_slave        ``default`` of the state case  Codes above ERROR2 are never assigned
mls_core_ctrl        ``default`` of the state case  Codes above SIGN are never assigned
mls_march            IDLE with run high and no      Run is low when reset ends and the engine
                     launch                         returns to IDLE only with run low, so run
                                                    rises with ``run_prev`` low
mls_slice_feedback   A word arriving while two      ``fb_ready`` is low while a word waits and
                     wait                           for three cycles after a miss, two registers
                                                    ahead of the queue
mls_slice_policy     Wait count at its limit of 31  ``hold_desc`` at a wait of 15 empties the W
                                                    stage and fires the access within three
                                                    cycles
==================== ============================== ===========================================

A policy read returns the word of a posted write to the same flow
(``mls_slice_policy``, read data) only if the read reaches the slice while
the write is still posted. With the fabric period Tf at least twice the core
period Tc, which holds at the nominal clocks, no input sequence does this.
Let the write be posted at edge P, at which the slice's ``cfg_done`` rises.
Under a full descriptor stream its wait count reaches 15 in the cycle after
P + 15, ``desc_ready`` falls at P + 16, stage W is empty in the cycle after
P + 17, and the posted word is written by P + 18 at the latest. The next
access starts only when the four phases of the bridge's handshake are
complete, and its request reaches the slice along the steps given in the
following table.

======================================================= ==========================================
Step                                                    Earliest edge
======================================================= ==========================================
Register block's done                                   P + 1
Core half raises its acknowledgment                     P + 2
Fabric half lowers the request, two synchronizer edges  Later than (P + 2) Tc + 2 Tf
and a state edge after P + 2
Core half lowers the acknowledgment                     Second core edge after the first one that
                                                        samples the low request
Fabric half raises the next request                     Later than that edge plus 2 Tf
Core half raises its valid                              Second core edge after the first one that
                                                        samples the request
Register block, then the slice's input register         Two edges later
======================================================= ==========================================

With Tf >= 2 Tc each fabric step ends more than four core cycles after it
begins, so the acknowledgment falls at P + 9 at the earliest, the core half
raises its valid at P + 16 and the slice sees the request in the cycle after
P + 18, one cycle after the posted word was written. An access in between
does not help, because it reaches the slice no sooner than this read would.
The bench measured this margin in ``r4_policy``: the posted write left at
P + 18 and the read arrived one or two cycles later, depending on the phase
of the clocks. Where the fabric clock is faster than half the core clock,
because the core clock runs slower than 900 MHz, a read can arrive in time.
The ``posted_read`` case therefore runs the core clock at 1.3 ns, with the
fabric clock at its period and drops filling stage W in every cycle. It
starts 12 write and read pairs per slice back to back, each pair at its own
twelfth of the core period, and every read must return the newly written
word. About one pair in five reaches the branch, two or three in each slice,
whatever ran before the case in its run.

Note that the bench's core clock has a period of 1.112 ns, because its half
periods round to the picosecond, so Tf falls 2 ps short of 2 Tc. A fabric
step can then end a cycle early when its first edge falls within a few
picoseconds of a core edge. Both steps of one access would have to do so for
the read to arrive in time, and no read of ``r4_policy`` did. The branch is
therefore reached only by the slowed core clock of ``posted_read``, and it is
not excluded.

7.2 Mutants
-----------

The mutants are drawn by the sign-off command with its default seed. The
results are given in the following table, where "before" is the bench
without the cases of this section. The times are wall times on a machine
shared with other jobs, with both levels running at once on the cores
given.

============ ======== ============ ============ ========== ======= ========
Level        Bench    All          Control      Survivors  Cores   Time
============ ======== ============ ============ ========== ======= ========
jacinth_mls  before   25 of 30     15 of 20     10         2       1001 s
jacinth_mls  after    28 of 30     17 of 20     5          3       660 s
mls_slice    before   28 of 30     20 of 20     2          2       175 s
mls_slice    after    29 of 30     20 of 20     1          1       485 s
jacinth_mls  planted  30 of 30     17 of 20     3          4       433 s
mls_slice    planted  30 of 30     20 of 20     0          4       200 s
============ ======== ============ ============ ========== ======= ========

"Planted" is the bench with the planted-fault sessions of section 2.1 and
the ``held_turn``, ``posted_read`` and ``dup_heavy`` tests that the runs
then held. The two levels ran one after the other.

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
top level takes most of the time, because a mutant that survives repeats
all twelve runs. With three cores for the top level and one for the slice,
both levels together took 11 minutes, within the 20 minutes that CI aims at
in all. With two cores the top level alone took 17 minutes on the first
bench, so CI should give it at least three.

The draw can miss the crossbar of release 2.0 altogether, so 13 hand
mutants of it are kept in ``mutants/``, beside the eight of the 1.1 tie
order. ``make hand-mutants`` applies each to a copy of ``rtl/`` and runs
the twelve runs on it, and a mutant is caught when at least one run
fails. Each patch names its change in its first line. The mutants of the
crossbar and their results are given in the following table, where the
last column names the new tests of section 9.2 whose own checks fail
besides the scoreboard's.

============================= ================================================== =========================== ========================================
Patch                         Change                                             Verdict                     Checks of the new tests that fail
============================= ================================================== =========================== ========================================
``xbar_lookahead_three``      Look-ahead of three entries                        Caught, 12 of 12 runs fail  ``finish_burst``
``xbar_candidate_newest``     Newest look-ahead entry as the candidate           Caught, 12 of 12 runs fail  None
``xbar_pointer_frozen``       Round-robin pointer not advanced                   Caught, 12 of 12 runs fail  None
``xbar_pointer_same_slice``   Round robin from the slice served last             Caught, 12 of 12 runs fail  None
``xbar_withdraw_off``         No withdrawal                                      Caught, 12 of 12 runs fail  ``bist_withdraw``, ``withdraw_backlog``,
                                                                                                             ``xbar_cancelwait``, ``xbar_nowithdraw``
``xbar_withdraw_other_link``  Withdrawal clears the neighbouring link's copy     Caught, 12 of 12 runs fail  ``bist_withdraw``, ``withdraw_backlog``,
                                                                                                             ``xbar_cancelwait``, ``xbar_nowithdraw``
``xbar_withdrawn_unreported`` Withdrawn airtime not reported                     Caught, 9 of 12 runs fail   ``withdraw_backlog``
``xbar_withdrawn_late``       Withdrawn airtime reported one edge late           Caught, 7 of 12 runs fail   None
``xbar_release_at_removal``   Release when the entry leaves, one edge late       Caught, 1 of 12 runs fail   ``finish_burst``
``xbar_release_double``       Two releases at an edge that follows a release     Caught, 12 of 12 runs fail  None
``xbar_turn_kept``            Cancel turn not given back after a copy            Caught, 11 of 12 runs fail  None
``xbar_remove_head_only``     Finished entries leave from the first place only   Caught, 9 of 12 runs fail   None
``xbar_remove_same_edge``     Entry leaves at the edge at which it finishes      Caught, 11 of 12 runs fail  None
============================= ================================================== =========================== ========================================

Removing the newest finished entry of the look-ahead in place of the
oldest is not among them, because it leaves the same entries waiting, in
the same order, at every edge, so no port can tell it apart. The release
of a slice is one bit per edge, so two releases at one edge are made in the
slice's count, which takes a second release at an edge that follows
another. The release made when the entry leaves the look-ahead fails only
``+test=lanes,link_storm,finish_burst``, where ``finish_burst`` sees slice 0
accept again one edge late and with gaps, and the window of ``lanes`` reads
923 permille. The airtime reported one edge late fails
``+test=r1_misses,r3_out_of_order,withdraw_backlog`` only through the
probes of ``withdraw_backlog`` at the withdrawal edges.

The eight mutants of the tie order are caught in the same pass, each by 10
or 11 of the twelve runs. That pass was stopped during the fourth run of
``xbar_release_double``, whose runs are slow, since its slices stop
accepting and every drain waits for its limit. ``make
hand-mutant-xbar_release_double`` then ran it alone to the end: all 12 runs
fail.

The mutant builds went through a compiler wrapper outside the project that
keeps the object files of unchanged sources and compiles the 20 MB file
of the generated tests at -O0 (about 9 minutes at -O1), with all builds
and runs limited to four cores. The runs, figures and model checks of
sections 2, 3 and 9 come from a plain build.

7.3 Survivors
-------------

Each survivor of the first draw, and the answer to it, is given in the
following table.

===== ========== =============================================== ================================================
No.   Level      Mutant                                          Answer
===== ========== =============================================== ================================================
0     slice      EDCA input register, link 3 AC_VO bit 2,        Caught by ``pressure``: each bit of every
                 stuck at 0                                      EDCA delay against a neighbour one unit
                                                                 below it. The random delays caught it on
                                                                 1.0 by chance and not on 1.1
3     slice      March engine ``finish`` stuck at 1              Caught by ``bist_faults``: the ``cf0`` fault
                                                                 of slice 0's cost macro is found only by the
                                                                 last read, whose fail bit the core no longer
                                                                 takes once done rises early (fail bits 0x000
                                                                 against 0x001); the signature is complete
2     top        Cost macro address bit 4 inverted under         Caught by ``bist_faults``: the ``sa0`` fault
                 ``bist_sel``                                    of slice 2's cost macro at 0x25 is then read
                                                                 in the turn of 0x35, and the signature is
                                                                 0x6BF4 against 0xD58D, the model's value for
                                                                 the same fault at 0x35
6     top        Abort not taken in SIGN                         Caught by ``tap_bist``: ``trst_n`` 6 core
                                                                 cycles before the end of BIST
8     top        Tracker bank 2, ahead base high part less one,  Caught by ``late_ack``: steps ahead that
                 bit 0 stuck at 1                                borrow in the low six bits, then a repeat of a
                                                                 number that stays resolved
22    top        Crossbar source for free links 0 and 1 takes    Caught by ``held_turn``. The changed gate is
                 slice 1 as granted                              link 2's. With links 2 and 3 held, a cancel
                                                                 the last load of link 2 and slice 1's head
                                                                 waiting for it, the mutant gives link 2's
                                                                 turn to cancels, so the next cancel is loaded
                                                                 ahead of the copy when link 2 frees
24    top        TAP Capture-DR next state, bit 1 stuck at 1     Caught by ``tap_bist``: scans with no shift
98    top        Crossbar turn kept on a slice with no head      Caught by ``r10_conflict``: heads on a stopped
      (control)  while only link 2 is free                       link while the turn's slice has none
99    top        March read return not cleared by reset or run   Stands. The issue register is clear whenever
      (control)                                                  run falls, so the return stages empty in two
                                                                 cycles anyway, an abort clears the status, and
                                                                 the next launch clears fail bits and signature
100   top        Count entering TEST at 4 instead of 0           Stands. The guard of four cycles holds back
      (control)                                                  done flags, which the engines clear while run
                                                                 is low, and run has been low for at least the
                                                                 sweep when TEST begins
107   top        Address phase taken in every state              Stands. During its own data phase the slave
      (control)                                                  drives ``ahb_hready`` low through its
                                                                 ``ahb_hreadyout``, so an address phase is seen
                                                                 only in IDLE or ERROR2 on any AHB-Lite bus
111   top        Turn advance lost for one set of free links     Caught by ``r10_conflict``, as mutant 98
      (control)
===== ========== =============================================== ================================================

7.4 Faults found
----------------

The ``resets`` run found one fault in the RTL. When the core reset fell
while the acknowledgment of an answered read was still crossing into the
fabric domain, the access ended with OKAY and read data 0, against the
register's value that the interface document requires of an OKAY read (here
ID, 0x4A4D0100). The core half of the bridge cleared its response registers
with the reset while the fabric side still took the acknowledgment. It was
seen at 13 and 14 fabric cycles into two back-to-back reads, in the
following lines of the run.

::

    ID read behind a write ended OKAY with 0, 8.588 ns after the core reset fell
    ID read behind a write ended OKAY with 0, 6.366 ns after the core reset fell

The response registers now keep their value through a core reset, and the
check fails the run again if the fault returns.

8 Release 1.1
=============

Release 1.1 ranks equal predictions in the descriptor's tie order
(Jacinth-MLS Interface, section 4.1). Its testbench and reference model are
the 1.0 files with ``eco/tb.patch`` and ``eco/model.patch`` applied, and
takes links with equal predictions from ``(flow + seq) mod 4`` upwards, and
so does the model's. Nothing else of the checks changes.

The backlog experiment of section 3 relied on a tie going to link 0. A probe
whose tie order starts at link 1 now takes link 1 on a tie, so the figure is
the delay to the first probe on link 1 after the last probe on link 0. It
reads 5 on both releases.

Every run but ``lanes`` decides tied descriptors, at the start of traffic
when every cost is INIT_COST and every backlog 0, so the expected output of
11 of the 12 runs changes: ``workload``, ``resets``,
``pressure,ready_edges``, ``tap_bist,bist_faults``,
``r1_misses,r3_out_of_order``, ``r2_ack_burst,late_ack``,
``r4_policy,cancel_order,posted_read``, ``r5_drain,r10_conflict,held_turn``,
``full_link,tracker_stop``, ``window_victim,hits_only`` and ``dup_heavy``.
The 1.1 testbench passes all 12 runs on the 1.1 RTL and fails those 11 on
the 1.0 RTL, and the 1.0 testbench fails the same 11 on the 1.1 RTL. The
1.1 model replays the 1.1 traces of the two model runs with 0 differences
and finds 32 and 383 on the 1.0 traces. ``lanes`` allows each slice one
link, so it cannot tell the rules apart.

The sign-off's mutant draw on the 1.1 slice took none of the new logic, so
tie start held at 0, without the flow or the sequence number, with a bit
stuck, the rank added or reversed, or left out of the comparison) to the
1.1 RTL and runs the 12 runs with the 1.1 testbench. Every one fails 10 or
11 runs. Comparing with ``<=`` in place of ``<`` is left out, because no two
links share a rank, so the two comparisons never differ. The four-state simulator was not
run on the 1.1 copies, and neither were other seeds or periods.

9 Release 2.0
=============

Release 2.0 changes the top's crossbar (Jacinth-MLS Interface, section
4.5). Every link loads its output register on its own from the look-ahead
of each slice's buffer, a duplicate's copies can leave at different edges,
a cancel withdraws a copy that is still buffered, and the backlog takes a
withdrawn copy's airtime off at the edge of its withdrawal (section 4.2 of
the same document). The scoreboard and the reference model replay the new
order as section 1.6 describes, and the output credit counts a decision
until the edge at which it finishes. The prediction, the tracker, the
figures and their formats are unchanged, and so is the stimulus of every
run.

9.1 Changed expectations
------------------------

The release 2.0 bench was run on the release 1.1 RTL (release 1.0's
crossbar with the 1.1 tie order) to find the runs whose expected output
changes. It passes only ``r1_misses,r3_out_of_order``, whose decisions
never meet at a link, and the ``lanes`` test, whose slices each have a link
of their own, passes within its run. The others change as given in the
following table, where each reason is the first that the run shows.

============================================ ==========================================================
Run                                          Why the expected output changes
============================================ ==========================================================
``+test=workload``                           Copies of different slices meet on a link, which now
                                             serves them by its own round robin; 4 copies withdrawn
``+test=resets``                             The same in the traffic around each reset; decisions
                                             that a reset discards hold their places until it lands
``+test=pressure,ready_edges``               Random stops and ready split duplicates; 156 copies
                                             withdrawn
``+test=tap_bist,bist_faults``               Traffic before and after BIST meets on the links; 55
                                             copies withdrawn
``+test=r2_ack_burst,late_ack``              Two slices' copies meet on link 1 at one edge
``+test=r4_policy,cancel_order,posted_read`` Saturated streams meet on the links, and on the stalled
                                             link 1 of ``cancel_order`` later copies for link 0 pass
                                             the waiting duplicates
``+test=r5_drain,r10_conflict,held_turn``    Every slice on the stalled link 0 now takes it in turn,
                                             and the stall patterns split duplicates; 94 copies
                                             withdrawn
``+test=full_link,tracker_stop``             Slices meet on links 0 and 1, and the held link 1
                                             splits duplicates, whose copies for it are withdrawn
``+test=window_victim,hits_only``            Copies of the four slices meet on the links in
                                             ``hits_only``
``+test=dup_heavy``                          Every link-cycle, and the figures of section 3.1
============================================ ==========================================================

The figures of the workload run keep their values (997, 11 and 5), and the
held link of ``held_turn`` still loads the waiting copy at the edge at which
it frees. The release 1.1 bench was not run on the release 2.0 RTL.

9.2 New runs
------------

Eight tests cover the review cases of the change and the two
counterexamples of the crossbar model (Jacinth-MLS Protocol Models,
sections 4.5 and 4.6). Each is appended to a run of section 2, as given in
the following table.

==================== ================================================================= ================================================
Test                 Run                                                               Shown by
==================== ================================================================= ================================================
``link_storm``       ``+test=lanes,link_storm,finish_burst``                           800 words on link 2 in 800 cycles, copies by
                                                                                       slice 159, 159, 160 and 160
``stopped_partner``  ``+test=full_link,tracker_stop,stopped_partner,xbar_nowithdraw``  40 duplicates, each copy for link 1 withdrawn and
                                                                                       each passed by a later copy for link 0; three
                                                                                       copies held in out1 when their acknowledgments
                                                                                       came, each sent ahead of its cancel
``full_stall``       ``+test=window_victim,hits_only,full_stall,xbar_cancelwait``      No acceptance in the last 300 held cycles, with
                                                                                       12 decisions outstanding in every slice
``withdraw_backlog`` ``+test=r1_misses,r3_out_of_order,withdraw_backlog``              100 duplicates with link 1 stopped, one cancel
                                                                                       each on out1 and CANCEL_COUNT 100, the tie probe
                                                                                       on link 1; six withdrawals with three probes
                                                                                       accepted at each withdrawal edge
``finish_burst``     ``+test=lanes,link_storm,finish_burst``                           Four singles loaded at edge 2840, two edges after
                                                                                       the last stop, and slice 0 accepting at 2842 and
                                                                                       then at every edge, 152 descriptors
``bist_withdraw``    ``+test=r2_ack_burst,late_ack,bist_withdraw``                     Acknowledgment at edge 4359, ports closed at 5294,
                                                                                       the cancel alone on out1 after that, BIST done
                                                                                       with 0x86BD, 16 singles in each link's kept order
``xbar_nowithdraw``  ``+test=full_link,tracker_stop,stopped_partner,xbar_nowithdraw``  The first copy, its cancel and the second cancel
                                                                                       on out1, never the second copy
``xbar_cancelwait``  ``+test=window_victim,hits_only,full_stall,xbar_cancelwait``      Slice 1's four cancels on out1 while
                                                                                       ``out1_stop`` was high, their copies withdrawn,
                                                                                       the block drained
==================== ================================================================= ================================================

The checks of the new tests are given below. Each is made by the test at
the ports, and the scoreboard checks the order, the withdrawals and the
backlog of every edge besides.

* ``withdraw_backlog`` clears CANCEL_COUNT, holds ``out1_stop`` high and
  sends 100 duplicates of a critical flow of slice 0 allowed links 0 and 1,
  whose cost on link 0 is lowered by feedback first. Link 0 acknowledges
  every copy. out1 must carry exactly one cancel for each duplicate and no
  copy, and CANCEL_COUNT must read 100. With ``out1_stop`` low again, a
  probe of length 0 allowed links 1 and 2, whose tie order starts at link 1,
  must take link 1. Six more duplicates are then withdrawn while slices 1
  to 3 accept a probe at every edge that may use link 1 and a link of their
  own, with link 1 first in its tie order, so that a withdrawal whose
  airtime reaches the backlog one edge late changes the decisions at that
  edge.
* ``stopped_partner`` ends with three duplicates whose copy for link 1 is
  loaded into out1 while ``out1_ready`` is low. The acknowledgment of the
  copy on link 0 comes with the copy still in the register, and out1 must
  then carry the copy and its cancel, in that order.
* ``finish_burst`` stops every link and sends slice 0 a single for each
  link, then 160 singles for link 0, so that its count holds at 12. All
  four stops fall at one edge. The four singles must be loaded at one edge
  F, two edges after the last edge that sampled a stop. They stop counting
  at F to F + 3, and slice 0 must accept at F + 2 and at every edge after
  it, because its stream meets no contention once the burst has gone.
* ``bist_withdraw`` holds a single in out1 with ``out1_ready`` low and
  ``out1_stop`` high, sends a duplicate on links 0 and 1 and starts BIST
  over the TAP once the acknowledgment of the copy on link 0 has been taken
  on fb0. The ready rises 100 edges after the ports close. The cancel must
  be loaded after the ports closed, the copy for link 1 must never appear,
  and BIST must finish with fail bits 0 and signature 0x86BD. Every link
  served slice 0 or slice 2 last before BIST, so the 16 singles sent from
  every slice to every link afterwards show the kept order.
* ``xbar_nowithdraw`` sends duplicate A, raises ``out1_stop`` when link 1
  holds A, and sends duplicate B. Link 1 keeps A untransmitted, as the
  model's link does, so A's cancel drops it. ``out1_stop`` falls two edges
  after B's cancel has been loaded.
* ``xbar_cancelwait`` gives link 1 three entries that it frees only when
  the report of a transmitted copy is taken. fb0 is held while slice 0's
  duplicate A reaches link 1, slice 1's four duplicates are acknowledged on
  fb1, and slice 0's four further duplicates are acknowledged on link 0.
  Link 1 transmits A only then, so its report stands behind them on fb0.
  A copy of slice 0 for link 1 may be sent before its cancel once
  ``out1_stop`` falls, and the test allows that.

Each counterexample of the crossbar model is run stimulus for stimulus by
its own test, ``xbar_nowithdraw`` for the cancel without withdrawal and
``xbar_cancelwait`` for the cancel that waits for its copy. No earlier test
covers either, because the link 1 of ``stopped_partner`` is stopped before
the first copy and no earlier test fills a link's cancel queue behind
``out1_stop``.

The order, the withdrawals and the absence of loss are checked by the
scoreboard in all eight. The ``resets`` and ``tap_bist`` runs still pass.
Their crossbar checks are the load order before and after each core reset
and each BIST session, the decisions that a core reset discards while they
hold their places in the buffer, the order of every link after a reset
(slice 0 first, turn with cancels) and after BIST (unchanged), and, at the
sweep that ends BIST, buffers and cancel queues that owe nothing.

9.3 Cancel wait bound
---------------------

The bound of section 1.6 was seen to fail on a crossbar whose cancels wait
while any slice asks for their link and the link is not stopped
(``tests/cases/xbar/cancel_yield.patch``), with the following commands.

::

    rm -rf build/h-tb/bad_rtl
    cp -r rtl build/h-tb/bad_rtl
    patch -p2 -d build/h-tb/bad_rtl < tests/cases/xbar/cancel_yield.patch
    make bench SIM_BUILD=build/h-tb/bad BENCH_RTL_DIR=build/h-tb/bad_rtl

Ten of the twelve runs fail, and ``r1_misses,r3_out_of_order`` and
``r2_ack_burst,late_ack`` pass, since no cancel of theirs meets a link that
a slice asks for. Every error of the failing runs is a cancel wait, except
one in ``dup_heavy``, whose feedback queue reached 2,638 words behind the
waiting cancels. The first error of ``r5_drain,r10_conflict,held_turn``,
which passes on the release 2.0 RTL, reads as follows.

::

    cancel wait on link 1: queue held a cancel from edge 1220 (flow 533 seq 0
    at the latest), edge 1222 is the second free edge since and loaded no cancel

The counts are given in the following table.

============================================ ====== ============
Run                                          Errors Cancel waits
============================================ ====== ============
``+test=workload``                           18     18
``+test=resets``                             23     23
``+test=pressure,ready_edges``               754    754
``+test=tap_bist,bist_faults``               227    227
``+test=r4_policy,cancel_order,posted_read`` 13     13
``+test=r5_drain,r10_conflict,held_turn``    234    234
``+test=full_link,tracker_stop,...``         40     40
``+test=window_victim,hits_only,...``        66     66
``+test=lanes,link_storm``                   514    514
``+test=dup_heavy``                          1049   1048
============================================ ====== ============

9.4 Cancel wait from entry
--------------------------

The entry build of section 1.6 holds every cancel to the interface's bound
from its own entry edge. It was run on the release 2.0 RTL and on two
crossbars in ``tests/cases/xbar/``. ``cancel_yield.patch`` is the crossbar
of section 9.3, and ``cancel_delay.patch`` keeps a cancel that enters an
empty queue for two edges before its link may load it. The port-only bound
lets most such cancels pass, because it counts from an entry edge that can
lie three edges after the real one. ``make xbar-cases`` applies each patch
to a copy of ``rtl/``, runs the twelve runs from the entry build and fails
unless some run fails with a cancel wait. The runs were made with the
following commands.

::

    make xbar-cases XBAR_CASES_DIR=build/h-cancel/cases
    make bench-entry ENTRY_BUILD=build/h-cancel/rtl20-entry
    make bench SIM_BUILD=build/h-cancel/ports/cancel_delay/tb \
      BENCH_RTL_DIR=build/h-cancel/cases/cancel_delay/rtl

The cancel waits of each run under both bounds are given in the following
table, where .. marks a run that passed.

============================================ ============ ============ ============ ============
Run                                          Yield, ports Yield, entry Delay, ports Delay, entry
============================================ ============ ============ ============ ============
``+test=workload``                           18           100          ..           629
``+test=resets``                             23           38           ..           63
``+test=pressure,ready_edges``               754          1105         ..           1374
``+test=tap_bist,bist_faults``               227          230          ..           263
``+test=r1_misses,r3_out_of_order,...``      ..           ..           ..           50
``+test=r2_ack_burst,late_ack,...``          ..           8            ..           120
``+test=r4_policy,cancel_order,posted_read`` 13           39           ..           393
``+test=r5_drain,r10_conflict,held_turn``    234          1027         ..           905
``+test=full_link,tracker_stop,...``         40           470          ..           183
``+test=window_victim,hits_only,...``        66           151          ..           438
``+test=lanes,link_storm,finish_burst``      514          4            ..           87
``+test=dup_heavy``                          1048         4124         ..           2949
============================================ ============ ============ ============ ============

The sign-off bench passes all twelve runs on ``cancel_delay.patch``, and
the entry build fails all twelve. Every error of the entry build is a
cancel wait, except the feedback queue of ``dup_heavy`` on
``cancel_yield.patch`` as in section 9.3. The port-only bound reports a
wait each time a link passes its second free edge, and the entry build
reports each late cancel once, so the counts of the two differ in kind. The
first error of ``workload`` on ``cancel_delay.patch`` reads as follows.

::

    cancel wait on link 3: slice 0 flow 16 seq 0 entered its queue at edge
    1537 behind 0, bound 2 free edges (edge 1539), loaded at edge 1540 as
    free edge 3

On the release 2.0 RTL every run passes from the entry build, so its
crossbar keeps the exact bound. The cancels and their waits are given in
the following table, with the margin in free edges.

============================================ ======== ============ ===== ======
Run                                          Cancels  Longest wait Bound Margin
============================================ ======== ============ ===== ======
``+test=workload``                           1054     4            4     0
``+test=resets``                             113      4            4     0
``+test=pressure,ready_edges``               3305     8            8     0
``+test=tap_bist,bist_faults``               517      5            6     0
``+test=r1_misses,r3_out_of_order,...``      138      1            2     1
``+test=r2_ack_burst,late_ack,...``          469      2            2     0
``+test=r4_policy,cancel_order,posted_read`` 584      7            8     0
``+test=r5_drain,r10_conflict,held_turn``    2996     8            8     0
``+test=full_link,tracker_stop,...``         973      5            6     0
``+test=window_victim,hits_only,...``        737      7            8     0
``+test=lanes,link_storm,finish_burst``      214      4            4     0
``+test=dup_heavy``                          8126     5            6     0
============================================ ======== ============ ===== ======

The bound is the one of the cancel with the longest wait, and the margin is
the least over all cancels of the run. A margin of 0 is the usual case of a
cancel that enters an empty queue while copies hold the turn, so that it
is loaded at the second free edge.

9.5 Not run
-----------

The four-state simulator, other seeds and periods, the coverage of section
7.1 and the sign-off command's mutants were not run on the release 2.0
bench. The hand mutants of section 7.2 were run on the bench of section
9.2. The reference
model does not check the cancel wait bound, which the scoreboard alone
checks. The entry build was run only with Verilator and seed 1, and
neither the hand mutants nor the netlists were run from it.

10 Identity
===========

The bench expects the identity of release 2.5 (``ID_VALUE`` 0x4A4D0205,
``IDCODE_VALUE`` 0x64A4D001 in ``tb/jacinth_tb.sv``), which every run reads
after its first reset, and ``resets`` and ``tap_bist,bist_faults`` read
again across resets and BIST and through the TAP. The seven identity
mutants of ``bench/2.5/mutants/`` (``make identity-mutants``) set ID to
2.4's value, its minor field to 0, its major field to 1, bit 16 of its part
field flipped, IDCODE to 2.4's value, IDCODE's version to 7, and both
registers to 2.0's values. Each must fail one of those three runs.

The SRAM clock gates change no cycle at the ports. The macro's read port
holds its last word after an edge at which the macro is not enabled, where
the macro model gives an undefined word that no reader takes.

11 Targets
==========

The targets are given in the following table.

============================ ===========================================================
Target                       Action
============================ ===========================================================
``make bench``               Builds the bench with Verilator and runs the twelve runs
``make model-check``         Two runs with traces, replayed by the reference model
``make model-check-corrupt`` The model must reject a trace with one airtime changed
``make classify``            The classification runs of section 3.2
``make hand-mutants``        Every hand mutant of ``mutants/`` under the twelve runs, each
                             must fail a run (section 7.2)
``make bench-entry``         The twelve runs from the entry build of section 1.6
``make xbar-cases``          Every crossbar of ``tests/cases/xbar/`` under the entry build,
                             each must fail a run with a cancel wait (section 9.4)
``make identity-mutants``    The seven 2.5 identity mutants, each must fail a run
``make release-function``    The Murphi models and the four bench targets above that CI
                             leaves out, run by ``make signoff`` beside the layout
============================ ===========================================================

A further target in ``tools/sim.mk`` runs the same twelve runs in the
team's four-state simulator. The targets of release 1.1's copies of the
bench and model, its attempts and its tie-order mutants run at commit
``7bce5f2``.
