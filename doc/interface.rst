.. ===========================================================================
.. interface.rst - ports, stream words and registers of Jacinth-MLS
.. ===========================================================================

=========================
Jacinth-MLS Interface
=========================

1 Overview
==========

Jacinth-MLS takes MPDU descriptors from the queue manager on four descriptor
streams, one for each slice, and sends copies and cancels to the four
affiliated links on four output streams. The links return completion
feedback for each transmitted copy and a status word with their state and
drained airtime. Configuration is a 32-bit AHB-Lite slave on the fabric
clock. Test access is full scan and an IEEE 1149.1 TAP.

All stream interfaces use valid/ready handshakes. A word is transferred at a
rising edge of its clock at which both valid and ready are high. Once valid
is high, the sender holds the word and valid until the transfer. Times in
this document are counted in rising edges of ``clk_core``. A descriptor
accepted at edge ``d`` is said to be accepted at ``d``.

2 Ports
=======

The ports of the top level ``jacinth_mls`` are listed in the following table.
``k`` is the slice index and ``l`` the link index, each 0 to 3.

======================= ====== ======= ============ ================================================
Port                    Dir    Width   Clock        Description
======================= ====== ======= ============ ================================================
``clk_core``            in     1       ..           Core clock, 900 MHz
``rst_core_n``          in     1       ..           Core reset, active low
``clk_fabric``          in     1       ..           Fabric clock, 450 MHz
``rst_fabric_n``        in     1       ..           Fabric reset, active low
``desc{k}_valid``       in     1       clk_core     Descriptor valid
``desc{k}_ready``       out    1       clk_core     Descriptor ready
``desc{k}_data``        in     96      clk_core     Descriptor word (section 3.1)
``out{l}_valid``        out    1       clk_core     Output word valid
``out{l}_ready``        in     1       clk_core     Output word ready
``out{l}_stop``         in     1       clk_core     Link can take no more copies (section 4.4)
``out{l}_data``         out    104     clk_core     Output word (section 3.2)
``fb{k}_valid``         in     1       clk_core     Feedback valid
``fb{k}_ready``         out    1       clk_core     Feedback ready
``fb{k}_data``          in     64      clk_core     Feedback word (section 3.3)
``st{l}_valid``         in     1       clk_core     Status valid
``st{l}_ready``         out    1       clk_core     Status ready
``st{l}_data``          in     48      clk_core     Status word (section 3.4)
``ahb_hsel``            in     1       clk_fabric   AHB-Lite slave select
``ahb_haddr``           in     16      clk_fabric   Byte address
``ahb_htrans``          in     2       clk_fabric   Transfer type
``ahb_hwrite``          in     1       clk_fabric   Write
``ahb_hsize``           in     3       clk_fabric   Transfer size
``ahb_hwdata``          in     32      clk_fabric   Write data
``ahb_hready``          in     1       clk_fabric   Bus ready
``ahb_hreadyout``       out    1       clk_fabric   Slave ready
``ahb_hresp``           out    1       clk_fabric   Response, 1 = ERROR
``ahb_hrdata``          out    32      clk_fabric   Read data
``scan_en``             in     1       ..           Scan shift enable
``test_mode``           in     1       ..           Test mode
``scan_in``             in     8       ..           Scan chain inputs
``scan_out``            out    8       ..           Scan chain outputs
``tck``                 in     1       ..           Test clock, 25 MHz
``tms``                 in     1       tck          Test mode select
``tdi``                 in     1       tck          Test data in
``tdo``                 out    1       tck          Test data out, launched on the falling edge
``trst_n``              in     1       ..           Test reset, active low, asynchronous
======================= ====== ======= ============ ================================================

The clock frequencies are the largest at which the block is specified.
``clk_core`` and ``clk_fabric`` are asynchronous to each other, and either
may run slower.

Descriptor stream ``k`` and feedback stream ``k`` carry flows of slice ``k``
only. Output stream ``l`` and status stream ``l`` belong to link ``l``.
``tdo`` is driven at all times; it is 0 outside Shift-DR and Shift-IR.

3 Stream words
==============

3.1 Descriptor
--------------

The descriptor word is given in the following table. Reserved bits are
ignored.

