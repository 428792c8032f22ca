.. ===========================================================================
.. specification.rst - Jacinth-MLS design specification
.. ===========================================================================

===========================
Jacinth-MLS Specification
===========================

1 Design
========

Jacinth-MLS steers each MPDU that the queue manager releases onto one of
four affiliated links, or onto two links in duplicate for critical flows. It
is built in ASAP7 as two levels. The partition ``mls_slice`` is hardened once
and placed four times (``u_slice0`` to ``u_slice3``). The top
``jacinth_mls`` holds the link state, the backlog loop, the 4-by-4 crossbar,
the duplicate tracker, configuration and test access.

The levels are given in the following table, and their sizes in section 8.

=============== ========== ================================================
Level           Instances  Macros
=============== ========== ================================================
mls_slice       4          fakeram_256x64 (costs), fakeram7_256x32 (policy)
jacinth_mls     1          4 x fakeram_256x64 (reorder-release state)
=============== ========== ================================================

What is seen at the ports and registers is specified in the Jacinth-MLS
Interface document. The slice's boundary is specified in the mls_slice
Partition document.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are asynchronous to one another in every functional mode.
Their periods and uncertainties by mode are given in the following table.

============ ========= ========= ========= ======== ================== ===========
Clock        func      capture   bist      shift    Setup uncertainty  Hold
============ ========= ========= ========= ======== ================== ===========
clk_core     1.111 ns  1.111 ns  1.111 ns  10 ns    3% of period       8 ps
clk_fabric   2.222 ns  2.222 ns  2.222 ns  10 ns    3% of period       8 ps
tck          40 ns     40 ns     40 ns     40 ns    1.2 ns             8 ps
============ ========= ========= ========= ======== ================== ===========

In shift the SoC drives ``clk_core`` and ``clk_fabric`` from its one 100 MHz
test clock, so the two roots are timed as synchronous in that mode. The
block has no clock mux of its own. The partition has ``clk_core`` alone.

2.2 Modes
---------

``scan_en`` and ``test_mode`` are held by case analysis in each mode, as
given in the following table.

========= ========= =========== ===============================================
Mode      scan_en   test_mode   Purpose
========= ========= =========== ===============================================
func      0         0           Steering
capture   0         1           At-speed scan capture
shift     1         1           Scan shift at 100 MHz
bist      0         0           Memory BIST at the core clock
========= ========= =========== ===============================================

2.3 Resets
----------

Each domain has its own active-low reset. ``rst_core_n`` and
``rst_fabric_n`` are sampled by a two-flop synchronizer in their domain, so
their assertion and their release both take effect at clock edges. The
synchronized core reset first lowers the ready outputs from a register and
resets the logic one edge later, so that no neighbour sees a ready output
change between edges and no port accepts a word that the reset will lose
unseen. The top passes the registered core reset to the slices. In
``test_mode`` the synchronizers are bypassed so that the reset pins are
controllable, and the synchronizer flops are not scanned.

The TAP's flops are reset directly by ``trst_n`` and are not scanned, so the
TAP answers in the first TCK cycle after ``trst_n`` rises. Every other flop
uses a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset.

The minimum lengths follow from what each reset must clear. The core reset
needs two edges in the synchronizer, one to lower the ready outputs and one
to reset the logic; eight cycles leave margin for the synchronizer's
uncertain first sample and for the fabric side of the bridge to see the core
close (its own sweep of 256 cycles follows). The fabric reset must let the
core half of the bridge see the request fall and lower its acknowledge
before the fabric side samples it again, which takes up to six core cycles
and two fabric cycles. Its minimum is therefore 8 ``clk_fabric`` cycles and
8 ``clk_core`` cycles, whichever is longer, which covers both at any ratio
of the two clocks.

3 Descriptor pipeline
=====================

The slice is a fixed-latency pipeline that accepts one descriptor per
cycle. Its stages are given in the following table, with edges counted from
the edge that accepts the descriptor.

======= ======= =================================================================
Edge    Stage   Work
======= ======= =================================================================
0       W       Input register at the west edge
1       R       Macro slot arbitration and address, window tag compare
2       F       Macro read data and the window's match, registered
3       M1      Four link multipliers (14 x 16 bits), first half
4       M2      Products scaled to ns; EDCA delay of the access category
5       A       Predicted completion per link, 20 bits, saturating
6       S       Best and second-best eligible link; backlog additions leave
7       O       Decision register at the east edge
8       ..      Top: decision registered beside the slice
9       ..      Top: decision written into the slice's output buffer
10      ..      Top: output register loaded
11      ..      East transfer
======= ======= =================================================================

