.. ===========================================================================
.. scan.rst - scan chains and tester protocol of both levels
.. ===========================================================================

============================
Jacinth-MLS Scan Protocol
============================

1 Design
========

Scan is full and uses mux-D scan flip-flops. Every flop with a scan twin of
its polarity is an SDFH cell whose ``SE`` pin is driven by ``scan_en``. The
twin has only a ``QN`` output and each ``SI`` takes the previous flop's
``QN``, so the data inverts at every stage. The partition ``mls_slice`` is
stitched once, when it is hardened, into 6 chains, and all four copies keep
that order. The top ``jacinth_mls`` has 8 chains, each of which passes
through three chains of one slice and then a band of the top's own flops,
so the eight ``scan_in[i]`` to ``scan_out[i]`` pairs reach every scan flop
of the block.

The chain figures in this document are those of release 2.4's routed
netlists (``build/mls_slice/final.v`` and ``build/jacinth_mls/final.v`` of
release run rel24-01) as traced by ``scripts/check_chains.py --table``,
which counts the scan flops, lockups and inverters on each chain. Chains are
stitched by placement, so the chain order of a layout of another release
is traced in the same way from its own netlists. The counts are given in
the following table.

================ ====== ========== ============== ==============
Level            Chains Scan flops Chain length   Lockup latches
================ ====== ========== ============== ==============
mls_slice        6      5,239      873 or 874     6
jacinth_mls, own 8      9,296      1,162          1
Block            8      30,252     3,781 or 3,782 25
================ ====== ========== ============== ==============

Every scan flop of both levels is on a chain. The TAP flops, the
synchronizer stages and the spare flops are plain flops that stay off the
chains (section 6), and the trace does not count them.

2 Test Pins
===========

The scan pins of both levels are given in the following table. They stand on
the south edge of each level, where the DEF of the hand-off places them.

============= ============ ============ ================================================================
Pin           Top          Slice        Use
============= ============ ============ ================================================================
``scan_en``   input        input        1 selects ``SI`` at every scan flop and enables every clock gate
``test_mode`` input        input        1 bypasses the two reset synchronizers (unread in the slice)
``scan_in``   input [7:0]  input [5:0]  Chain inputs
``scan_out``  output [7:0] output [5:0] Chain outputs
============= ============ ============ ================================================================

3 Pin Settings
==============

Scan test runs the block in its shift and capture modes, which the
constraints time (Jacinth-MLS Constraints, section 2). The settings that a
tester applies in each are given in the following table.

================================ ============================== ================================
Pin                              Shift                          Capture
================================ ============================== ================================
``scan_en``                      1                              0
``test_mode``                    1                              1
``clk_core``, ``clk_fabric``     The 100 MHz test clock on both At-speed pulses (section 5)
``rst_core_n``, ``rst_fabric_n`` 1                              Pattern data
``trst_n``                       0                              0
``tck``                          0                              0
``tms``                          1                              1
``tdi``                          0                              0
Other inputs                     Constant                       Pattern data
``scan_out``                     Strobed every cycle            Not strobed
Other outputs                    Not strobed                    Strobed after the capture pulses
================================ ============================== ================================

``trst_n`` is held low for the whole test. It keeps the TAP in
Test-Logic-Reset with the BIST run bit cleared, so no capture can start
BIST. ``tms`` stays high so that the TAP does not leave Test-Logic-Reset
when ``trst_n`` is released after the test. Inputs that a pattern does not
use are held at a constant value, and the flush of run scan-handoff held
them low.

``scan_en`` and ``test_mode`` are held by case analysis in every sign-off
mode, so their own delays are not timed. They must change only while both
clocks are stopped low, and at least one shift period (10 ns) must pass
between a change of ``scan_en`` and the next clock edge. Layout timed
``scan_en`` with 10% of the core period, so its buffer tree settles well
within that time.

4 Shift
=======

In shift the SoC drives ``clk_core`` and ``clk_fabric`` from its one
100 MHz test clock, with the same edge at both pins. The block has no clock
mux, and its clk_fabric root is delayed inside the block so that both
clocks reach their registers together. Every scan flop shifts at the rising
edge, and the clock gates pass the clock because their ``SE`` pins follow
``scan_en``. One shift cycle is given in the following table.