=========== ======= =======================================================
Bits        Field   Description
=========== ======= =======================================================
[7:0]       flow    Flow index within the slice
[19:8]      seq     MPDU sequence number
[33:20]     length  MPDU length in bytes
[65:34]     handle  Buffer handle, passed through unchanged
[95:66]     ..      Reserved
=========== ======= =======================================================

The queue manager never has two MPDUs of one flow with the same sequence
number outstanding at once, because the duplicate tracker tells
acknowledgments apart by their sequence numbers. An MPDU is outstanding
from its acceptance until each of its copies has been reported or withdrawn
and any cancel for it has been transferred.

3.2 Output word
---------------

Each output word is one copy of an MPDU for the link, or a cancel. Its
fields are given in the following table. Fields that a kind does not use are
0.

=========== ========= =====================================================
Bits        Field     Description
=========== ========= =====================================================
[1:0]       kind      0 single copy, 1 duplicate copy, 2 cancel
[3:2]       partner   Link of the other copy (kind 1 only)
[13:4]      flow      Global flow index, slice in [13:12], flow in [11:4]
[25:14]     seq       Sequence number
[39:26]     length    Length in bytes (copies only)
[71:40]     handle    Buffer handle (copies only)
[91:72]     airtime   Airtime estimate of this copy on this link, ns (copies only)
[103:92]    ..        Reserved, 0
=========== ========= =====================================================

A cancel asks the link to drop its copy of (flow, seq) if it still holds it.
A link must take a cancel whatever its queue holds. A link that holds no
such copy, or has already transmitted it, ignores the cancel, and a
transmitted copy is still reported on the feedback stream.

3.3 Feedback word
-----------------

A link reports each transmitted copy once, on the feedback stream of the
flow's slice. The word is given in the following table. Reserved bits are
ignored.

=========== ========= =====================================================
Bits        Field     Description
=========== ========= =====================================================
[7:0]       flow      Flow index within the slice
[9:8]       link      Link that transmitted the copy
[11:10]     partner   Partner link from the copy's output word
[23:12]     seq       Sequence number
[24]        acked     1 acknowledged, 0 failed
[25]        dup       1 if the copy was a duplicate copy
[41:26]     sample    Measured cost, units of 1/256 ns per byte
[63:42]     ..        Reserved
=========== ========= =====================================================

3.4 Status word
---------------

Each link sends status words whenever it likes. The word is given in the
following table.

=========== ========= =====================================================
Bits        Field     Description
=========== ========= =====================================================
[18:0]      drained   Airtime removed from the link's queue since the
                      link's previous status word, ns
[25:19]     edca_be   EDCA access delay of AC_BE, units of 32 ns
[32:26]     edca_bk   EDCA access delay of AC_BK, units of 32 ns
[39:33]     edca_vi   EDCA access delay of AC_VI, units of 32 ns
[46:40]     edca_vo   EDCA access delay of AC_VO, units of 32 ns
[47]        up        Link is up
=========== ========= =====================================================

The drained airtime is the sum of the airtime fields of the copies that the
link removed from its queue, sent or cancelled. A word that waits on
``st{l}_ready`` is held unchanged (section 1), and the link adds the airtime
that it removes meanwhile to its next word. One word reports at most
2^19 - 1 ns, and the link carries any excess into its next words.

4 Operation
===========

4.1 Prediction and choice
-------------------------

Each slice holds, for each of its 256 flows, a policy word (section 5.3) and
four 16-bit link-cost averages in units of 1/256 ns per byte. For each
descriptor and each link ``l`` the slice computes, in ns and with unsigned
arithmetic:

* ``airtime[l] = min(2^20 - 1, (length * cost[l]) >> 8)``
* ``edca[l] = delay[l][ac] * 32``, with ``ac`` from the policy's TID as in
  the table below
* ``predicted[l] = min(2^20 - 1, edca[l] + backlog[l] + airtime[l])``

The access category of a TID is given in the following table (TID 8 to 15
use their three low bits).

=================== ===========
TID [2:0]           AC
=================== ===========
1, 2                AC_BK
0, 3                AC_BE
4, 5                AC_VI
6, 7                AC_VO
=================== ===========

