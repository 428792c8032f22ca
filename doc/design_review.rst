.. ===========================================================================
.. design_review.rst - review findings and the tests that cover them
.. ===========================================================================

=========================
Jacinth-MLS Design Review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding is listed in the following table with its
failing case, severity, the fix taken and the test or run that covers it.
Tests are runs of the top-level testbench (``+test=NAME``) unless named
otherwise. Findings R1 to R12 come from the first review and S1 to S5 from
the second. T1 comes from the drop analysis at the duplicate-heavy workload,
and T2 from the comparison of the top's timing views with the flat top. U1
to U6 come from the review of the tie order of release 1.1, and V1 to V9
from the review of the crossbar of release 2.0, each made with only the
requirements, the specification and the change. The 2.0 review worked six
cases through the changed text: four slices on one link for many cycles, a
duplicate whose one link is stopped for long, a cancel that arrives while
its copy is buffered, every buffer full with every link not ready, a core
reset and a BIST start in mid-traffic. The first four and the core reset
gave no finding of their own beyond V1 to V5.

==== ============================================================ ======== ============================================================ ==========================================
ID   Failing case                                                 Severity Fix                                                          Test or run
==== ============================================================ ======== ============================================================ ==========================================
R1   A feedback miss with a full window took the R slots of       high     A miss lowers ``desc_ready`` for two cycles and issues its   ``r1_misses``: misses and hits back to
     descriptors already accepted, so they left at 12 or 14                read and eviction write in exactly those empty R slots.      back under a saturated stream, fixed
     cycles instead of 11.                                                 A hit takes no slot.                                         latency asserted for every decision
R2   Decision writes took a tracker bank slot every cycle, so     high     Only reports of duplicate copies read the bank,              ``r2_ack_burst``; Murphi model of the
     acknowledgments overflowed the four-entry queue under the             one every two cycles, and a decision writes it only to       tracker's messages
     duplicate-heavy workload.                                             restart a flow's word. ``fb{k}_ready`` falls while the queue
                                                                           is full.
R3   One record per flow lost the cancel of every earlier         medium   Output words carry the partner link, feedback returns it,    ``r3_out_of_order``: duplicated numbers
     outstanding duplicate.                                                and a resolved map suppresses only repeated cancels.         on one flow, acknowledged out of order
R4   A policy access waited forever for a macro slot under a      high     A policy access that has waited 16 cycles takes the next     ``r4_policy``: policy writes and reads
     saturated stream, holding ``ahb_hreadyout`` low.                      descriptor cycle; posted writes are bypassed at R.           under the saturated workload, bounded
                                                                                                                                        completion asserted
R5   A cancelled copy was never reported drained, so the backlog  high     Each copy carries its airtime, and the link reports copies   ``r5_drain``: backlogs return to zero
     saturated after about 37 us of duplicate-heavy traffic.               removed, sent or cancelled, as drained.                      when traffic stops
R6   Descriptors and status words were taken between the reset    medium   The synchronized reset lowers every ready output from a      ``resets``: each reset alone in mid-
     assertion and the registered reset reaching the slices.               register before the logic is reset.                          traffic, no transfer in reset
R7   BIST started under traffic failed good macros, and a TAP     medium   BIST closes the ports and drains first; the sweep runs       ``tap_bist``: BIST during traffic and
     reset mid-element left them mixed.                                    again when BIST ends or is aborted.                          aborted by ``trst_n``, traffic resumes
R8   ``trst_n`` released through a synchronizer lost the first    medium   TAP flops are reset directly by ``trst_n``; IDCODE is        ``tap_bist``: access in the first TCK
     TCK rises, and BYPASS was selected in Test-Logic-Reset.               selected in Test-Logic-Reset.                                cycle after ``trst_n``, blind IDCODE
R9   The plan counted latency to the output register load, so     medium   Latency counts from west transfer to east transfer and the   Figure ``latency_cycles`` of
     its spare cycle did not exist.                                        spare stage is withdrawn.                                    ``workload`` against 11
