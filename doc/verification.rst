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
``model/jacinth_model.py``     Reference model that replays a printed trace
``model/corrupt_trace.py``     Copy of a trace with one airtime changed
``tools/sim.mk``               Simulator, trace and model targets
============================== ===============================================

The macros run on the project's models of ``fakeram_256x64`` and
``fakeram7_256x32``, and the clock gate on its cell model, which only the
testbench's own file list names. The bench overrides no parameter, reads no
signal inside ``dut``, uses no DPI and writes no file.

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
(900 us for the reset and BIST runs), which prints ``BENCH FAIL``.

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

The AHB-Lite master makes one access at a time and checks the response
protocol: an ERROR lasts two cycles with ``ahb_hreadyout`` low in the first,
and IDLE and BUSY transfers end at once with OKAY. The TAP driver changes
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
Backlog                     Exact update at every edge, decisions at ``d - 6`` and status
                            words at ``d``, saturating only at the end of each update
Words                       Fields of every copy and cancel, reserved bits 0, partners named
                            both ways, both copies of a duplicate at one edge
Crossbar order              Every load of every output register at every edge, from the
                            FIFO heads at ``d + 10``, the free registers, ``out{l}_stop`` of
                            the edge before, the turn and the reservation of the slice that
                            holds it
Cancels                     Loaded only when the rules allow it, in the order of their
                            acknowledgments for each slice, never ahead of the copy
Duplicate tracking          Base and map of every flow, one cancel per tracked
                            acknowledgment except a resolved one, LATE_COUNT
Output credit               No slice accepts while 12 of its decisions are ahead of the
                            FIFO's exit
Latency                     Figure of the largest latency of decisions that the rules load
                            at once, with ``out{l}_ready`` high at ``d + 11``
Counters                    DROP_COUNT, LATE_COUNT and CANCEL_COUNT exact once the block has
                            been idle for 64 cycles, bounded otherwise
Core reset                  No descriptor, feedback or status transfer and no output valid
                            from the fourth edge until 256 edges after the release, and every
                            ready output low in that time
Ready outputs               ``desc{k}_ready``, ``fb{k}_ready`` and ``st{l}_ready`` change
                            only at ``clk_core`` edges
BIST                        The sweep point is the first edge at which the ports reopen, and
                            no decision or cancel is still owed there
=========================== ===================================================================

A descriptor with no output is a drop if its set holds a drop, and is lost
only where a core reset discarded it. Whatever is still owed at the end,
a decision or a cancel, is an error, and every run drains the block first.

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
backlog it changed (5 differences), so the check is seen to fail.

2 Runs
======

The bench has twelve runs, each named by its ``+test`` list, and a run
executes its tests in order. The runs are given in the following table.

========================================= ==========================================================
Run                                       Covers
========================================= ==========================================================
``+test=workload``                        Duplicate-heavy traffic with all four descriptor streams
                                          held valid, figures, backlog experiment, counters
``+test=resets``                          Each reset alone in traffic, an access in the first cycle
                                          after each, minimum lengths alone and together, a core
                                          or fabric reset in every cycle of an AHB access, a core
                                          reset or ``trst_n`` in each core cycle after BIST_CTRL's
                                          Update-DR
``+test=pressure,ready_edges``            Random valid and ready on every stream and random stops,
                                          no eligible link, a link down, full windows and cancel
                                          queues, cost, airtime, backlog and prediction saturated,
                                          acknowledgments for unknown and overwritten duplicates,
                                          AHB errors, read-only registers, IDLE and BUSY, counter
                                          clears; then core resets at random points of the period
``+test=tap_bist``                        Blind IDCODE after ``trst_n`` in the first TCK cycle,
                                          IDCODE after Test-Logic-Reset by TMS, BYPASS and unlisted
                                          opcodes, BIST in traffic with its signature, accesses
                                          during BIST, BIST aborted by ``trst_n`` and by the run bit
``+test=r1_misses,r3_out_of_order``       Misses and hits back to back, fixed latency; one flow's
                                          32 duplicates acknowledged out of order
