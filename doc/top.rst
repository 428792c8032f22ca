.. ===========================================================================
.. top.rst - microarchitecture of the top level jacinth_mls
.. ===========================================================================

==========================
jacinth_mls Top Level
==========================

1 Design
========

The top level places the four slices (``u_slice0`` to ``u_slice3``) and
holds the units that all slices share: the link state, the backlog loop,
the crossbar with its decision buffers, the duplicate tracker with its four
macros, the configuration registers behind the AHB-Lite bridge, the core
sequencer for sweeps and BIST, and the TAP. Everything except the AHB-Lite
slave and the TAP runs on ``clk_core``. The units are listed in the
following table.

====================== ==================== ==============================================
Unit                   Module               Contents
====================== ==================== ==============================================
Link state             ``mls_link_state``   Status port registers, link-up and EDCA
                                            registers, one broadcast register per slice
Backlog                ``mls_backlog``      Input registers, 20-bit backlog per link, one
                                            broadcast register per slice
Crossbar               ``mls_xbar``         Queue and look-ahead per slice, link choice,
                                            withdrawal, releases, output register per link
Duplicate tracker      ``mls_tracker``      One bank per slice (``mls_tracker_bank``),
                                            a cancel queue per link
Configuration          ``mls_cfg_regs``     Register map, counters, policy access to the
                                            slices
Core sequencer         ``mls_core_ctrl``    Sweep, port opening, BIST sequence and status
Queue                  ``mls_fifo``         FIFO with one clock gate per entry, used by
                                            the crossbar's buffers and the tracker
====================== ==================== ==============================================

The top is placed as a column on the east side of the slices. Every
interface between units is registered at its receiving end, so that only
one wire crossing of the column falls into any cycle.

2 Resets and port opening
=========================

``rst_core_n`` and ``rst_fabric_n`` each pass through a reset synchronizer
in their own domain. The synchronized core reset loads two registers at
every edge. The port register closes the descriptor, feedback and status
ports, and the reset register resets the core logic and the slices' ``rst_n``
one edge later. Every ready output is an AND of registers and never depends
on a port input. The descriptor and feedback valids that reach a slice are
gated by the same registers, so a slice never takes a word that the port
refused.

The edges after ``rst_core_n`` falls between edge 0 and edge 1 are given in
the following table.

======== ===============================================================
Edge     Event
======== ===============================================================
1        First synchronizer stage low
2        Synchronizer output low
3        Port register, reset register and slices' ``rst_n`` low, ready
         outputs low
4        Core registers reset, ``out{l}_valid`` low
======== ===============================================================

The release follows the same path. The reset register rises at edge 3
after ``rst_core_n`` rises, and the sequencer starts the sweep of the four
tracker banks at edge 4 with word 0. The slices sweep their own macros from
their reset. The last tracker word is written at edge 259, and the ports
open at the first edge at which every slice has also reported that it is
no longer busy, which is edge 260 when the slices finish in time. A fabric
reset resets the AHB-Lite slave alone.

The sequencer keeps three open signals, as given in the following table.

======================== ============================================================
Signal                   High
======================== ============================================================
``ports_open``           Out of reset, sweep and BIST (descriptor, feedback, bus)
``status_open``          Out of reset and sweep, also during BIST
``core_open``            Same register as ``ports_open``, to the AHB-Lite slave
======================== ============================================================

3 Feedback ports
================

Each feedback stream has a port register at the east edge. The ready output
is the AND of the slice's ``fb_ready``, the tracker bank's queue room and
the port registers of section 2. A word transferred at edge ``f`` is in the
port register after ``f`` and is offered to the slice in the next cycle.
The slice takes it at ``f + 1``, and when it is an acknowledged duplicate
copy its bank's queue takes it at the same edge.

Queue room is a register. It is computed at each edge from the queue's
occupancy after that edge, the word in the port register and the word being
transferred, so that a word accepted with room high always finds a free
entry one edge later.

4 Link state and backlog
========================

The link state and the backlog follow the boundary timing of the partition
document (mls_slice Partition, section 4). The stages are given in the
following table, counted from the transfer ``s`` of a status word and from
the edge ``t`` at which a decision's airtime leaves stage S.

========= ============================== ==================================
Edge      Link-up and EDCA               Backlog
========= ============================== ==================================
s         Status port register           Status port register
s + 1     Link-state register            Backlog input register (drained)
s + 2     Broadcast register per slice   Backlog register
s + 3     Slice input register           Broadcast register per slice
s + 4     ..                             Slice input register
t + 1     ..                             Backlog input register (added)
t + 2     ..                             Backlog register
t + 3     ..                             Broadcast register per slice
t + 4     ..                             Slice input register
========= ============================== ==================================

