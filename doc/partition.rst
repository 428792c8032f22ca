.. ===========================================================================
.. partition.rst - the mls_slice partition and its boundary
.. ===========================================================================

=========================
mls_slice Partition
=========================

1 Function
==========

``mls_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``). It holds the descriptor pipeline of one slice, its cost and
policy macros, the forwarding window, the output credit counter and its own
March engine. It runs on ``clk_core`` alone and has no asynchronous input.
Every input is registered inside the partition before it reaches logic, and
every output comes from a register, so that no path crosses the boundary
with more than wire and buffer delay on the far side. The one exception is
``dec_release``, which also reaches the ``desc_ready`` register through a
single multiplexer (section 7).

2 Ports
=======

The ports of ``mls_slice`` are listed in the following table. Widths follow
the package ``mls_pkg``.

==================== ===== ===== ======================================================
Port                 Dir   Width Description
==================== ===== ===== ======================================================
``clk``              in    1     clk_core
``rst_n``            in    1     Synchronous reset, active low, registered at the top
``test_mode``        in    1     Test mode
``scan_en``          in    1     Scan shift enable
``scan_in``          in    6     Partition scan chain inputs
``scan_out``         out   6     Partition scan chain outputs (0 in RTL)
``desc_valid``       in    1     Descriptor valid, already gated by the top
``desc_ready``       out   1     Descriptor ready
``desc_data``        in    96    Descriptor word
``fb_valid``         in    1     Feedback valid from the top's port register
``fb_ready``         out   1     The slice can take a feedback word at the next edge
``fb_data``          in    64    Feedback word
``link_up``          in    4     Link-up bits from the broadcast register
``edca_delay``       in    112   EDCA delays, link ``l`` AC ``a`` at ``[l*28 + a*7 +: 7]``
``backlog``          in    80    Backlog of link ``l`` at ``[l*20 +: 20]``
``add_valid``        out   4     Copies chosen for each link, from stage S
``add_time``         out   80    Their airtime, link ``l`` at ``[l*20 +: 20]``
``dec_valid``        out   1     Decision valid, from stage O
``dec_data``         out   113   Decision word (section 3)
``dec_release``      in    1     One decision has finished at the top
``cfg_valid``        in    1     Policy access request, held until ``cfg_done``
``cfg_write``        in    1     Write
``cfg_flow``         in    8     Flow index
``cfg_wdata``        in    32    Write data
``cfg_done``         out   1     One-cycle pulse: access done, read data valid
``cfg_rdata``        out   32    Read data
``init_cost``        in    16    Cost written by the sweep
``bist_run``         in    1     Run the March engine; low aborts it
``bist_done``        out   1     Engine done
``bist_fail``        out   2     [0] cost macro, [1] policy macro
``bist_signature``   out   16    Engine signature
``busy``             out   1     Sweep or BIST running, or a decision in flight
==================== ===== ===== ======================================================

The access category index ``a`` of ``edca_delay`` follows the status word:
0 AC_BE, 1 AC_BK, 2 AC_VI, 3 AC_VO.

3 Decision word
===============

The slice sends one decision word for each accepted descriptor, at stage O.
Its fields are given in the following table.

=========== ========= =====================================================
Bits        Field     Description
=========== ========= =====================================================
[1:0]       kind      0 single, 1 duplicate, 2 drop
[3:2]       first     Best link
[5:4]       second    Second link (duplicate only)
[13:6]      flow      Flow index within the slice
[25:14]     seq       Sequence number
[39:26]     length    Length in bytes
[71:40]     handle    Buffer handle
[91:72]     air0      Airtime on the best link, ns
[111:92]    air1      Airtime on the second link, ns
[112]       restart   1 for a duplicate that restarts its flow's word
=========== ========= =====================================================

A drop decision enters no buffer at the top. The top counts it and returns
no release. The slice frees the credit of a drop itself.

The slice keeps a flag for each of its 256 flows that tells whether the
flow's last decision was a duplicate. Stage S reads the flag of its
decision's flow and sets ``restart`` for a duplicate that finds it clear.
At the edge that ends S the flag takes 1 for a duplicate and 0 for a single
copy or a drop. The flags stand in 32 groups of eight flows, and each group
is loaded through its own clock gate, which opens for a decision of one of
its flows in S and while the flags are cleared. Reset, the sweep and BIST
clear every flag. The top's tracker restarts the flow's word on the bit
(Jacinth-MLS Interface, section 4.6), and the crossbar's buffers do not
keep it.

4 Timing at the boundary
========================

The timing of the boundary is fixed, so that the block's rules in the
interface document hold. Edges are counted from the acceptance ``d`` of a
descriptor at the slice, which is the top's port.

