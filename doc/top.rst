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
the crossbar with its output FIFOs, the duplicate tracker with its four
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
Crossbar               ``mls_xbar``         Input register and 12-entry FIFO per slice,
                                            allocation, output register per link
Duplicate tracker      ``mls_tracker``      One bank per slice (``mls_tracker_bank``),
                                            a cancel queue per link
Configuration          ``mls_cfg_regs``     Register map, counters, policy access to the
                                            slices
Core sequencer         ``mls_core_ctrl``    Sweep, port opening, BIST sequence and status
Queue                  ``mls_fifo``         FIFO with one clock gate per entry, used by
                                            the crossbar and the tracker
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

The input register gates each added airtime with its valid bit, so the
update cycle adds the backlog and the four added values and subtracts the
drained value in one 24-bit sum. The result is clamped once to the range 0
to 2^20 - 1. The register stands at mid-height of the column, so the
longest wire from a slice and to a broadcast register each get a whole
cycle.

5 Crossbar
==========

5.1 Stages
----------

The crossbar follows the order of the interface document (Jacinth-MLS
Interface, section 4.5). Its stages are given in the following table.

========= ============================================================
Edge      Event
========= ============================================================
d + 8     Decision in the input register beside the slice
d + 9     Decision written into the slice's FIFO, or counted as a drop
d + 10    Output register loaded
d + 11    East transfer
========= ============================================================

A FIFO entry holds the decision without its kind, which is reduced to the
duplicate bit (111 bits). The FIFO head is visible in the cycle after the
write, so an empty FIFO costs no cycle. Each entry has its own clock gate,
enabled by the write. The duplicate bit and the two links of the head are
also kept in a register beside the FIFO, so the allocation starts at flops
and not behind the 12-way read multiplexer.

5.2 Allocation
--------------

The allocation depends on the free links, and a link is free when its
output register is empty or ``out{l}_ready`` is high. The ready inputs
arrive late in the cycle, so the allocation is evaluated for all 16 sets of
free links (``mls_xbar_arbiter``) from registers alone, and the ready inputs
select one outcome. The output words of every FIFO head for every link are
formed in parallel. Each output register is clocked through a clock gate
whenever its link is free and takes the selected word, which is 0 when
nothing is loaded, so a ready input never drives the 104 data inputs.

The registers that the order depends on are given in the following table
with their values after reset.

==================== ======= ==================================================
Register             Reset   Meaning
==================== ======= ==================================================
Slice turn           0       Slice that heads the priority order
Cancel turn, link l  1       1 when the link's turn is with cancels
Stop, link l         ..      ``out{l}_stop`` sampled at the previous edge
==================== ======= ==================================================

The turn moves to the next slice in every cycle in which the slice that
holds it has no head or has its head granted, including cycles without
traffic.

A release pulse goes to a slice at the edge after its FIFO head is loaded
into the output registers, one pulse for each single or duplicate decision.

6 Duplicate tracker
===================

6.1 Banks
---------

Each slice has a bank (``fakeram_256x64`` behind ``mls_sram_256x64``)
indexed by flow. The word holds the base sequence number in bits [11:0] and
the map in bits [63:12], where bit ``12 + i`` stands for ``base + i``. An
acknowledgment waits in the bank's four-entry queue and is served in two
consecutive slots, as given in the following table.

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
acknowledgment every two cycles.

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
write edge.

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
DROP_COUNT       A drop decision leaves an input register of the crossbar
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
sequencer returns to SWEEP. A fall of the synchronized run bit in DRAIN,
TEST or SIGN aborts the sequence, clears the status and returns to SWEEP.
The drain takes the top's input registers, FIFOs, output registers, bank
queues, write slots, cancel queues, feedback port registers and any policy
access in flight into account.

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