The EDCA delays of a link are passed to the slices in the order of the
status word, so ``edca_delay[l*28 + a*7 +: 7]`` holds AC_BE for ``a`` = 0,
AC_BK for 1, AC_VI for 2 and AC_VO for 3.

The input register gates each added airtime with its valid bit. For each
link it holds the drained airtime and the airtime that the crossbar
withdrew (section 5.4) as one 21-bit value, so the update cycle adds the
backlog and the four added values and subtracts that value in one 24-bit
sum. The result is clamped once to the range 0 to 2^20 - 1. The register
stands at mid-height of the column, so the longest wire from a slice and to
a broadcast register each get a whole cycle.

5 Crossbar
==========

5.1 Stages
----------

The crossbar serves the four links in the order of the interface document
(Jacinth-MLS Interface, section 4.5). Each slice has a buffer of 12
decisions, made of an eight-entry queue (``mls_fifo``) behind a four-entry
look-ahead. Every link chooses on its own at every edge, from the
look-aheads of the four slices and from its own cancel queue. The stages of
a decision accepted at ``d`` are given in the following table, for a
decision that finds its slice's queue empty and meets no contention.

========= ============================================================
Edge      Event
========= ============================================================
d + 8     Decision written into the slice's queue, or registered as a
          drop
d + 9     Decision moved into the first free place of the look-ahead
d + 10    Copies loaded into the output registers, release register
          loaded
d + 11    East transfer, finished entry removed from the look-ahead
========= ============================================================

The queue takes the decision straight from the slice's decision register,
so it also serves as the crossbar's input register. Its head is
visible in the cycle after the write, and a decision passes an empty queue
in that one cycle. The two copies of a duplicate can be loaded at different
edges, and the entry stays in the look-ahead until both have been loaded or
withdrawn.

5.2 Buffers
-----------

A queue entry holds the decision without its restart bit, which only the
tracker reads (section 6.4), and with its kind reduced to the duplicate bit
(111 bits). A drop enters no queue. Each queue entry has its own clock
gate, enabled by the write. The queue's eight-way read multiplexer feeds
only the look-ahead, so the link choice starts at flops.

A look-ahead place holds the same 111 bits behind a clock gate of its own,
and three state bits beside them (valid, first pending and second pending).
A pending bit is 1 while the copy for that link has been neither loaded nor
withdrawn. The valid entries always stand in the first places, the oldest
in place 0. At each edge the look-ahead of a slice is updated in three
steps:

1. Every copy that is loaded or withdrawn at this edge clears its pending
   bit.
2. The oldest entry whose pending bits were both 0 before this edge leaves,
   and the entries behind it move up one place, taking this edge's clears
   with them.
3. When the queue holds a decision and the last place is free after step 2,
   the queue's head moves into the first free place and the queue pops. It
   enters with its first pending bit set and its second pending bit equal
   to its duplicate bit.

The removal looks at the registered pending bits only, so an entry leaves
one edge after it finishes at the earliest. At most one entry leaves and
one enters at each edge. A place's data is clocked only when an entry moves
into it or is filled from the queue.

5.3 Link selection
------------------

An entry holds a copy for link ``l`` when its first link is ``l`` and its
first pending bit is set, or its second link is ``l`` and its second
pending bit is set. The oldest such entry of a slice's look-ahead is the
slice's candidate for ``l``, and the slice asks for ``l`` when it has one.
Each link then chooses one of the following:

- A cancel, when its cancel queue holds one and either the link's cancel
  turn is set, ``out{l}_stop`` was high at the previous edge, or no slice
  asks for the link.
- Otherwise a copy, when a slice asks for the link and ``out{l}_stop`` was
  low at the previous edge. The copy is the candidate of the first slice
  that asks, in increasing index modulo 4 from the link's next slice.

The choice is loaded only when the link's output register is free, which
is when it is empty or its word is transferred at that edge. Loading a
cancel clears the cancel turn. Loading a copy sets it, and the next slice
becomes the one after the slice whose copy was loaded. Cancels and copies
therefore alternate on a link when both wait, and a link that is not free
keeps its turn and its next slice.

The registers that the order depends on are given in the following table
with their values after reset.