=============================== =====================================
Event                           Time from the rising edge at the pins
=============================== =====================================
Rising edge, every chain shifts 0
``scan_in`` may change          1 to 4 ns
Falling edge                    5 ns
``scan_out`` strobed            7 to 10 ns
=============================== =====================================

The constraints give ``scan_in``, ``scan_out`` and the two resets 40% of
the 10 ns period (4 ns) in shift, counted from the mean clock arrival at
the block's registers, with a minimum delay of 0. That arrival is 0.351 ns
on clk_core and 0.371 ns on clk_fabric at SS (the block's means in
``make check-arrivals``), so the times of the table keep
both budgets for any arrival below 1 ns.

A load or unload of the whole block takes 3,782 shift cycles, or 37.82 us.
Chains 0, 2, 4 and 6 are one flop shorter than chains 1, 3, 5 and 7, so
their first bit of each load is a pad bit that no flop keeps. The unload of
one pattern overlaps the load of the next.

Positions are counted from ``scan_in``, position 1 being the flop that
``scan_in`` feeds. On a chain of length L the following rules hold.

* After L shift edges the flop at position p holds the bit that was applied
  before edge L - p + 1, inverted p - 1 times.
* Before shift edge k + 1 of an unload (k from 0), ``scan_out`` shows the
  captured value of position L - k, inverted k + 1 times.
* A bit applied at ``scan_in`` appears at ``scan_out`` L cycles later,
  inverted when L is odd.

Lockup latches and buffers add neither a stage nor an inversion. Chains 1
and 3 of the slice each pass two inverters and chain 4 passes six, and
every top chain passes at least one of those three slice chains. Each count
is even, so a chain inverts when its length is odd. The trace does not give
the links that these inverters sit on or whether they are hold repair. The
first rule therefore holds on those slice chains, and on the top chains
through them, only if every link passes an even number of them, which was
not checked.

5 Capture
=========

Capture runs at speed with ``scan_en`` low. The capture mode times
clk_core at 1.111 ns and clk_fabric at 2.222 ns, each with 50% duty, and
takes the two clocks as asynchronous. The paths between them are bounded
to one core period with no hold check, so a capture must not pulse both
clocks. Each capture takes the following steps.

1. Stop both clocks low after the last shift edge.
2. Lower ``scan_en`` and wait at least 10 ns.
3. Apply the pattern's values to the inputs and to ``rst_core_n`` and
   ``rst_fabric_n``, which reach the logic directly in ``test_mode``.
4. Pulse one clock twice, launch and capture, one functional period apart
   (1.111 ns on clk_core or 2.222 ns on clk_fabric), with the other clock
   held low. A pattern for stuck-at faults may use one pulse at any slower
   rate.
5. Strobe the outputs that the pattern observes, with the clocks stopped
   low.
6. Raise ``scan_en``, wait at least 10 ns and start the next shift.

The inputs and resets change only while the clocks are stopped. Their
budgets in capture are 10% of the period of their clock, and the stream
and bus inputs keep their functional budgets (Jacinth-MLS Integration
Notes, section 4). With the other clock stopped, every path between the two
clocks carries a value that stays still through the capture, so the
untimed crossings cannot corrupt it.

6 Elements Off the Chains
=========================

The elements that are not on a chain, and their state during scan test,
are given in the following table.

========================= =================== ========== ==================================================
Element                   Count               Clock      State in scan test
========================= =================== ========== ==================================================
TAP flops (DFFASRHQNx1)   54                  tck        Cleared by ``trst_n``, Test-Logic-Reset, run bit 0
``u_core_reset.u_sync``   2                   clk_core   Bypassed by ``test_mode``
``u_fabric_reset.u_sync`` 2                   clk_fabric Bypassed by ``test_mode``
``u_bridge.u_req_sync``   2                   clk_core   Unknown
``u_ahb.u_ack_sync``      2                   clk_fabric Unknown
``u_ahb.u_open_sync``     2                   clk_fabric Unknown
``u_bist_sync``           2                   clk_core   0 from the second edge, since the run bit is 0
``u_tap.u_done_sync``     2                   tck        Unknown, since ``tck`` does not run
Clock gates (ICGx1)       238 a slice, 88 top clk_core   Enabled in shift, functional enable in capture
SRAM macros               12                  clk_core   Not on a chain, no bypass
Spare flops (DFFHQNx1)    20 a slice, 56 top  clk_core   D tied low, output open; hold 0 after one edge
========================= =================== ========== ==================================================