A link is eligible when the policy allows it and its last status word said
it is up. The best link is the eligible link with the smallest prediction.
Links with equal predictions are taken in the tie order of the descriptor,
which starts at link ``t = (flow + seq) mod 4``, from bits [1:0] of its flow
index and of its sequence number, and continues with ``t + 1``, ``t + 2``
and ``t + 3``, modulo 4. For a critical flow with two or more eligible
links, the second link is chosen in the same way among the others. A link
whose prediction is smaller therefore always ranks ahead, and the two links
of a duplicate are the eligible links with the two smallest predictions.
The outcome is one of the following:

* No eligible link: the descriptor is dropped. DROP_COUNT counts it and no
  word is sent.
* Not critical, or critical with one eligible link: one single copy (kind 0)
  on the best link.
* Critical with two or more eligible links: a duplicate copy (kind 1) on the
  best link and another on the second link, each naming the other as
  partner and each carrying its own link's airtime.

The airtime of each copy is added to its link's backlog.

4.2 Backlog
-----------

The top keeps a 20-bit backlog per link, in ns. At each edge it becomes
``min(2^20 - 1, max(0, backlog + added - drained - withdrawn))``, computed
without intermediate saturation, where ``added`` is the airtime of every
copy chosen for the link in that update, ``drained`` the drained field of
the status word of that update and ``withdrawn`` the airtime of the copy
that a cancel withdrew from the link (section 4.5) in that update. A copy
withdrawn at edge ``w`` is taken off in the update of a status word
transferred at ``w``, since the link never receives it and so never
reports it as drained. Every backlog starts at 0 after a core reset.

A descriptor accepted at ``d`` is predicted with:

* the backlog that includes every copy chosen for descriptors accepted at
  ``d - 6`` or earlier, in any slice, and none accepted later;
* the drained airtime, link-up and EDCA delays of every status word
  transferred at ``d`` or earlier, and of none transferred later;
* the airtime of every copy withdrawn at ``d`` or earlier, and of none
  withdrawn later.

After a core reset every link is down, with EDCA delays of 0, until its
first status word.

4.3 Cost averages and feedback
------------------------------

Every feedback word updates the average of its flow on the link that it
names: ``cost = cost + ((sample - cost) >>> 3)``, where the difference is a
17-bit signed number and ``>>>`` an arithmetic shift. The result always lies
between the old average and the sample.

Each slice holds the ``FWD_DEPTH`` most recently missed flows in its
forwarding window. The window is filled and emptied in first-in, first-out
order: a feedback word whose flow is in the window is a hit and changes
nothing in that order. A feedback word whose flow is not in the window is a
miss; its flow enters the window and, when the window is full, the oldest
entry leaves it. The window is empty after a core reset and after BIST.

A hit takes no macro cycle. A miss takes two, so the slice accepts no
descriptor at edges ``f + 3`` and ``f + 4``, where ``f`` is the edge that
transferred the feedback word. The slice handles its feedback words one at
a time in transfer order, and earlier words of the slice that are still in
progress delay these two edges by up to two edges each, and by four in all,
to ``f + 7`` and ``f + 8`` at the latest. No other cost of the slice's
throughput depends on feedback.

An update from a feedback word transferred at ``f`` is used by every
descriptor of its flow accepted at ``f + 12`` or later, and by none accepted
before ``f + 2``. Updates to one flow are applied in transfer order, so a
descriptor accepted between these bounds sees the updates of some prefix of
that order.

4.4 Output streams
------------------

Every copy and cancel passes through an output register for its link. A
word leaves it when ``out{l}_ready`` is high. ``out{l}_stop`` holds back
copies for link ``l`` but not cancels. It is sampled at each edge, and a
copy is loaded into the output register at edge ``e`` only if ``out{l}_stop``
was low at edge ``e - 1``. After raising ``out{l}_stop`` a link can still
receive two copies: the one in its output register and one more.