======================== ======= ==================================================
Register                 Reset   Meaning
======================== ======= ==================================================
Valid, slice k place i   0       The look-ahead place holds an entry
First pending            0       The copy for the entry's first link waits
Second pending           0       The copy for the second link of a duplicate waits
Next slice, link l       0       Slice that heads the link's round-robin order
Cancel turn, link l      1       1 when the link's turn is with cancels
Stop, link l             ..      ``out{l}_stop`` sampled at the previous edge
======================== ======= ==================================================

Each link's word is an AND-OR of the 16 look-ahead entries by the link's
one-hot source, so it is 0 when nothing is loaded. A copy word takes the
slice index from the link's choice, the partner link of a duplicate as the
exclusive OR of the entry's two links with ``l``, and the airtime of
whichever of the entry's links is ``l``. A cancel word takes the slice,
flow and sequence number from the head of the cancel queue. The fields are
those of the output word (Jacinth-MLS Interface, section 3.2), and the
reserved bits [103:92] are tied to 0 at the port.

The choice and the word are formed as if every output register were free.
Each output register is clocked through a clock gate whenever its link is
free and takes the word, so the late ready input never drives its 92 data
inputs (section 5.6).

5.4 Withdrawal
--------------

A cancel carries its slice, flow and sequence number. Each link first
selects the four look-ahead entries of the cancel's slice by the slice
index and then compares flow and sequence number (20 bits) with each of
them, so the top needs four compares per link instead of 16. When the
cancel is loaded, the oldest of those entries that holds a copy for the
link and matches is withdrawn. Its pending bit for the link is cleared as
if the copy had been loaded. The cancel word is loaded whether or not a
copy matched.

A link never loads a copy and a cancel at the same edge, so the airtime
multiplexer of the copy word also selects the withdrawn copy's airtime,
which is masked from the cancel word. The withdrawn airtime register of
link ``l`` takes it in every cycle in which the link chooses a cancel. Its
valid bit is set at the edge at which the cancel is loaded and a copy
matched. Only the valid bit waits for the output register to be free, to
keep the late ready off the 20-bit airtime.

A withdrawn copy never reaches its link, so the link never reports it as
drained. The backlog unit adds the withdrawn airtime to the drained airtime
of the same link in its input register (section 4). A copy withdrawn at
edge ``w`` is therefore taken off the backlog at ``w + 2`` and reaches the
slices' input registers at ``w + 4``, in step with a status word
transferred at ``w``.

5.5 Releases
------------

An entry finishes at the edge at which its last pending bit is cleared,
and its decision counts against the slice's 12 until that edge
(Jacinth-MLS Specification, section 3.2). The release pin carries one
release per edge, so when several decisions of a slice finish at one edge,
the others are released at the following edges. Without contention a
decision is released at ``d + 10`` and the slice counts the release at
``d + 12`` (mls_slice Partition, section 7).

A count of the finished, unreleased decisions that is updated at each edge
would put the late ready in front of an adder, because the clears decide
which entries finish. The count is therefore kept one edge behind, in the
registers of each slice given in the following table.

============ ===== ======= ==========================================================
Register     Bits  Reset   Meaning
============ ===== ======= ==========================================================
Finished     4     0       Places whose entry finished at the last edge
Waiting      3     0       Finished decisions not yet released, one edge late
Release      1     0       ``dec_release`` to the slice
============ ===== ======= ==========================================================

In each cycle, waiting plus the finished bits, less the release made at the
last edge, gives the decisions that are finished and not released after
the last edge. At the next edge waiting takes that count, finished takes
the entries that finish at that edge, and release is set when the count is
above 0 or an entry finishes. The ready therefore reaches the release
register through one OR of the finishing entries and never reaches the
adder. The count never exceeds four. The look-ahead removes finished
entries one per edge as the pin releases them, so every finished decision
that is not yet released is matched by a finished entry still in the
look-ahead.

5.6 Late ready paths
--------------------

``out{l}_ready`` arrives 500 ps after the clock (Jacinth-MLS Constraints,
section 3) and decides only whether link ``l`` is free. The registers that
it reaches are given in the following table.

============================================ ===================================================
Register                                     Path from ``out{l}_ready``
============================================ ===================================================
Clock gate of link ``l``'s output register   Enable
``out{l}_valid``                             Load or hold
Cancel turn and next slice of link ``l``     Load enables
Withdrawn airtime valid of link ``l``        Cancel loaded
Cancel queue of link ``l`` in the tracker    Pop, into the read pointer and the count
``cancel_sent`` of link ``l``                Cancel transferred, counted in CANCEL_COUNT
Pending bits of every slice                  Clears, then the removal's shift multiplexer
Finished and release of every slice          Finishing entries
============================================ ===================================================