========= ===================================================================
Edge      Event
========= ===================================================================
d         W: descriptor register
d + 1     R: macro address and tag compare registered
d + 2     F: macro data and window match registered
d + 3     M1: products, first half
d + 4     M2: airtime scaled; link-up and EDCA delay taken from the input
          register as it stands in the cycle before this edge
d + 5     A: predictions, with the backlog as it stands in the cycle
          before this edge
d + 6     S: choice; ``add_valid`` and ``add_time`` leave the slice
d + 7     O: ``dec_valid`` and ``dec_data`` leave the slice
d + 8     Top: decision written into the slice's queue
d + 9     Top: decision moved into the look-ahead of the slice's buffer
d + 10    Top: output register loaded
d + 11    East transfer
========= ===================================================================

The top delivers link-up and EDCA delays of a status word transferred at
``s`` to the slice's input register at ``s + 3``, and the backlog that
includes its drained airtime at ``s + 4``. It delivers the backlog that
includes a decision leaving stage S at ``t`` at ``t + 4``.

5 Pipeline
==========

The slice accepts one descriptor in each cycle in which ``desc_ready`` is
high and never stalls it afterwards. The work of each stage is given in the
following table. Both macros are addressed from the W register, so the
macro captures the address at ``d + 1`` and its read data arrives in the
cycle that follows.

======= ======= ============================================================
Edge    Stage   Registered result
======= ======= ============================================================
d       W       Flow, sequence number, length and handle
d + 1   R       Window match vector of ``FWD_DEPTH`` bits, compared from W
d + 2   F       Cost word, from the matching window entry or the cost macro;
                allowed links, critical flag and TID, from the posted policy
                write when its flow matches or the policy macro
d + 3   M1      Three partial products per link, the cost times length bits
                [4:0], [9:5] and [13:10]; access category of the TID
d + 4   M2      Airtime of each link; EDCA delay of the category; eligible
                links (allowed and up)
d + 5   A       Predicted completion of each link
d + 6   S       Best and second link, kind, the flow's duplicate flag,
                ``add_valid`` and ``add_time``
d + 7   O       ``dec_valid`` and ``dec_data``
======= ======= ============================================================

The access category of the TID follows the status word's order of the EDCA
delays, so category ``a`` of ``edca_delay`` is 0 for AC_BE, 1 for AC_BK, 2
for AC_VI and 3 for AC_VO. The airtime and the prediction saturate at
2^20 - 1 as the interface document requires, and ties in both choices
follow the descriptor's tie order, from bits [1:0] of ``a_flow`` plus
``a_seq``. ``add_time`` carries 0 for a link without a copy.
Fields of the decision word that its kind does not use are 0, and the whole
word is 0 while ``dec_valid`` is low, except at the first edge of a core
reset: the registers of the valid bits are reset there while ``dec_data``
and ``add_time`` still take the decision of the stage before. The top is in
reset at that edge and reads neither.

5.1 Sub-units
-------------

The RTL is divided into the modules listed in the following table.

======================= =======================================================
Module                  Contents
======================= =======================================================
``mls_slice``           Input registers, stages W to F, macros, March engine, busy
``mls_slice_window``    Window tags, flags and cost words, compare ports, read muxes
``mls_slice_feedback``  Feedback queue, lookup, update stage, miss sequence
``mls_slice_predict``   Stages M1, M2 and A
``mls_slice_select``    Stages S and O, duplicate flags
``mls_slice_credit``    Output credit count and ``desc_ready``
``mls_slice_policy``    Policy access port and posted write
``mls_slice_sweep``     Initialization sweep and operating mode
======================= =======================================================

5.2 Macro access
----------------

Each macro has one port and serves one access per cycle. A descriptor in W
reads both macros. Every other access uses a cycle in which W is empty, and
the slice empties W on purpose where an access cannot wait. The users of the
ports are given in the following table.

=================== ============ =============================================
User                Macros       Cycles used
=================== ============ =============================================
Descriptor          Both         Every cycle in which W holds a descriptor
Window miss         Cost         The two cycles emptied by the miss
Policy read         Policy       A cycle with W empty, ahead of a posted write
Posted policy write Policy       A cycle with W empty
Sweep               Both         256 cycles after reset and after BIST
March engine        Both         BIST, through the collars
=================== ============ =============================================

Requests other than the descriptor's come from registers, and the window's
wide multiplexers never drive a macro pin directly.

6 Forwarding window and feedback
================================

6.1 Window
----------