The 11-cycle bound runs from the west transfer to the east transfer and is
used in full. If placement needs a cycle, stages M2 and A are merged.

The macros are budgeted from their typical figures (218 ps read, 50 ps
setup) with the kit cells' slowdown of about 1.4 from TT to SS: 305 ps read
and 70 ps setup. Figures that rest on this budget are estimates.

3.1 Feedback and the forwarding window
--------------------------------------

Feedback is a read-modify-write of the single-port cost macro through the
forwarding window, which holds the ``FWD_DEPTH`` most recently missed flows
with their whole 64-bit cost words. A hit updates the entry and takes no
macro cycle. A miss lowers ``desc_ready`` for two cycles, and the macro read
of the new flow and the write-back of the evicted entry fall in exactly
those two empty R slots. An accepted descriptor is therefore never turned
away at R, and the latency stays fixed. The evicted entry stays visible to
descriptor reads until its write-back has reached the macro. The window's
depth decides how many hot flows take their feedback bursts without giving
up descriptor cycles.

3.2 Output credit
-----------------

Each slice counts its accepted decisions that have not yet finished at the
top's 12-entry output buffer and stops accepting descriptors before the
count would exceed 12. A decision finishes when its last copy is loaded
into an output register or withdrawn. The ready register is loaded a cycle
ahead, so it sees a finish one edge late and counts a cycle in which
``desc_ready`` was high as an acceptance whether or not a descriptor came.
The exact rule is given in the Jacinth-MLS Interface document (section
4.5). Without contention a decision finishes at edge 10, so a saturated
stream is never held back. An output conflict can cost one cycle more than
its own.

3.3 Configuration access
------------------------

Policy accesses reach the slice on a core-domain request port. A posted
policy write is compared with the flow at R and bypassed into F until it is
written. A policy access that has waited 16 cycles for an empty descriptor
cycle lowers ``desc_ready`` for one cycle and takes that slot, so the
configuration bus never waits on a saturated stream.

4 Top
=====

4.1 Backlog loop
----------------

The backlog unit keeps a 20-bit backlog per link. The loop closes as given
in the following table, counted from the decision's stage S.

========= ==============================================================
Edge      Event
========= ==============================================================
t         Decision registered in stage S of any slice
t + 1     Additions registered at the backlog unit
t + 2     Backlog updated
t + 3     Broadcast register beside each slice
t + 4     Slice's input register
t + 5     Stage A result includes the decision
========= ==============================================================

Every slice therefore sees a decision's backlog 5 cycles after its stage S,
within the required 6. A cancelled copy that the link holds is reported by
the link as drained. A copy that a cancel withdraws at the top never
reaches the link, so the crossbar takes its airtime off the backlog itself,
in the update of a status word transferred at the same edge. Either way
its airtime nets to zero.

4.2 Crossbar and duplicates
---------------------------

The crossbar serves each output link from the look-ahead of the four slice
buffers and the link's cancel queue in the order that the Jacinth-MLS
Interface document fixes (section 4.5). The copies of a duplicate can leave
at different edges. A cancel withdraws its copy if the copy is still
buffered, so no cancel passes its copy on a link. A link raises
``out{l}_stop`` to hold back copies while cancels still pass, so a link whose
queue waits on feedback can never block the cancels that free that
feedback.

The duplicate tracker has one bank for each slice, each a fakeram_256x64
indexed by flow, holding a base sequence number and a 52-bit map of
resolved duplicates. The report of every duplicate copy is read and
written back in two consecutive bank cycles. An acknowledgment queues a
cancel for the partner link, unless its number is in the window and
already resolved, and a failed copy moves the window without resolving its
number. The tracker sees no single copy, so each slice keeps a flag per
flow that tells whether the flow's last decision was a duplicate. A
duplicate that finds its flag clear restarts the flow's word, with the base
51 below its number and an empty map, in one bank cycle without a read
(Jacinth-MLS Interface, section 4.6).

4.3 Configuration and test access
---------------------------------

