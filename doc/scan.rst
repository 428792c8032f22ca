.. ===========================================================================
.. scan.rst - scan chains, clocking and test pins of both levels
.. ===========================================================================

============================
Jacinth-MLS Scan Protocol
============================

1 Design
========

Scan is full and uses mux-D scan flip-flops. Every flop that has a scan
twin of its polarity is an SDFH (or SDFL) cell whose ``SE`` pin is driven
by ``scan_en``. The twin has only a ``QN`` output, and each chain takes
``SI`` from the previous flop's ``QN``, so the shifted data inverts at every
stage. The TAP flops (reset by ``trst_n``) and the stages of the reset
synchronizers are plain flops and are not scanned.

The partition ``mls_slice`` is stitched once, when it is hardened, into 6
chains. The top ``jacinth_mls`` stitches its own flops into 8 chains, each of
which first passes through three chains of one slice. The eight
``scan_in[i]`` to ``scan_out[i]`` pairs therefore reach every scan flop of
the block. The counts of the current netlists are given in the following
table.

=============== ========== ============= ================= ===============
Level           Chains     Scan flops    Flops per chain   Lockup latches
=============== ========== ============= ================= ===============
mls_slice       6          4,982         830 or 831        6
jacinth_mls     8          9,584 own     3,689 in all      2 own
Block           8          29,512        3,689             26
=============== ========== ============= ================= ===============

2 Test Pins
===========

The scan pins of both levels are given in the following table. At the top
they stand on the south edge, and in the slice on the south edge within
its middle 40%.

=============== ============ ============ ======================================================
Pin             Top          Slice        Use
=============== ============ ============ ======================================================
scan_en         input        input        1 shifts every chain and enables every clock gate
test_mode       input        input        1 bypasses the reset synchronizers (top only)
scan_in         input [7:0]  input [5:0]  Chain inputs, sampled at the rising clock edge
scan_out        output [7:0] output [5:0] Chain outputs
=============== ============ ============ ======================================================

The slice has no reset synchronizer, and its ``test_mode`` pin is unread. It
is kept because one partition boundary serves all four copies.

3 Modes and Pin Settings
========================

Scan test uses the shift and capture modes of the block. The pin settings
of each mode are given in the following table.

=============================== ================================ ================================
Pin                             Shift                            Capture
=============================== ================================ ================================
scan_en                         1                                0
test_mode                       1                                1
clk_core, clk_fabric            One 100 MHz test clock on both   Periods of 1.111 and 2.222 ns
rst_core_n, rst_fabric_n        1                                Driven as scan data
trst_n                          0                                0
tck                             Held low                         Held low
Functional inputs               Held low                         Driven as scan data
=============================== ================================ ================================

``trst_n`` is held low throughout scan test. The TAP flops are not on a
chain, and holding the TAP in Test-Logic-Reset keeps the BIST run bit at 0,
so that no capture starts BIST through the unscanned run-bit synchronizer.
In ``test_mode`` the reset pins reach the logic directly, so the tester
controls them in capture like any scan input. In shift they are held high,
which brings the unscanned synchronizer stages to a known value before
capture.

4 Shift and Capture Clocking
============================

In shift, the SoC drives ``clk_core`` and ``clk_fabric`` from one 100 MHz
test clock, so the two roots are one clock for the chains and the crossings
between them are timed as synchronous. Every scan flop shifts at the rising
edge. The ``SE`` pin of every clock gate (ICGx1) is tied to ``scan_en``, so
gated branches shift with the rest. Each input budget of ``scan_in`` and
output budget of ``scan_out`` is 40% of the 10 ns shift period in the shift
mode.

Capture is launched and captured at speed, with ``scan_en`` low and the
functional periods of both clocks. ``scan_en`` and ``test_mode`` are held by
case analysis in the sign-off modes, so the shift and capture paths are
each timed against their own clocks.

5 Chains of the Slice
=====================

The slice's flops are cut into six vertical strips of equal count, one per
chain, by their placement. Each chain runs north on the west half of its
strip and back south on the east half, from ``scan_in[i]`` to a lockup
latch (``scan_lockup_i``) that drives ``scan_out[i]``. The chains of
the current netlist are given in the following table.

======= ======= ============ =============================================
Chain   Flops   Inverting    Ends
======= ======= ============ =============================================
0       830     no           ``scan_in[0]`` to ``scan_lockup_0``
1       830     no           ``scan_in[1]`` to ``scan_lockup_1``
2       831     yes          ``scan_in[2]`` to ``scan_lockup_2``
3       830     no           ``scan_in[3]`` to ``scan_lockup_3``
4       830     no           ``scan_in[4]`` to ``scan_lockup_4``
5       831     yes          ``scan_in[5]`` to ``scan_lockup_5``
======= ======= ============ =============================================