The link must raise ``out{l}_stop`` while it can take fewer than three more
copies, and must make neither ``out{l}_ready`` nor the fall of
``out{l}_stop`` depend on a feedback ready. Otherwise a BIST start, which
closes the feedback ports before the buffers drain (section 7.2), would
wait for ever on a copy held back by a link that waits to report. A
cancel frees the link's copy, so a link that keeps these rules can always
take a cancel. Otherwise a full link that waits to report a transmitted copy
on a feedback stream whose queue waits on that link's cancels would never
move.

A link must take every copy sent to it in the end, also while it is down,
where it may discard the copy and report it failed. A link that never takes
its copies fills its slices' buffers and stops their acceptance for every
link.

The two copies of a duplicate can be loaded into their output registers at
different edges. A cancel is never sent ahead of the copy that it cancels,
because a copy that is still buffered when its cancel is loaded is
withdrawn (section 4.5).

4.5 Crossbar order
------------------

Decisions leave each slice in order into that slice's buffer of 12 entries
at the top. An entry holds one copy for a single and two for a duplicate.
The first four entries of a slice's buffer, oldest first, are its
look-ahead. A slice asks for link ``l`` when an entry of its look-ahead
still holds a copy for ``l``, and the oldest such entry is its candidate
for ``l``. At each
edge every link loads its output register on its own, as follows. A link's
output register is free when it is empty or its word is transferred at
that edge.

1. Cancels and copies alternate on a link when both wait. The cancel queue
   of link ``l`` loads its oldest cancel when the output register is free
   and either the link's turn is with cancels, or ``out{l}_stop`` holds
   back copies, or no slice asks for the link. Loading a cancel gives the
   turn to copies, and loading a copy gives it to cancels.
2. A link is open to copies when its output register is free, the cancel
   queue has not taken it and ``out{l}_stop`` does not hold it. An open
   link loads the candidate of the first slice that asks for it, in
   increasing index modulo 4 from the slice after the one whose copy the
   link loaded last.
3. A cancel loaded on link ``l`` withdraws the oldest copy for ``l`` in the
   look-ahead of the cancel's slice that has the cancel's flow and
   sequence number, if there is one. A withdrawn copy is never sent, and the cancel
   word is sent in either case.
4. An entry is finished when each of its copies has been loaded or
   withdrawn. At each edge the oldest entry of a slice's look-ahead that
   was finished before that edge leaves the buffer, and the entries behind
   it move up by one.

After a core reset every link serves slice 0 first and every link's turn
is with cancels.

Copies of one slice leave each link in the order in which the slice
accepted their descriptors, so the copies of one flow do too. The two
copies of a duplicate can leave at different edges. A cancel is caused by
the acknowledgment of the other copy, which could only be loaded from the
look-ahead, and entries only move towards the head. A copy that is still
buffered when its cancel is loaded is therefore in the look-ahead and is
withdrawn, so no copy follows its own cancel on a link.

A decision accepted at ``d`` enters its slice's buffer at ``d + 9`` and can
be loaded from ``d + 10``. Without contention it is transferred on its link
at ``d + 11``, both copies of a duplicate at the same edge. Without
contention means that at ``d + 10`` the decision is in its slice's
look-ahead, no older copy of its slice waits for its links, its links are
open, no slice ahead of it in their order asks for them, and
``out{l}_ready`` is high at ``d + 11``.

A descriptor is accepted only if its decision will find room in the
buffer. A decision counts from the edge after its acceptance up to and
including the edge at which it stops counting. It stops counting at the
edge at which it finishes (rule 4), and a drop at its stage S (``d + 6``).
Where several decisions of a slice finish at one edge, they stop counting
one per edge. ``desc{k}_ready`` is high at edge ``e`` when the decisions
that count at ``e``, plus those that stopped counting at ``e - 1``, plus
one if ``desc{k}_ready`` was high at ``e - 1`` without a transfer, leave
room for one more within 12. A miss (section 4.3) and a policy access
(section 5.3) can also hold it low. An uncontended stream is therefore never
held back, and the buffer never holds more than 12, because a finished entry
leaves it at most one edge after it stops counting. An output conflict can
cost one cycle more than its own, since a decision that finishes at ``e``
with 12 counting still leaves ``desc{k}_ready`` low at ``e + 1``.