``+test=r2_ack_burst,late_ack``           64 duplicate acknowledgments in a burst; acknowledgments
                                          behind the window, window edges, a flow resuming at 3000
                                          after a core reset
``+test=r4_policy,cancel_order``          40 policy accesses under saturated streams; cancels on a
                                          stalled link
``+test=r5_drain,r10_conflict``           Backlogs back to zero after duplicate traffic; every
                                          slice on a stalled link 0
``+test=full_link,tracker_stop``          A link that frees entries only after its feedback;
                                          the tracker model's counterexample
``+test=window_victim``                   The window model's counterexample
``+test=hits_only``                       Throughput with window hits alone
``+test=lanes``                           One decision per cycle in every slice, each on its own
                                          link
========================================= ==========================================================

Each run takes a few thousand to about 40,000 ``clk_core`` cycles. The
twelve runs together took 4.7 s in Verilator and pass in the team's
four-state simulator as well.

3 Figures
=========

The workload run prints three figures. The throughput is 1000 times the
descriptors accepted in a window of 3,000 cycles over the sum, across
slices, of the window's cycles less two for each feedback word of the slice
that missed its forwarding window and one for each policy access. Misses are
found by a model of the window with first-in, first-out replacement and the
depth read from PARAM, so a hit costs nothing. The latency is the largest
west-to-east latency of a decision that the crossbar rules load at
``d + 10`` with its links ready at ``d + 11``. The backlog figure comes from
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
throughput_permille    >= 995   997
latency_cycles         <= 11    11
backlog_cycles         <= 6     5
====================== ======== =========

The remaining loss of the throughput comes from single idle cycles with 9 or
10 decisions ahead of the FIFO's exit by the interface's count, which the
text allows.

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
                                                                     cycles, one descriptor cycle per access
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
======================================== =========================== =====================================================

R11 and R12 are timing findings and are answered by sign-off timing, not by
the bench.

5 Readings of the interface document
====================================

Where the interface document leaves a choice, the bench accepts every
behaviour that the text allows, as given in the following table.

=========================================== ======================================================================
Point                                       Accepted
=========================================== ======================================================================
Transfers at the third edge after a fall    A transfer at that edge is accepted; none from the fourth
Output valid at the fourth edge             A word may still be transferred at that edge
Turns after a core reset                    The slice turn and each link's cancel turn start unknown
Time from acknowledgment to cancel          Any; cancels are taken as seen, checked for order and legality
Cancels of different slices on one link     Any interleaving, each slice in its own order
Drops in the output credit                  Not counted against the 12
Counter latency                             Exact only after 64 idle cycles
Access just after the ports open            ERROR allowed for three fabric cycles, for the synchronizer of the
                                            core's state
In-flight access at a core reset            OKAY allowed if it ends within four core and four fabric cycles of
                                            the fall
Run bit held through a core reset           BIST may start again or not
Drained airtime of 2^19 ns or more          A copy's airtime of 2^19 ns or more cannot be reported in one
                                            word, so the links report it in parts
=========================================== ======================================================================

6 Not covered
=============

The bench does not check scan, since the chains exist only in the netlist;
a separate shift simulation covers them. Counter wrap, a backlog held at its
limit for long, and sequence numbers that wrap within one flow are not
reached in runs of this length. The moment at which a cancel enters its
queue is not specified, so a copy loaded while a waiting cancel held the
turn cannot be told from one loaded before the cancel arrived. The
``test_mode`` bypass of the reset synchronizers is not exercised.

7 Targets
=========

The targets are given in the following table.

============================ ===========================================================
Target                       Action
============================ ===========================================================
``make bench``               Builds the bench with Verilator and runs the twelve runs
``make model-check``         Two runs with traces, replayed by the reference model
``make model-check-corrupt`` The model must reject a trace with one airtime changed
============================ ===========================================================

A further target in ``tools/sim.mk`` runs the same twelve runs in the
team's four-state simulator.