R10  An 8-entry output FIFO could not hold the decisions in       high     12 entries and a credit count of decisions in flight.        ``r10_conflict``: equal predictions in
     flight when all slices chose one link.                                                                                             all slices, ``out_ready`` low
R11  ``tdo`` launched on the falling edge had no time against a   medium   The output delay of ``tdo`` applies to the falling edge.     Sign-off timing of ``tdo`` in every mode
     20 ns output delay on the rising edge.
R12  SRAM timing was taken as typical plus 10%, about 85 ps       low      SRAM paths are budgeted at 305 ps read and 70 ps setup,      Placed timing of stage F and of the
     optimistic at SS.                                                     marked as estimates.                                         tracker's read-modify-write
S1   A full link could deadlock the block: its copy waited in     high     Links hold back copies with ``out{l}_stop`` while cancels    ``full_link``; Murphi model of the
     the output register, cancels queued behind it filled the              still pass, and never make ``out{l}_ready`` wait for a       tracker's messages with and without the
     acknowledgment queue, and the link waited for feedback.               feedback ready.                                              rule
S2   Acknowledgments behind the 52-number window sent no cancel,  high     Every successful duplicate acknowledgment queues a cancel    ``late_ack``: numbers behind the window
     and after a core reset no duplicate was cancelled until the           unless its number was resolved since the flow's last         and a flow resuming at 3000 after reset
     sequence number wrapped.                                              restart.
S3   A cancel could reach a link before the copy that it          high     Both copies of a duplicate are loaded into their output      ``cancel_order``; Murphi model of the
     cancels, when the partner link was stalled.                           registers at the same edge.                                  tracker's messages
S4   The ready outputs fell asynchronously with ``rst_core_n``,   high     Reset assertion is synchronized too; ready outputs fall      ``ready_edges``: ready sampled around
     between clock edges, into a running queue manager.                    from a register and the logic is reset one edge later.       reset assertion at random phases
S5   The throughput figure deducted two cycles for every          medium   Only feedback words that miss the forwarding window are      ``hits_only``: window hits only, no
     feedback word, hits included, so it hid lost cycles.                  deducted.                                                    deduction
T1   The top kept 0.07 points of its 1.8% drop share at a         medium   M5 straps over each bank at half pitch with one over         Run ir-top (ir-01 to ir-05) and the
     bank's centre, and rows beside a macro's east edge were               its centre, a core M5 pair just east of the slices and       whole sign-off run of the top
     fed from one side over up to 5 um of M2 rail.                         banks, M8 and M9 at their largest width.
T2   The top's timing view gave clk_core 5.5 ps later than the    low      Each clock port drives one BUFx12f at its pin, added after   Release run rel-01 (check-views, 6.4 ps
     flat top at SS: the SoC's driver met a 108 um port net that           the tree, so the port net is a stub that the view's pin      against 5 ps), views-01 (2.7 ps) and
     a view's lumped pin capacitance cannot describe.                      capacitance describes.                                       the release run that follows
U1   The link-use section said the crossbar order alone sets the  medium   The section is limited to traffic whose predictions differ   Specification section 4.4; run record
     share. With equal costs, saturated backlogs and flow k in             by independent amounts, and states the tie case.             Duplicate-heavy link use
     slice k, release 1.0 gives 250 words per link per 1,000
     cycles and the tie order 1000.
U2   The crossbar row of the link-use table named an RTL rule     medium   The rule is a patch of its own among the ECO's attempts, run Run record Duplicate-heavy link use,
     that no file held, so its bench figure could not be                   by make.                                                     attempt 3
     repeated.
U3   At the first edge of a core reset the slice's valid bits are medium   The text states the exception. The RTL is frozen and the top ``resets``: each reset alone in mid-
     reset while dec_data and add_time take the stage before,              reads neither at that edge.                                  traffic
     against the partition text.
U4   The RTL comment said that tied slices spread, but four       low      The comment names flows and sequence numbers.                Patch text
     slices with the same flow and number all take one link.