A cancel enters its link's queue at the earliest four edges after the
transfer ``f`` of the acknowledgment that causes it, and is transferred on
its link at ``f + 6`` at the earliest. The oldest cancel of a queue is
loaded at the latest at the second edge at which the link's output register
is free after the edge at which it became the oldest. A cancel
that enters a queue behind ``n`` others is therefore loaded within
``2 (n + 1)`` free edges, and within 8 at most.

4.6 Duplicate tracking
----------------------

The top keeps, for each of the 1,024 flows, a 12-bit base sequence number
and a 52-bit map of resolved duplicates at ``base`` to ``base + 51``. Every
feedback word with ``dup`` set is tracked, whether ``acked`` is 1 or 0. An
acknowledgment (``acked`` 1) is handled as follows, with
``offset = (seq - base) mod 4096``:

* ``offset < 52`` and its bit is clear: the bit is set and a cancel for
  (flow, seq) is queued for the partner link.
* ``offset < 52`` and its bit is set: nothing is sent.
* ``52 <= offset < 2048`` (ahead): the base becomes ``seq - 51``, bits that
  fall below the new base are cleared, the bit of ``seq`` is set and a cancel
  is queued for the partner link.
* ``offset >= 2048`` (behind): LATE_COUNT counts it, a cancel is queued for
  the partner link and the word is unchanged.

A failed copy (``acked`` 0) moves the window in the same way but resolves
nothing. When it is ahead, the base becomes ``seq - 51`` and bits that fall
below the new base are cleared. Otherwise the word is unchanged. It queues no
cancel and is not counted in LATE_COUNT.

Single copies and drops are not seen by the tracker. Each slice therefore
keeps a flag for each of its flows, which a duplicate decision sets and any
other decision clears. A core reset and the slice's initialization sweep
clear every flag. A duplicate decision that finds its flow's flag clear
restarts the flow's word. The base becomes ``seq - 51`` and the map is
emptied, so that ``seq`` lies at offset 51. For a duplicate accepted at
``d`` the word is written at ``d + 9``, before either copy can be loaded, so
the restart precedes every report of that duplicate. A flow's window thus
follows every number that the flow uses. It follows the numbers of
duplicates as their copies are reported, acknowledged or failed, and the
numbers of single copies and drops at the flow's next duplicate.

An acknowledgment of an earlier duplicate of the flow that is handled after
a restart meets the restarted word. Within 51 numbers below ``seq`` its bit
is clear, so it queues a cancel, a second one when its partner was already
cancelled. Further below it is behind and is counted in LATE_COUNT. A
repeated cancel is harmless, because the MPDU has been delivered. Every
successful duplicate acknowledgment therefore yields a cancel unless its
number was already resolved since the flow's last restart, and LATE_COUNT
counts only acknowledgments of numbers below the window. All words are base
0 with an empty map after the initialization sweep.

Tracked words of one slice are handled in transfer order, one every two
cycles, from a four-entry queue in the slice's bank. ``fb{k}_ready`` is low
while that queue could fill, and while slice ``k`` handles a miss. Each link
has a cancel queue of four entries. A bank reads the word for an
acknowledgment only after it has taken a place in the partner link's cancel
queue, in its turn of a round robin per link, which starts with bank 0 after
a core reset and continues after the last bank served. Every tracked
acknowledgment waits for its bank's turn at its partner link's queue, and
waits while that queue, counting the places that the banks have taken, is
full. This holds also for an acknowledgment whose number is already
resolved. Its place is released unused at the bank's write edge. A failed
copy takes no place and no turn. Its word is read at the first edge that
comes two edges or more after the bank's previous read, at which no restart
arrives or is written.

The read for an acknowledgment transferred at ``f`` is made at an edge
``r``, and its cancel enters the partner link's queue at ``r + 2``. Let
``a`` be the later of ``f + 2`` and two edges after the bank's previous
read. At each edge from ``a`` until ``r``, one of the following holds:

1. Another bank is served at the same link. Each of the other three banks
   is served at most once before the acknowledgment.
2. The link's cancel queue is full, counting the places taken.
3. The bank that has the turn holds it for a restart of its own. A bank
   holds the turn, without reading, in the cycle in which a restart reaches
   the top and in the next, in which the restart is written. A restart
   therefore adds at most two edges.