The spare flops (Jacinth-MLS Floorplan and Scan Plan, section 6.2) sit on
the clock tree with their D input tied low and drive nothing, so they hold
0 from the first edge and take no part in a pattern. Each clock gate holds
its functional enable from the scan flops in capture, so a gated register
captures only where the loaded state enables it. The six flops of the
bridge's three synchronizers are plain flops that are clocked in shift. An
ATPG model must take them as unknown, because hold into their first stages
is not checked in shift. The 12 SRAM macros (two in each slice, four at the
top) are not bypassed, so their read data is unknown unless a pattern
writes the word first. Their enables come from flops that change
in shift, so their contents are lost in scan test, and a core reset with
its initialization sweep must follow before the block steers again.

7 Chains of the Slice
=====================

The slice's flops are cut into six vertical strips of equal count by their
placement, one strip for each chain. A chain runs north on the west half of
its strip and back south on the east half, from ``scan_in[i]`` to a lockup
latch ``scan_lockup_i`` and a buffer that drives ``scan_out[i]``. The flops
behind one clock gate are kept together, at the place of the first of them
(Jacinth-MLS Floorplan and Scan Plan, section 8). The chains of the routed
slice are given in the following table. A chain inverts when its length
plus its inverter count is odd.

===== ====== ========= ======= ========================================================== ========================================================== =======================
Chain Length Inverters Inverts First flop (position 1)                                    Last flop                                                  Lockup
===== ====== ========= ======= ========================================================== ========================================================== =======================
0     873    0         yes     ``u_predict.m2_handle[7]$_DFF_P_``                         ``u_window.g_entry[10].g_lane[2].lane_stored[15]$_DFF_P_`` ``scan_lockup_0`` DLLx1
1     873    2         yes     ``u_window.g_entry[17].g_lane[2].lane_stored[7]$_DFF_P_``  ``f_cost[47]$_DFF_P_``                                     ``scan_lockup_1`` DLLx1
2     873    0         yes     ``u_window.g_entry[15].g_lane[2].lane_stored[4]$_DFF_P_``  ``u_window.g_entry[19].g_lane[1].lane_stored[3]$_DFF_P_``  ``scan_lockup_2`` DLLx1
3     873    2         yes     ``u_window.g_entry[12].g_lane[1].lane_stored[14]$_DFF_P_`` ``u_feedback.update_sample[0]$_DFF_P_``                    ``scan_lockup_3`` DLLx2
4     873    6         yes     ``u_window.g_entry[32].g_lane[1].lane_stored[6]$_DFF_P_``  ``u_march.u_psa.state[12]$_DFFE_PP_``                      ``scan_lockup_4`` DLLx2
5     874    0         no      ``u_policy_port.posted_data[15]$_DFF_P_``                  ``cfg_wdata_q[7]$_DFF_P_``                                 ``scan_lockup_5`` DLLx2
===== ====== ========= ======= ========================================================== ========================================================== =======================

The lockups and last flops of chains 0 and 2 are clocked by the slice's
``clk`` through a clock gate, and those of chains 1, 3, 4 and 5 by ``clk``
directly. The trace does not say whether a lockup and its last flop share
one gate. Chains 1 and 3 pass two inverters each, chain 4 passes six and the
other slice chains pass none (section 4).

8 Chains of the Top
===================

Top chain i runs from ``scan_in[i]`` through chains 3(i mod 2) to
3(i mod 2) + 2 of slice i / 2 (rounded down), each slice chain's
``scan_out`` feeding the next one's ``scan_in`` in the same copy. It then
runs through a band of the top's own flops beside that slice, with the
flops behind one clock gate kept together, and ends on ``scan_out[i]``. The
partition chains take positions 1 to 873, 874 to 1,746 and 1,747 to 2,619
of an even top chain. On an odd one the third runs to 2,620, because slice
chain 5 holds one flop more. A slice flop's position in a top chain is
therefore its position in its slice chain plus 0, 873 or 1,746. The first
flop of top chain i is the first flop of its first partition chain. The
chains of the routed top are given in the following table.