A chain inverts when its number of flops is odd.

6 Chains of the Top
===================

Top chain i runs from ``scan_in[i]`` through chains 3(i mod 2) to
3(i mod 2) + 2 of slice i / 2 (rounded down), each slice chain's
``scan_out`` feeding the next one's ``scan_in`` in the same copy. It then
runs through a horizontal band of 1,198 top flops beside that slice and
ends on ``scan_out[i]``. Within a band the ``clk_core`` flops come first,
then those of ``clk_fabric``. The chains are given in the following table.

======= ===================== =========== =========== ======= ==========
Chain   Slice chains          Slice flops Top flops   Length  Inverting
======= ===================== =========== =========== ======= ==========
0       u_slice0 0, 1, 2      2,491       1,198       3,689   yes
1       u_slice0 3, 4, 5      2,491       1,198       3,689   yes
2       u_slice1 0, 1, 2      2,491       1,198       3,689   yes
3       u_slice1 3, 4, 5      2,491       1,198       3,689   yes
4       u_slice2 0, 1, 2      2,491       1,198       3,689   yes
5       u_slice2 3, 4, 5      2,491       1,198       3,689   yes
6       u_slice3 0, 1, 2      2,491       1,198       3,689   yes
7       u_slice3 3, 4, 5      2,491       1,198       3,689   yes
======= ===================== =========== =========== ======= ==========

The first 2,491 flops from ``scan_in[i]`` are slice flops and the last
1,198, nearest ``scan_out[i]``, are top flops. All eight chains have the
same length, so a load or unload of the whole block takes 3,689 shift
cycles.

7 Lockup Latches
================

A lockup latch (DLLx1 as stitched) is open while its clock is low. Placed
after the last flop of one clock, it holds that flop's value through the
high phase, so the next element takes the value from before the shared
rising edge even if its own clock arrives later. Timing repair may resize
a latch to a stronger DLL cell of the same function. The latches of the
routed netlists are given in the following table.

=================== ======= ======== ============================= ==============================
Instance            Level   Cell     Place                         Clock
=================== ======= ======== ============================= ==============================
scan_lockup_0 to 3  Slice   DLLx1    Each ``scan_out[i]``          Clock of the chain's last flop
scan_lockup_4, 5    Slice   DLLx2    Each ``scan_out[i]``          Clock of the chain's last flop
scan_lockup_6_0     Top     DLLx2    Chain 6, clk_core to fabric   clk_core
scan_lockup_7_0     Top     DLLx3    Chain 7, clk_core to fabric   clk_core
=================== ======= ======== ============================= ==============================

Only the bands of chains 6 and 7 hold ``clk_fabric`` flops, because the
fabric logic stands beside the AHB-Lite pins at the north end of the
column and the bands are cut from south to north.

8 Pin Order at the Top
======================

The scan and TAP pins stand on M5 at a pitch of 0.096 um on the south edge
of the top, from west to east in the order of the following table
(``scan_en`` stands apart, at x = 156.540 um).

=========== ==================================================================
x (um)      Pins, west to east
=========== ==================================================================
133.116     scan_in[0], scan_in[2], scan_in[4], scan_in[6]
133.500     scan_in[1], scan_in[3], scan_in[5], scan_in[7]
133.884     scan_out[1], scan_out[3], scan_out[5], scan_out[7]
134.268     scan_out[0], scan_out[2], scan_out[4], scan_out[6]
134.652     tdi, tck, trst_n, tms, tdo, test_mode
=========== ==================================================================

Each row starts at the given x and takes the next pins at 0.096 um steps.

9 One Chain Order for Four Placements
=====================================

The slice is hardened once, so its chain order is fixed in its own netlist
and is the same in all four copies. Every copy stands in R0 at
x = 6.048 um and y = 10.752 + 69.12 k um, so its scan pins lie at the same
offsets from its origin and the top's wiring to each copy is alike. The
top joins a copy's chains only to each other and to the band of top flops
beside that copy, never across slices.

Each copy has its own clock tree below the top's, so its flops may be
clocked earlier or later than the top flops that follow. The lockup latch
on every slice ``scan_out`` holds the last slice flop's value for half a
shift period, so the next element (the next slice chain or the first flop
of the band) takes the right bit at the shared edge, whatever the copy's
clock arrival within that half period. One set of slice chain positions
therefore serves every copy, and the position of a slice flop in top chain
i is its position in slice chain k plus the lengths of the slice chains
ahead of k.

10 Checks
=========

The chains are traced from the netlists, counted and balanced by
``make check-chains``, and flushed in a four-state simulation by
``make check-scan``, at the slice alone and through the whole block. The
checks, their limits and the faults they were seen to fail on are given in
the Jacinth-MLS Own Checks document.