The AHB-Lite slave runs on ``clk_fabric`` and passes each access to the
core domain through a four-phase handshake with wait states. The TAP follows
the state machine of the referenced 1149.1 scan-test device (SN54BCT8245A,
SN74BCT8245A scan test devices, section "TAP controller state machine").
Starting BIST closes the descriptor, feedback and configuration ports and
drains the pipelines and queues first, so no functional access reaches a
macro under test. When BIST ends or is aborted, the initialization sweep
runs again before the ports reopen.

The ID register carries the part number 0x4A4D in its upper half and the
release as major and minor numbers in its lower half. IDCODE carries a
version in [31:28] that is advanced with each tape-out revision from
release 2.1 on (Jacinth-MLS Interface, section 5.4). The identity of each
release is given in the following table.

======== ============ ============
Release  ID           IDCODE
======== ============ ============
1.0      0x4A4D0100   0x14A4D001
1.1      0x4A4D0100   0x14A4D001
2.0      0x4A4D0100   0x14A4D001
2.1      0x4A4D0201   0x24A4D001
2.2      0x4A4D0202   0x34A4D001
2.3      0x4A4D0203   0x44A4D001
2.4      0x4A4D0204   0x54A4D001
2.5      0x4A4D0205   0x64A4D001
======== ============ ============

Release 2.0 reads the identity of releases 1.0 and 1.1, so a driver must
treat 0x4A4D0100 as 1.x (Jacinth-MLS Interface, section 5.4).

4.4 Link use under sustained load
---------------------------------

When every slice has decisions waiting, the share of link-cycles that carry
a word depends on how the crossbar serves the slices' buffers. Where the
slices' predictions differ from link to link by independent amounts, as in
the duplicate-heavy run (flows' cost averages differ by a few percent and
the backlogs stay small), the decisions ask for links nearly independently
and uniformly, and the crossbar's organization sets the share. A crossbar
that serves only the head of each slice's buffer and loads both copies of a
duplicate at one edge is capped near the head-of-line limit of a 4 x 4
crossbar with input queues. The crossbar therefore takes, on each link and
for each slice, the oldest decision of the first four entries that still
holds a copy for the link, lets a duplicate's copies leave at different
edges and frees an entry from any of the first four places (Jacinth-MLS
Interface, section 4.5).

The organization rests on the crossbar rate model
(``model/crossbar_rate.py``), which runs each candidate with the
duplicate-heavy run's mix (33.5% duplicates, a cancel for 99% of them six
edges after the first copy, links always free and never stopped) for
200,000 cycles. The model loads the buffers in two ways. Saturated, every
buffer always holds 12 decisions. Accepted, every slice offers a
descriptor at every edge and accepts it under the interface's count of 12
outstanding decisions, a decision reaches the buffer 9 edges after it is
accepted, and the count falls one edge after the decision leaves. The
figures are given in the following table. The share is the accepted
descriptors per slice over the bound 1000 / (1 + d + c), and can exceed
100% where cancels withdraw copies that have not yet left. The inputs of
each link's word multiplexer measure the cost, since that multiplexer
carries the 92 bits of every word that it can select.

==================================== ========= ========= ========== ====== ===============
Crossbar                             Saturated Accepted  Per slice  Share  Inputs per link
==================================== ========= ========= ========== ====== ===============
FIFO heads, single copies only       654.8     654.6     654.6      65.5%  4
FIFO heads                           667.1     667.2     399.8      66.7%  4
FIFO heads, cancels yield            747.6     747.5     448.1      74.7%  4
Whole decision, first 4 entries      816.2     815.8     488.8      81.5%  16
Whole decision, first 8 entries      833.8     831.3     497.5      83.0%  32
Copies apart, head only              618.3     617.9     370.2      61.7%  4
Copies apart, first 2 entries        753.4     751.7     456.1      76.1%  8
Copies apart, first 3 entries        802.9     803.4     495.5      82.6%  12
Copies apart, first 4 entries        834.7     835.2     522.7      87.1%  16
Copies apart, first 6 entries        877.2     871.2     556.9      92.8%  24
Copies apart, first 8 entries        903.1     883.3     568.3      94.8%  32
Freed anywhere, first 2 entries      780.4     779.1     475.9      79.3%  8
Freed anywhere, first 3 entries      849.0     849.4     533.5      89.0%  12
Freed anywhere, first 4 entries      890.2     890.2     572.7      95.5%  16
Freed anywhere, first 6 entries      932.5     927.9     615.4      102.6% 24
Freed anywhere, all 12 entries       971.9     935.7     626.6      104.5% 48
Queues by link                       973.0     943.1     635.8      106.0% 48
==================================== ========= ========= ========== ====== ===============