The window holds ``FWD_DEPTH`` entries, 40 in the package. Each entry has an
8-bit flow tag, a valid flag and the flow's four 16-bit cost averages. Each
tag and each 16-bit lane is loaded through its own clock gate, whose enable
is the write enable and whose test enable is ``scan_en``, so the window has
five clock gates for each entry and no hold multiplexers. The tags are compared
on two ports. The descriptor port compares the flow in W and registers the
match at R, and the cost word is selected from the registered match in the
following cycle. The feedback port compares the flow at the head of the
feedback queue and reads the entry in the same cycle.

Entries are filled in first-in, first-out order through a one-hot write
pointer. A hit changes nothing in that order. The valid flags are cleared by
reset, by the sweep and during BIST.

6.2 Feedback queue and ready
----------------------------

A feedback word enters the input register at ``f + 1`` without condition.
Words are looked up one at a time, in arrival order, from a queue of two
words behind the input register. ``fb_ready`` is loaded with 1 at an edge
only if no word is left waiting after it and no miss is being handled.
Because the top's port register lies between the two, up to two words can
still arrive after ``fb_ready`` falls, and the queue holds them. Only the
flow, link and sample fields of the word are used.

6.3 Hits
--------

A hit reads the entry's lane during its lookup and registers the old average
with the sample in the update stage. The next cycle computes
``cost + ((sample - cost) >>> 3)`` with a 17-bit signed difference and
writes the lane at the following edge. When the next lookup names the same
entry and lane, it takes the new average from the update stage instead of
the entry, which is still being written. A hit takes no macro cycle and
costs no descriptor cycle.

6.4 Misses
----------

A miss takes its flow into the entry at the write pointer, which holds the
oldest flow (the victim) when the window is full. Its steps are given in the
following table, counted from the cycle ``L`` of the lookup. ``desc_ready``
is low in cycles ``L + 1`` and ``L + 2``, so that no descriptor is accepted
at edges ``L + 2`` and ``L + 3`` and W is empty in those cycles.

=========== ================================================================
Time        Step
=========== ================================================================
cycle L     Lookup finds no entry; ``desc_ready`` and ``fb_ready`` fall
            at the next edge
cycle L+1   The victim's word and tag are read into the write-back register
edge L+2    Entry retagged with the new flow and marked pending
edge L+3    Cost macro reads the new flow
edge L+4    Cost macro writes the victim back (when the window was full);
            the read data and the sample enter the update stage
edge L+5    Entry filled with the macro word and the update; pending cleared
=========== ================================================================

The victim stays in its entry, with its tag and word, until edge ``L + 2``.
The last descriptor before the gap is accepted at ``L + 1`` and reads the
entry in cycle ``L + 2``, and the next is accepted at ``L + 4`` and reads the
macro at ``L + 5``, after the write-back at ``L + 4``. The evicted word is
therefore always visible to descriptors, either in the window or in the
macro.

Lookups pause in cycle ``L + 1``, when the victim uses the feedback read
multiplexer. A hit can be looked up in cycle ``L + 2`` and from ``L + 4`` on,
because the fill takes the update stage in cycle ``L + 4``. A word whose flow
is the pending entry waits until ``L + 5``. The next miss is looked up in
cycle ``L + 3`` at the earliest, so its macro cycles follow those of the
previous miss and never interleave with them.

6.5 Visibility of updates
-------------------------

The offsets at which an update from a feedback word transferred at ``f`` is
used by the descriptors of its flow are given in the following table. The
first two rows hold when the word finds the queue empty. The other two are
the worst cases, in which the word waits behind two misses that arrived just
before it. All four were confirmed in simulation with a descriptor of the
flow accepted in every cycle.

================================================ ============== ==============
Case                                             Last d without First d with
================================================ ============== ==============
Hit                                              f + 1          f + 2
Miss (no descriptor at f + 3 and f + 4)          f + 2          f + 5
Hit on the flow of the second of two misses      f + 7          f + 8
Third of three misses (none at f + 7 and f + 8)  f + 6          f + 9
================================================ ============== ==============

Every update is therefore used from ``f + 9`` at the latest and never
before ``f + 2``, inside the bounds of the interface document. Updates to one
flow are applied in transfer order, so a descriptor sees a prefix of them.

7 Output credit
===============

The slice counts the decisions that it has accepted and has not yet seen
released. The count rises for each descriptor in W and falls for each
``dec_release`` pulse in its input register and for each drop decision in
stage S. In each cycle the ``desc_ready`` register is loaded with 1 when the
count after the next edge, plus the descriptor that the current
``desc_ready`` may still bring, leaves room for one more within
``FIFO_DEPTH``. A ``dec_release`` pulse that is on the pin in the same
cycle counts as one more free entry. It selects between the two
comparisons, which are formed before it arrives, so the pin reaches the
register through one multiplexer.