A cancel therefore enters its queue at the latest at ``a + 5``, plus the
edges at which that queue was full, plus two edges for each restart written
meanwhile by a bank that had the turn. An acknowledgment that finds its bank
idle, with room in the queue and no restart, queues its cancel at ``f + 4``
at the earliest and ``f + 7`` at the latest.

5 Configuration
===============

5.1 AHB-Lite slave
------------------

The slave takes 32-bit accesses (``ahb_hsize`` = 2) to word-aligned
addresses. It inserts wait states while the access crosses into the core
domain and back. It answers with a two-cycle ERROR response, and no effect,
to an access of another size, to an unaligned or unmapped address, and to
any access while the core domain is in reset, in its initialization sweep or
in BIST. IDLE and BUSY transfers get a zero-wait OKAY. Writes to read-only
registers are ignored with OKAY.

5.2 Registers
-------------

The register map is given in the following table.

========== ============== ====== ============ ========================================================
Address    Name           Access Reset        Description
========== ============== ====== ============ ========================================================
0x0000     ID             RO     By release   Block identifier and release (section 5.4)
0x0004     PARAM          RO     ..           [7:0] FWD_DEPTH, [15:8] output buffer depth (12)
0x0008     STATUS         RO     ..           [0] ports open, [1] BIST running
0x000C     INIT_COST      RW     0x00000800   [15:0] cost written by the initialization sweep
0x0010     DROP_COUNT     RW     0            Dropped descriptors, wraps; a write clears it
0x0014     LATE_COUNT     RW     0            Duplicate acknowledgments behind the window; a write clears it
0x0018     CANCEL_COUNT   RW     0            Cancels sent; a write clears it
0x1000     POLICY         RW     0x0000000F   1,024 words, slice in [11:10], flow in [9:2]
========== ============== ====== ============ ========================================================

Registers reset with the core reset. Bits of PARAM, STATUS and INIT_COST
that the table does not list read 0 and ignore writes. Every access during
the initialization sweep or BIST gets ERROR (section 5.1), so STATUS always
reads 0x00000001, and BIST is watched through the TAP (section 7.2).

DROP_COUNT counts drops, LATE_COUNT acknowledgments behind the window and
CANCEL_COUNT cancel words transferred on the output streams. CANCEL_COUNT
shows a cancel within eight edges of its transfer, and DROP_COUNT a drop
within 11 edges of its descriptor's transfer. LATE_COUNT shows an
acknowledgment within eight edges of the later of its transfer and the edge
at which its bank takes it (section 4.6). An event in the cycle of a
clearing write is lost. A policy word is written by the initialization
sweep, so it reads 0x0000000F after a core reset and after BIST.

5.3 Policy word
---------------

The policy word is given in the following table. Reserved bits are stored
and read back, and have no effect.

=========== ========= =====================================================
Bits        Field     Description
=========== ========= =====================================================
[3:0]       allowed   Links that the flow may use, bit ``l`` for link ``l``
[4]         critical  Send in duplicate on the two best links
[7:5]       ..        Reserved
[11:8]      tid       Traffic identifier
[31:12]     ..        Reserved
=========== ========= =====================================================

A policy write is used by every descriptor of its flow accepted after the
write's data phase completes, and by none accepted before its address phase.
A policy access waits for a cycle in which the slice accepts no descriptor,
for at most 16 cycles. It then takes the slice's next descriptor cycle.

5.4 Identity
------------

The ID register and IDCODE (section 7.1) identify the part and its
release. Their fields are given in the following table.

========= ======== ============================================================
Register  Bits     Field
========= ======== ============================================================
ID        [31:16]  Part number, 0x4A4D
ID        [15:8]   Major release number
ID        [7:0]    Minor release number
IDCODE    [31:28]  Version, advanced with each tape-out revision from 2.1 on
IDCODE    [27:12]  Part number, 0x4A4D
IDCODE    [11:1]   Maker field, 0 in the block and set at chip integration
IDCODE    [0]      1
========= ======== ============================================================

The values that each release reads are given in the following table.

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

