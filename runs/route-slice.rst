.. ===========================================================================
.. route-slice.rst - slice clock tree, routing and sign-off
.. ===========================================================================

=======================================
route-slice: Slice from Tree to GDS
=======================================

1 Setup
=======

The slice was placed again with both corners loaded (place-slice-03 to 05),
given the clock tree of the clocking document, repaired at SS and FF with
5 ps of setup and 10 ps of hold in hand, routed on M2 to M6, filled and
streamed. Each layout from placement to GDS took 36 to 44 s on four
threads, in under 0.9 GB.

2 Runs
======

Five layouts decided the floorplan details, as the following table gives.

=============== ============ ========= ===========================================
Run             Setup (ps)   Markers   Cause and change
=============== ============ ========= ===========================================
route-slice-01  (tree only)  stopped   six west pins on M6 beside strap ends,
                                       DRT-0073; side pins now keep off the
                                       rows of the M6 strap pairs
route-slice-02  +33.6        324       M1 and M2 rails ending 10 nm from the
                                       policy macro, whose east edge lies off
                                       the site grid; packed south test pins
route-slice-03  +34.5        55        M4 pins at the cost macro's east edge
                                       shut in by the vias of an M5 strap pair
                                       that straddled the edge
route-slice-04  +50.3        0         M5 straps moved to an offset of 2.0 um;
                                       first whole sign-off (slice-01)
route-slice-05  +72.1        0         M5 pitch 4.32 um and port buffers on
                                       the scan outputs (slice-02)
=============== ============ ========= ===========================================

In route-slice-02 the router reported the rail ends beside the policy
macro::

  violation type: Metal Spacing
        srcs: net:VSS inst:u_policy.u_macro
        bbox = (8.3600, 0.2790) - (8.3700, 0.2880) on Layer M1

The rows now stop 0.05 um short of every macro side (MACRO_ROWS_HALO_X),
and the cost macro stands 0.208 um further east, so that the gap's rows
still take taps.

3 Sign-off slice-01
===================

The whole run on route-slice-04 took 17 min 12 s (4.1 GB at most) and
ended SIGNOFF FAIL. Every layout check passed on its own items: placement,
macros, grid, routing (0 router markers), antenna, drc (0 new markers,
19,366 stock), lvs, parasitics, corners, slack, clocks, sdc, constrained,
exceptions, equiv, rtl, structure and crossings failed only because their
pending rows no longer match a failure. The items that failed are given in
the following table.

====================== ============================================== =============
Item                   Figure                                         Owner
====================== ============================================== =============
ir drop/VSS            0.669% (4.21 mV at (9.0, 36.5) um), limit 0.6% layout
electrical             6 scan_out ports driven by their lockup        layout
port_buffers           latches with no buffer
bench run/test=resets  2 errors: ID read behind a write across a      testbench or
                       core reset                                     RTL
bench run/test=        5 errors: idle block back-to-back read         testbench or
pressure,ready_edges                                                  RTL
bench run/test=        34 errors: policy under load back-to-back read testbench or
r4_policy,cancel_order                                                RTL
gatesim                the same three tests, on the synthesized and   testbench or
                       the final netlist                              RTL
coverage, mutants      cannot run while test=resets fails             testbench
design bench/inside    6 places where the bench reaches inside the    testbench
                       design (tb/jacinth_tb.sv:818, dut.u_ahb)
record                 no row in runs/signoff.csv                     sign-off
====================== ============================================== =============

The figures of the run are given in the following table.

=================================== =============
Figure                              Value
=================================== =============
Setup slack (SS, func)              +50.3 ps
Hold slack (FF)                     +8.5 ps
Clock latency, skew (SS)            186 ps, 22 ps
Clock slew (TT)                     39.7 ps
Port skew                           11.3 ps
Power (SS, workload)                15.55 mW
IR drop                             0.669%
Placed cells, cell area             19,742, 3,465.9 um2
Utilization                         62.0%
Wire length, vias                   137,869 um, 212,091
Bench throughput, latency, backlog  997 permille, 11 cycles, 5 cycles
=================================== =============

4 Fixes and slice-02
====================

The drop peaked in the rails between the two macros, 3.8 um from the
nearest M5 strap pair. The M5 pitch went from 5.4 to 4.32 um, which
leaves every pair clear of both macro pin edges. The scan stitch now puts
a BUFx4 at each scan_out pin behind the lockup latch. The run limited to
slack, electrical, ir and routing on route-slice-05 gave the figures of
the following table; each of its four checks failed only on its stale
pending row.

================= ============ ============
Figure            slice-01     slice-02
================= ============ ============
IR drop           0.669%       0.401%
Setup slack       +50.3 ps     +72.1 ps
Hold slack        +8.5 ps      +7.4 ps
Port buffers      6 missing    0 missing
Router markers    0            0
================= ============ ============

A whole run on route-slice-05 has not been made yet.