The accounting of a saturated stream without contention is given in the
following table, for a descriptor accepted at ``d``.

=========== ==================================================================
Edge        Event
=========== ==================================================================
d + 9       Decision in the look-ahead of the top's buffer
d + 10      Decision finished, the top's release register loaded
d + 11      Release in the slice's input register
d + 12      Count decremented
=========== ==================================================================

The ready register that allows an acceptance at ``a`` is loaded at
``a - 1`` from the state of cycle ``a - 2``. The pin then shows the
releases up to edge ``a - 2``, which are those of the descriptors accepted
up to ``a - 12``. The descriptors accepted from ``a - 11`` to ``a`` are
outstanding, 12 in all, so the stream is not held back. The rule is exact.
If the releases stop after edge ``a - 2``, all 12 decisions reach the top's
buffer and fill it. Without the pin, only releases up to ``a - 3`` would be
known, the rule would have to hold back one descriptor in 13 to stay safe,
and the slice's throughput would drop to 923 per mille.

8 Policy access
===============

A request is taken from the ``cfg_*`` input registers once. ``cfg_valid``
must be seen low before the next request is taken, because it still reads
high for a cycle or two after ``cfg_done``. The timing of each access is
given in the following table.

=================== =========================================================
Access              Behaviour
=================== =========================================================
Write               Held in the posted-write register; ``cfg_done`` one edge
                    after the request reaches its input register, or after
                    the previous posted write leaves
Posted write        Written in the next cycle with W empty and no read
                    waiting; until then it is compared with the flow at R
                    and replaces the policy macro's data at F
Read                Takes the next cycle with W empty; ``cfg_done`` and
                    ``cfg_rdata`` at the second edge after it, with the
                    posted word when its flow matches
=================== =========================================================

An access that has waited 16 cycles lowers ``desc_ready`` for one cycle,
and W is empty two cycles later. A read goes ahead of a waiting posted
write, because the requester of the write has already been answered. A
read therefore completes within about 20 cycles under a saturated stream.
A posted write is used by every descriptor of its flow accepted at the
edge of its ``cfg_done`` or later.

9 Initialization and BIST
=========================

After reset and after ``bist_run`` falls, the slice writes
``{4{init_cost}}`` into every word of the cost macro and 0x0000000F into
every word of the policy macro, one address per cycle for 256 cycles. The
window, the feedback queue and the duplicate flags are cleared.
``desc_ready`` and ``fb_ready`` rise at the edge after the sweep, 258 edges
after ``rst_n`` rises and 259 edges after ``bist_run`` falls. ``busy`` is
high meanwhile.

BIST runs one March engine over both macros through their collars. The
cost macro is tested on 64 bits and the policy macro on its 32 bits.
``bist_run`` from its input register starts the engine, and lowering it
aborts the test and starts the sweep. A pass takes 2,565 cycles from
``bist_run`` to ``bist_done``. ``bist_done``,
``bist_fail`` and ``bist_signature`` come from the engine's registers.

10 Reset, busy and test
=======================

``rst_n`` is registered once more inside the slice, so its effect follows
the pin by one edge. The reset is synchronous and reaches only control
registers, valid flags, duplicate flags and output registers. Datapath
registers have no reset.

``busy`` is registered. It is high during reset, the sweep and BIST, while
any stage from W to O holds a descriptor, and while a feedback word, a miss,
a posted write or a policy read is in progress. Because it follows the
state of the previous cycle, it rises one cycle after an acceptance, so the
top must read it only after its ports have been closed for two cycles.

The clock gates are enabled by ``scan_en``. ``scan_out`` is 0 in the RTL,
because the chains are stitched after placement. ``test_mode`` is not used
in the slice.

11 Implementation figures
=========================

The slice is synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT
and SLVT cells. Its figures at ``FWD_DEPTH`` 40 are given in the following
table. Its cells and the cost of a window entry are given in the
Jacinth-MLS Specification, section 8.

=========================== ========== ==================================
Figure                      Value      Run
=========================== ========== ==================================
Registers                   5,239      rel24-01
Clock gates                 238        rel24-01
SLVT share of cells         3.9%       rel24-01, ``make check-vt``
=========================== ========== ==================================

The longest paths are the feedback lookup (queue head, tag compare, window
multiplexer and forwarding into the update stage) and the two multiplier
stages. The lookup drives a fan-out of 73 from the match vector, so it is
the first path to check after placement. If it fails, the lookup match can
be registered before the window multiplexer, at the cost of one cycle of
visibility, and section 6.5 must then be checked again.