Release 2.0 reads the identity of releases 1.0 and 1.1, so neither a
driver nor a tester can tell it from them, and a driver must treat
0x4A4D0100 as 1.x. From release 2.1 on, both registers differ from one
release to the next.

6 Resets
========

Each clock domain has its own active-low reset, sampled in its own domain
through a two-flop synchronizer. The TAP's reset ``trst_n`` is asynchronous.
The minimum lengths and effects are given in the following table.

============== =========================== ============================================================
Reset          Minimum low                 Effect
============== =========================== ============================================================
rst_core_n     8 clk_core cycles           Ready outputs fall, then every core register is reset
                                           and the 12 macros are swept
rst_fabric_n   8 clk_fabric cycles and     The AHB-Lite slave and the fabric half of the bridge
               8 clk_core cycles,          are reset
               whichever is longer
trst_n         1 TCK cycle                 The TAP goes to Test-Logic-Reset with IDCODE; a running
                                           BIST is aborted
============== =========================== ============================================================

The ready outputs ``desc{k}_ready``, ``fb{k}_ready`` and ``st{l}_ready``
change only at ``clk_core`` edges. After ``rst_core_n`` falls they are low
from the third ``clk_core`` edge on, so that the last transfer can happen
at the third edge, and the core logic is reset from the fourth. The first
edge is the first that samples ``rst_core_n`` low, so it can come one cycle
late when the fall is close to an edge. Words transferred before then and still inside the block are
discarded. ``out{l}_valid`` is low from the fourth edge until the first
decision after the sweep. After ``rst_core_n`` rises the core logic leaves
reset within three edges and sweeps every macro for 256 cycles. The ready
outputs rise together after the sweep, at the 262nd edge counted from the
first that samples ``rst_core_n`` high, so that the first transfer can happen
at the 263rd. In ``test_mode``, where the synchronizer is bypassed, they rise
at the 260th edge.

A fabric reset alone leaves steering and configuration untouched. The
slave is in reset from the third ``clk_fabric`` edge that samples
``rst_fabric_n`` low up to and including the second edge that samples it
high again. Meanwhile ``ahb_hreadyout`` is low and ``ahb_hresp`` is OKAY. An
access whose data phase is under way when the slave enters reset, or whose
address phase is sampled while the slave is in reset, ends with the
two-cycle ERROR response once the reset ends, and a write so refused may or
may not have taken effect. An address phase from the third edge that
samples ``rst_fabric_n`` high on is performed.

A core reset alone ends an AHB access in flight with OKAY if the core half
answered it before the reset was seen, and with ERROR otherwise. An access
that both resets cut ends with ERROR. Either way the core reset then returns
every register to its reset value. Accesses get ERROR until the sweep is
done, and can get ERROR for up to three fabric cycles after the ready
outputs rise, while the opening crosses into the fabric domain.

7 Test access
=============

7.1 TAP
-------

The TAP follows the state machine of the referenced 1149.1 scan-test device
(SN54BCT8245A, SN74BCT8245A scan test devices, section "TAP controller state
machine"). The instruction register has 8 bits and captures 10000001 in
Capture-IR. IDCODE is the current instruction after Test-Logic-Reset. Any
opcode not listed below selects BYPASS. The instructions are given in the
following table.

=========== =========== ======= ==================================================
Opcode      Name        Length  Data register
=========== =========== ======= ==================================================
0x01        IDCODE      32      Identity by release (section 5.4)
0x10        BIST_CTRL   1       [0] run; captures its current value
0x11        BIST_STATUS 29      Captures [0] done, [12:1] fail, [28:13] signature
0xFF        BYPASS      1       Captures 0
=========== =========== ======= ==================================================

Data registers shift least significant bit first. Update-DR of BIST_CTRL
sets the run bit.

7.2 BIST
--------

Setting the run bit starts BIST, which tests every macro of the block and
then initializes the block as a core reset does. The run bit passes a
two-flop synchronizer into the core domain. Edge ``r`` is the first edge at
which the synchronized bit is 1, normally the second ``clk_core`` edge
after the falling ``tck`` edge of Update-DR. The phases of BIST are given in
the following table, in the order in which they run.

=========== ===================================================================
Phase       Action
=========== ===================================================================
Closing     ``desc{k}_ready`` and ``fb{k}_ready`` fall at ``r + 2``, and the
            configuration port refuses accesses from then on (section 5.1)
Drain       The block waits until every slice's buffer, every output register
            and the acknowledgment and cancel queues are empty, so that each
            copy of every accepted descriptor has been sent or withdrawn,
            and until no configuration access is under way in the core
            domain
March run   Each of the five March engines tests its macros at the core clock
Signature   The top compresses the five engine signatures, and BIST_STATUS
            shows done, one fail bit per macro and the signature
Sweep       Every macro of the top and of the slices is swept as after a core
            reset, and every forwarding window is emptied
=========== ===================================================================

The drain ends at edge ``d``, the first edge at which the block finds
itself empty and no configuration access under way in the core domain,
which is ``r + 2`` for an idle block. A buffered word that a
link does not take holds the drain for as long as it waits. BIST leaves the
crossbar's order (each link's next slice and turn) as it was.
``st{l}_ready`` stays high through the closing, the drain, the March run
and the signature, and is low from the start of the sweep until the ports
reopen.