"Copies apart" lets each link take the oldest copy for it among the first
entries of every slice, with the entry leaving from the head only. "Freed
anywhere" also frees a finished entry from any of those places, so a
decision that waits for a busy link keeps only its own place. Serving whole
decisions from deeper in the buffer does not reach 850 words per link per
1,000 cycles, because a duplicate still needs both its links at one edge.
Copies apart with a head-only exit stays below it too, because finished
entries behind a waiting head keep their places in the window. Freeing any
entry of the first four is the smallest organization that clears 850 with
margin, and the crossbar uses it. Queues by link do better still, but each
link's multiplexer would select from all 48 entries.

The model queues a cancel six edges after the first copy, so many cancels
find their copy still buffered and withdraw it. A real link acknowledges
later, and the chosen organization's figures at longer cancel delays are
given in the following table (``model/crossbar_rate.py --delays``).

============ ========= ========= ========== ======
Cancel delay Saturated Accepted  Per slice  Share
============ ========= ========= ========== ======
6            890.2     890.2     572.7      95.5%
30           832.9     830.7     498.4      83.1%
100          849.8     848.8     508.6      84.8%
400          862.5     862.0     517.1      86.2%
============ ========= ========= ========== ======

The figure falls near 850 where the delay is a few tens of edges, because
fewer cancels then withdraw their copy while more copies still wait on
their other link. The bench's duplicate-heavy run (``dup_heavy``) is the
figure of record. The figure moves by a few words with the lengths, the
spread of the cost samples and the order in which the links report, so the
goal of 850 words per link per 1,000 cycles is set for the run whose
settings are given in the following table.

============================ ======================================================
Setting                      Value
============================ ======================================================
Descriptors                  Offered on every slice at every edge, lengths uniform
                             from 64 to 1,500 bytes
Flows of each slice k        12 single flows i = 0 to 11 (policy 0x0F, TID
                             (i + k) mod 8) and 12 critical flows 16 + i (policy
                             0x1F, TID (i + 3k) mod 8), each picked uniformly
                             within its group
Critical share               33.0% of descriptors
Links                        Up, EDCA delays 0, a status word every 4 to 12 edges,
                             ``out{l}_ready`` always high, ``out{l}_stop`` only
                             with fewer than 3 of 16 places free
Transmission                 Oldest copy of each link's queue at every edge
Feedback                     Every copy reported as it is transmitted, acknowledged
                             with probability 0.9
Cost samples                 Uniform from 1,848 to 2,248 (2,048 +/- 200) on every
                             link, INIT_COST 0x800
Report order                 Each slice's reports queue in transmission order, the
                             links of one edge in increasing index, and each word
                             is offered as soon as the one before it is taken
Window                       10,000 cycles after 1,500, ``clk_core`` 1.111 ns,
                             bench seed 1
============================ ======================================================

The block carries 862 words per link per 1,000 cycles in this run, with
89.2% of the acceptance bound (run rel25-02, run record Release Run 2.5).

At most one decision of a slice leaves its buffer at an edge, so the
slice's one release pin and its count of 12 outstanding decisions (section
3.2) serve this crossbar.

Where predictions tie, the ranking decides alone. When every backlog has
saturated at 2^20 - 1, every link ties for every descriptor. The tie order
(Jacinth-MLS Interface, section 4.1) spreads such ties over the links by
flow and sequence number, so that no one link takes them all.

5 Test
======

Scan is full. The partition has 6 chains and the top 8. Each top chain
passes through three partition chains, so the eight ``scan_in`` and
``scan_out`` pairs carry every scan flop of the block. Chains are stitched
by placement and balanced so that none exceeds 110% of its level's mean. A
lockup latch (a DLL cell) sits wherever a chain crosses between the core and
fabric domains and at each partition scan output, so one chain order serves
all four placements. The TAP flops and the synchronizer flops are not
scanned. Clock gates are enabled by ``scan_en`` in shift. SRAMs, clock gates
and synchronizers are behind wrappers (``mls_sram_*``, ``mls_clock_gate``,
``mls_sync``), and the SRAM wrapper holds the BIST collar.

6 Floorplan and power
=====================