U5   The interface text said the duplicate takes the two smallest low      It names the eligible links.                                 Interface section 4.1
     predictions, leaving out eligibility.
U6   The link-use section cited a run record by file name.        low      It cites the record by title.                                Specification section 4.4
V1   A copy that a cancel withdrew at the top never reached its   high     The backlog update also takes off the airtime of a copy      ``withdraw_backlog``: 100 duplicates whose
     link, so its airtime, added to the backlog at stage S, was            withdrawn on the link, at the edge at which a status word    second link is stopped, each withdrawn by
     never reported as drained and stayed in the backlog until a           transferred with the withdrawal would be taken. The crossbar its cancel, then a tie probe that must
     core reset. In the duplicate-heavy mix every backlog would            reports each withdrawal to the backlog unit.                 pick the emptied link
     saturate within about 1,400 cycles.
V2   The specification still said that both copies of a duplicate medium   The crossbar paragraph states that copies can leave apart    ``stopped_partner``: the cancel is sent
     leave in one cycle, against the interface, and gave no                and that a cancel withdraws a copy that is still buffered.   and the copy never is; a copy already in
     reason why a cancel cannot pass its copy.                                                                                          its output register is sent ahead of its
                                                                                                                                        cancel
V3   Rule 4 said both that finished entries leave at the next     medium   An entry is finished when each copy is loaded or withdrawn,  ``finish_burst``: four entries of one
     edge and that only one leaves at an edge, so four entries             and at each edge the oldest entry finished before that edge  slice finish at one edge with the count at
     finishing at once had two readings.                                   leaves.                                                      12; exact acceptance edges
V4   The edge at which a decision stops counting was given three  medium   A decision stops counting at the edge at which it finishes,  ``finish_burst``; ``workload`` throughput;
     ways. Counting until the entry leaves the buffer would keep           as a 1.x decision did when it left the FIFO, one per edge    the scoreboard's check of every
     12 decisions outstanding in an uncontended stream, leaving            where several finish at once. An uncontended stream keeps 11 ``desc_ready`` edge
     no margin.                                                            outstanding.
V5   The latency claim needed an empty buffer, which a            low      A decision enters the buffer at ``d + 9`` and can be loaded  The scoreboard's latency check of every
     back-to-back stream never has, and the edge at which a                from ``d + 10``. Without contention is defined at that edge. uncontended copy; ``workload`` latency
     decision can first be loaded was not given.                                                                                        figure
V6   The BIST drain waited until every descriptor had left on its medium   The drain waits for empty buffers, output registers and      ``bist_withdraw``: BIST set while a
     output stream, which a withdrawn copy never does, and the             queues, so each copy is sent or withdrawn. BIST leaves the   duplicate's copy waits behind
     crossbar's order after BIST was not given.                            crossbar's order as it was.                                  ``out{l}_stop`` and its acknowledgment has
                                                                                                                                        been taken; cancel and no copy, BIST
                                                                                                                                        starts
V7   A link that lowers ``out{l}_stop`` only after its feedback   medium   The interface's link rules also forbid making the fall of    None in the bench, whose links keep the
     is taken would hold a BIST start for ever, because the drain          ``out{l}_stop`` wait for a feedback ready.                   rule; the rule binds the SoC's link
     closes the feedback ports first. Releases 1.x had the same
     hazard.
V8   Window named three things, and the output FIFO stayed in the low      The first four entries are the look-ahead, and the FIFO is   Text only
     specification and the PARAM register.                                 the output buffer throughout.
V9   The rate model queued a cancel six edges after the first     low      The specification states the delay, gives the chosen         Specification section 4.4; ``dup_heavy``
     copy, while a real acknowledgment comes much later, and the           organization's figure at longer delays and takes the bench's on the 2.0 RTL
     chosen row rested on that delay.                                      figure as the one of record.
==== ============================================================ ======== ============================================================ ==========================================

No finding was rejected, and no requirement was eased.