The edges of a BIST that runs to its end are given in the following table.
Edge ``s`` is the first edge at which the top's March engine runs
(Jacinth-MLS Test Access and Reset, section 2.2). The slices' engines are
done at ``s + 2564``, one edge after the top's.

=============== ===============================================================
Edge            Event
=============== ===============================================================
``r + 2``       Descriptor and feedback ports closed, drain started
``d + 9``       ``s``, March run started (``r + 11`` for an idle block)
``s + 2572``    BIST_STATUS done, sweep started, ``st{l}_ready`` low
``s + 2832``    ``desc{k}_ready``, ``fb{k}_ready`` and ``st{l}_ready`` high
=============== ===============================================================

Clearing the run bit, or a TAP reset by ``trst_n`` or by ``tms``, aborts a
BIST that has not finished. Edge ``a`` is the first edge at which the
synchronized run bit is 0. An abort never cuts the drain short, and before
the ports reopen it leaves the block as the sweep of a finished
BIST does. Every policy word then reads 0x0000000F, every cost word holds
INIT_COST, every tracker word is base 0 with an empty map and every
forwarding window is empty. The effect of an abort in each phase is given
in the following table.

====================== ========================================================
Phase                  Effect of an abort
====================== ========================================================
Drain                  The drain goes on until ``d`` with the ports closed,
                       however long the links hold their output words. The
                       engines then get one cycle of run, which starts no March
                       operation but makes the slices sweep as well.
                       ``st{l}_ready`` falls at ``d + 9``, the sweep starts at
                       ``d + 10`` and the ports reopen at ``d + 269``.
                       If the run bit is set again by edge ``d + 8``, BIST goes
                       on as if it had not been cleared.
March run or signature The engines stop at ``a + 1``, when ``st{l}_ready``
                       falls. The top's sweep starts at ``a + 2``, after its
                       engine has released the tracker banks, and the ports
                       reopen at ``a + 261``.
Sweep                  BIST has finished, and clearing the run bit has no
                       effect on the sweep or on BIST_STATUS.
====================== ========================================================

A tracker bank takes no acknowledgment while the sweep or a March engine
owns its macro, and the drain has emptied the acknowledgment queues before
either starts. No acknowledgment is therefore judged against a word that
BIST or the sweep is writing.

BIST_STATUS keeps done, the fail bits and the signature until the next
start, an abort or a core reset. Clearing the run bit of a finished BIST
leaves them, although each engine's own done falls. The fail bits are,
from bit 1: slice 0 cost, slice 0 policy, slices 1 to 3 likewise, then the
top's four reorder-release banks.

A run bit that is already set when the core leaves reset starts nothing,
and it must be cleared and set again. A run bit set during a sweep, whether
after a core reset, after BIST or after an abort, starts BIST when the
sweep ends. The ready outputs then rise as usual and fall at the next edge,
so a transfer can take place at that single edge before the drain starts.

7.3 Scan
--------

Scan is full. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
In ``test_mode`` the reset synchronizers are bypassed. ``scan_en`` shifts
and enables every clock gate.