The candidates, the choice, the withdrawal compare, the word and airtime
multiplexers, the look-ahead's valid bits and data, the queues' pops and
the release adder are formed from registers alone. In the synthesized
netlist the ready paths with the least slack end at the release, finished
and pending registers. The crossbar's longest paths run from the head of a
cancel queue through the withdrawal compare and the airtime multiplexer to
the withdrawn airtime register.

5.7 Size
--------

The top's own logic synthesized from the release 2.0 RTL has 31,439 cells,
within the specification's limit of 32,000 cells. The synthesized top of
release 2.4 holds 9,364 own registers.
The crossbar's register bits, counted from the RTL, are given in the
following table.

=================================== ===========
Registers                           Bits
=================================== ===========
Drop registers                      4
Buffer entries                      5,328
Look-ahead state                    48
Queue pointers and counts           40
Output registers with valid bits    372
Turns, next slices and stops        16
Withdrawn airtime with valid bits   84
Release count and release pins      32
Cancel sent                         4
Total                               5,928
=================================== ===========

The buffers keep 5,328 bits, 3,552 in the queues and 1,776 in the
look-aheads. Beside its registers the crossbar holds the look-ahead's
decode, removal and fill, the 16-input word and airtime multiplexers of
each link, the withdrawal compares and the release count. The netlist is
not broken down by unit, so the share of each is not measured.

6 Duplicate tracker
===================

6.1 Banks
---------

Each slice has a bank (``fakeram_256x64`` behind ``mls_sram_256x64``)
indexed by flow. The word holds the base sequence number in bits [11:0] and
the map in bits [63:12], where bit ``12 + i`` stands for ``base + i``. The
report of every duplicate copy, acknowledged or failed, waits in the bank's
four-entry queue and is served in two consecutive slots. The edges of an
acknowledgment are given in the following table.

========= ============================================================
Edge      Event
========= ============================================================
f         Feedback word in the port register
f + 1     Acknowledgment written into the bank's queue
r         Read issued, with a place reserved in the partner's cancel queue
r + 1     New word written, cancel and late events registered in the bank
r + 2     Cancel written into the partner link's cancel queue
========= ============================================================

Without waiting, ``r`` is ``f + 2`` and the cancel can be loaded into the
output register at ``f + 5`` and transferred at ``f + 6``. The next read of
the same bank can be issued at ``r + 2``, so a bank serves one
report every two cycles. A failed copy is read at ``r = f + 2`` at the
earliest as well, with no place reserved, and its write moves the window
ahead without setting a bit, so it registers no cancel and no late event.
A restart of a flow's word takes the write slot without a read (section
6.4).

6.2 Read-modify-write
---------------------

The write slot takes the stored word from the macro and writes the new word
at the next edge, so the read data, the update and the macro's write setup
share one cycle. The budget is given in the following table, with the SRAM
figures of the plan for the slow corner (estimates, not from the macro's
timing views).

=============================== ==========
Item                            ps
=============================== ==========
Clock period                    1111
Macro read data                 305
Macro write setup               70
Clock uncertainty               33
Left for the update             703
=============================== ==========

The update is arranged so that little logic follows the read data. Both
``seq`` and ``seq - 51`` are formed in the read slot, together with their
upper six bits less one. In the write slot each difference from the stored
base is split at bit 6. The low halves are 6-bit subtractions, and the upper
halves are compared or subtracted for either borrow and then selected by
it. The map is shifted by the low half of the second difference in six
stages, from the least significant bit of the amount up, and the bit is
set from the low half of the first. The window tests (offset below 52,
offset behind, shift below 64) come from the upper halves in parallel with
the shifter.

6.3 Cancel queues
-----------------

Each link has a four-entry cancel queue. An acknowledgment at the head of a
bank's queue asks for a place in its partner link's cancel queue, and the
four banks are granted in round-robin order per link. A place is granted
only while the queue's occupancy plus the cancels already decided and in a
write slot for that link is below four, so a decided cancel never waits.
An acknowledgment that has nothing to cancel releases its place at its
write edge. A failed copy at the head asks for no place and is read
without a turn. The round robin moves on only when the granted bank reads, so a
bank that is granted while it holds for a restart (section 6.4) keeps its
turn.

6.4 Restarts
------------