The four slices are stacked from south (slice 0) to north (slice 3), all in
R0, with their west edges on the die's west edge and 12 um channels between
them. A column on the east side holds the top's logic, each reorder-release
macro beside its own slice, the crossbar and output registers near the east
pins, and the backlog unit at mid-height. Descriptor pins sit on the west
edge at their slice's height, feedback pins for slice k on the east edge at
slice k's height, and status and output pins near mid-height. AHB-Lite is on
the north edge, and test pins on the south.

Partitions route on M1 to M6 and bring their power out as M6 straps. The
top routes on M1 to M7, and M8 and M9 carry power only. VDD and VSS bumps
alternate in a checkerboard on a 50 um grid over the die, so each rail's
nearest bumps are 71 um apart.

Static IR drop is judged at the slow corner with each SRAM at 3 mW. The 3%
limit applies at 1.25 times the workload, and static drop scales with
current, so the workload's own drop may reach 2.4%. It is shared out as
0.6% in the partition and 1.8% at the top. SLVT cells are held to 28% of
each level, and flops and clock buffers are LVT.

6.1 SRAM clock gates
--------------------

Each SRAM macro is clocked through a gate of its own, an ICGx1 and a BUFx8
in the SRAM wrapper (``mls_sram_*``) in front of the macro's clock pin. A
macro's clock pin draws 1.345 pJ at every edge that reaches it, whether or
not the macro is enabled, while in the sustained duplicate-heavy run the
macros are enabled on only 54% to 59% of edges. The gate therefore passes
the clock only on edges at which the macro is enabled. It takes the
collar's macro enable, so a functional access and a BIST access both open
it, and ``scan_en`` opens it in shift as at every other clock gate. Its
enable is timed about 65 ps earlier than the macro's own. With the enable
low the macro does nothing at that edge, so its array is unchanged and its
read port holds the last word.

7 Sign-off levels
=================

``signoff/mls_slice.toml`` and ``signoff/jacinth_mls.toml`` include the
specification's limits of the same names. The partition is tested where it
stands by the top's testbench (``dut.u_slice0``), and its power is that of
the sustained workload.

The workload prints three figures. ``throughput_permille`` is 1000 times
the accepted descriptors over the sum, across slices, of the window's cycles
less two for each feedback word of that slice that missed the forwarding
window. Hits and duplicate acknowledgments take no descriptor cycle, so
they are not deducted. ``latency_cycles`` is the largest latency from west
transfer to east transfer seen without output contention, and
``backlog_cycles`` the largest delay from stage S to the last slice's stage
A that includes the decision.

8 Sizes
=======

The sizes of release 2.0's signed-off netlists and routed layouts are given
in the following table. The placed cells are those of the routed layouts
after scan insertion, clock trees and timing repair, with fill, decap and
tap cells left out and the 760 spare cells included.

===================================== ============== ==================================
Figure                                Release 2.0    Run
===================================== ============== ==================================
mls_slice cells                       14,602         signoff-slice-2.0
jacinth_mls own cells                 31,431         signoff-top-2.0
Synthesized cells, four slices and    89,839         as above
the top
mls_slice placed cells                18,010         layout2-08
jacinth_mls own placed cells          59,743         layout2-08
Placed cells, four slices and the top 131,783        layout2-08
===================================== ============== ==================================

8.1 Slice
---------

The forwarding window sets the slice's size. synth-01 built the slice at
four depths from one state of the RTL, as the following table gives.

========= ====== =========
FWD_DEPTH Cells  Registers
========= ====== =========
16        9,738  3,063
24        11,038 3,679
32        12,682 4,295
40        14,165 4,911
========= ====== =========

From 16 to 40 entries the slice grows by 4,427 cells and 1,848 registers,
so each entry costs about 180 cells (184 on average) and 77 registers, of
which 73 hold its tag, valid flag and four cost averages, and five clock
gates. ``FWD_DEPTH`` may be set from 16 to 40 and is 40. No allowed depth
reaches the slice's size estimate of 22,000 cells, since the signed-off
slice at 40 entries would need about 41 entries more (7,398 cells).

8.2 Top
-------

The crossbar's buffers hold 5,328 flops, 111 bits in each of 12 entries
per slice, since the 113-bit decision is kept without its restart bit and
with its kind reduced to the duplicate bit (a queue of eight behind a
look-ahead of four per slice). They are the largest part of the top's own
9,364 registers (jacinth_mls Top Level, section 5.7).