===== ================ =========== ====== ======= ================================================================ =======================================================
Chain Partition chains Own flops   Length Inverts First own flop                                                   Last flop
===== ================ =========== ====== ======= ================================================================ =======================================================
0     u_slice0 0, 1, 2 2,620-3,781 3,781  yes     ``u_xbar.g_queue[0].u_fifo.g_entry[2].stored[90]$_DFF_P_``       ``u_backlog.added[7]$_DFF_P_``
1     u_slice0 3, 4, 5 2,621-3,782 3,782  no      ``u_tracker.g_cancel[0].u_queue.g_entry[1].stored[10]$_DFF_P_``  ``fb_port_used[44]$_DFFE_PP_``
2     u_slice1 0, 1, 2 2,620-3,781 3,781  yes     ``u_link_state.slice_edca[74]$_DFF_P_``                          ``u_xbar.withdrawn_time[16]$_DFFE_PP_``
3     u_slice1 3, 4, 5 2,621-3,782 3,782  no      ``u_backlog.slice_backlog[62]$_DFF_P_``                          ``u_backlog.added[296]$_DFF_P_``
4     u_slice2 0, 1, 2 2,620-3,781 3,781  yes     ``u_link_state.port_data[96]$_DFFE_PP_``                         ``u_backlog.slice_backlog[256]$_DFF_P_``
5     u_slice2 3, 4, 5 2,621-3,782 3,782  no      ``u_backlog.slice_backlog[254]$_DFF_P_``                         ``u_link_state.slice_edca[306]$_DFF_P_``
6     u_slice3 0, 1, 2 2,620-3,781 3,781  yes     ``u_xbar.g_lookahead[1].g_entry[1].stored_decision[49]$_DFF_P_`` ``u_tracker.g_bank[3].u_bank.update_flow[2]$_DFFE_PP_``
7     u_slice3 3, 4, 5 2,621-3,782 3,782  no      ``u_ahb.req_addr[12]$_DFFE_PP_``                                 ``u_link_state.slice_edca[401]$_DFF_P_``
===== ================ =========== ====== ======= ================================================================ =======================================================

Every slice copy stands in R0 at the same offsets from its scan pins, and
the top joins a copy's chains only to each other and to the band beside
that copy. The lockup on every slice ``scan_out`` holds the last slice
flop's value through the high phase of the shift clock, so the next element
takes the right bit at the shared edge whatever the copy's clock arrival
within that half period. One set of slice positions therefore serves all
four copies. The top adds no inverter of its own to any chain.

Only chain 7 holds clk_fabric flops, because the fabric logic stands beside
the AHB-Lite pins at the north end of the column. They come first in its
own part, ahead of its clk_core flops. Its order is given in the following
table.

============== ======================================================================================= ========= ==========
Positions      Element                                                                                 Cell      Clock
============== ======================================================================================= ========= ==========
1 to 873       ``u_slice3`` chain 3, then its ``scan_lockup_3``                                        mls_slice clk_core
874 to 1,746   ``u_slice3`` chain 4, then its ``scan_lockup_4``                                        mls_slice clk_core
1,747 to 2,620 ``u_slice3`` chain 5, then its ``scan_lockup_5``                                        mls_slice clk_core
2,621 to 2,724 104 own flops, ``u_ahb.req_addr[12]$_DFFE_PP_`` to ``u_ahb.req_wdata[28]$_DFFE_PP_``    SDFH      clk_fabric
after 2,724    ``scan_lockup_7_0``                                                                     DLLx1     clk_fabric
2,725 to 3,782 1,058 own flops, ``slice_rst_n[3]$_DFF_P_`` to ``u_link_state.slice_edca[401]$_DFF_P_`` SDFH      clk_core
============== ======================================================================================= ========= ==========

The chain passes from clk_core to clk_fabric at the lockup on the slice's
``scan_out[5]`` and back at ``scan_lockup_7_0``. A lockup is open while its
clock is low, so it holds the last flop's value through the high phase and
the next element takes the value from before the shared rising edge. Every
chain ends on a clk_core flop, since the scan outputs are timed against
clk_core. The trace gives the cell of the end flops of each run only, and
those are SDFHx1.

9 Checks
========

The chains are traced, counted and balanced by ``make check-chains`` and
flushed in a four-state simulation by ``make check-scan``, at the slice
alone and through the whole block. The netlists of section 1 pass both,
with every chain within 110% of its level's mean. The Jacinth-MLS Own
Checks document describes the checks and their limits (section 13 gives
their results).