The top takes the restart bit (bit 112) of each slice's decision word beside
the crossbar's queue, together with the flow and sequence number. The bank
loads the flow and ``seq - 51`` into its write slot at the edge at which the
crossbar's queue takes the decision, without a read, and writes the word at
the next edge, as given in the following table for a duplicate accepted at
``d``.

========= ============================================================
Edge      Event
========= ============================================================
d + 8     Restart loaded into the bank's write slot
d + 9     Word written with base ``seq - 51`` and an empty map
========= ============================================================

The restart's write passes the write slot's multiplexer as an ahead word
whose shifted map and top bit are forced to 0. It queues no cancel, counts
no late event and takes no place in a cancel queue. The bank issues no read
in the cycle in which a restart arrives or in the restart's write slot. An
acknowledgment read one edge before the restart arrives writes its word
first, and the restart then overwrites it. A restart thus holds its bank for
at most two cycles and always precedes the acknowledgments of its own
duplicate.

7 Configuration
===============

The AHB-Lite slave runs on ``clk_fabric`` and passes each access through
the bridge to ``mls_cfg_regs``. The register block answers a register
access one edge after it sees the request, and passes a policy access to
the slice named by address bits [11:10] with the flow from bits [9:2]. An
unaligned or unmapped address, or any access while ``ports_open`` is low,
is answered with an error. After an answer the block waits until the bridge
lowers its request before it takes the next one.

The counters and their events are given in the following table. A write to
a counter clears it, and events of the same cycle are then lost.

================ ================================================================
Counter          Event
================ ================================================================
DROP_COUNT       A drop decision is registered by the crossbar
LATE_COUNT       A bank's write slot finds the sequence number behind the window
CANCEL_COUNT     A cancel word is transferred on an output stream
================ ================================================================

Each event is registered beside its source and again in the register block,
so a counter includes an event at most three edges after it.

8 BIST sequence
===============

``bist_run`` from the TAP reaches the core through a synchronizer. A rise
of it is remembered, and the sequencer starts BIST from the open state. A
run bit that is already set when the core leaves reset does not start BIST.
The states are given in the following table.

========= ======================================================================
State     Action
========= ======================================================================
SWEEP     Tracker banks written with 0 for 256 cycles
SETTLE    Wait until no slice is busy, then open the ports
RUN       Ports open
DRAIN     Ports closed and status cleared, until every queue of the top and
          every slice has been empty for eight cycles
TEST      Run high to the slices' engines and to the top's engine over the
          four tracker banks, until all five are done
SIGN      Fail bits latched, signature register cleared and stepped with
          slices 0 to 3 and the top's engine, signature and done latched
========= ======================================================================

After SIGN the run signals fall, the slices sweep their own macros and the
sequencer returns to SWEEP. A fall of the synchronized run bit in TEST or
SIGN aborts the sequence, clears the status and returns to SWEEP. A fall in
DRAIN lets the drain finish, and the sequencer then passes through TEST for
one cycle and aborts there, so that the slices take a one-cycle run and
sweep their macros as well. The top's sweep starts one cycle after the
return to SWEEP, once the engine has released the tracker banks.
The drain takes the crossbar's drop registers, queues, look-aheads and
output registers, the bank queues, write slots, cancel queues, feedback
port registers and any policy access in flight into account.

The status bits are given in the following table.

================ ==================================================================
Bits             Source
================ ==================================================================
fail[0], [1]     Slice 0 cost and policy macros
fail[2] to [7]   Slices 1 to 3, cost then policy
fail[8] to [11]  Tracker banks 0 to 3
signature        Signature register after the five steps
done             Set with the signature, cleared at the next start, an abort or a
                 core reset
================ ==================================================================

9 Scan and clock gates
======================

The top's chains pass through the slices' chains in the order given in the
following table. The top's own flops are stitched into the chains after
placement.

============= ============================================
Top chain     Partition chains
============= ============================================
0             Slice 0 chains 0, 1, 2
1             Slice 0 chains 3, 4, 5
2             Slice 1 chains 0, 1, 2
3             Slice 1 chains 3, 4, 5
4             Slice 2 chains 0, 1, 2
5             Slice 2 chains 3, 4, 5
6             Slice 3 chains 0, 1, 2
7             Slice 3 chains 3, 4, 5
============= ============================================

Every clock gate of the top is an ``mls_clock_gate`` with ``scan_en`` on
its test enable, and the slices receive ``scan_en`` and ``test_mode``. Only
synchronous resets are used outside the TAP, and the reset synchronizers
pass their input through in ``test_mode``.
