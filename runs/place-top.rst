.. ===========================================================================
.. place-top.rst - first placements of the top
.. ===========================================================================

===========================
place-top: Top on the Slice
===========================

1 Setup
=======

The top was synthesized with the slice as a box, floorplanned as in the
floorplan document (186.192 x 276.75 um), swapped to scan flops, placed on
the abstract and slow timing view of the placed slice (place-slice-02), and
stitched into eight chains. Timing is at SS with 5% derates, ideal clocks
and placement parasitics, against the flow constraints of the top.

2 Runs
======

Three runs decided the chain order, and a fourth took the constraints as
they were revised. Their figures are given in the following table.

=============== ============ =========== ==========================================
Run             Worst setup  TNS         Chain order
=============== ============ =========== ==========================================
place-top-01    -352.0 ps    -406.0 ps   top flops ahead of the partition chains
place-top-02    -434.4 ps    -1,586.4 ps top flops behind the partitions
place-top-03    -340.9 ps    -458.0 ps   as 02, repair buffers taken out first
place-top-04    +17.6 ps     0           as 03, revised constraints
=============== ============ =========== ==========================================

In place-top-01 slice 3's last chain output (its lockup latch, launched at
the falling edge) ran straight to ``scan_out[7]`` at the south edge, some
250 um away, against a port budget of 111 ps, and missed by 54 ps (128 ps
in a later run)::

  Startpoint: u_slice3 (falling edge-triggered flip-flop clocked by clk_core)
  Endpoint: scan_out[7] (output port clocked by clk_core)
                          -111.00  967.00   output external delay
                                   -53.96   slack (VIOLATED)

The top's flops were moved behind the partitions, so that each partition's
lockup feeds a flop of its own band, and the chain reaches the port from a
flop, with a whole cycle. In place-top-02 the new chains still ran through
the repair buffers that global placement had put on the old port path, which
dragged the first flop's net to the south edge and back (-434 ps). The stitch
now removes those buffers before it inserts the flops (place-top-03), and no
scan path is among the failing ones.

3 Worst paths of place-top-03
=============================

``test_mode`` to ``ahb_hreadyout`` misses by 341 ps. The AHB slave drives
``ahb_hreadyout`` from the synchronized fabric reset through gates
(``assign ahb_hreadyout = rst_n && (state == IDLE || state == ERROR2)``),
and in test mode the reset synchronizer is bypassed, so a combinational path
runs from ``test_mode`` (and ``rst_fabric_n``) to the output. The
constraints bound it to one core period less the AHB output budget of
1,100 ps, which leaves 11 ps::

  Startpoint: test_mode (input port clocked by clk_core)
  Endpoint: ahb_hreadyout (output port clocked by clk_fabric)
                         1111.00 1111.00   max_delay
                        -1100.00   11.00   output external delay
                                 -352.01   slack (VIOLATED)

This is the RTL's structure, not placement: no layout makes 11 ps. The
revised constraints time ``test_mode`` against clk_fabric with a budget of
10% of its period, which closes the path (place-top-04). The path is still
combinational from two input ports to an output port; driving
``ahb_hreadyout`` from a register (loaded with the state and cleared by the
reset at the clock) would remove it.

``out3_ready`` to ``u_xbar.g_fifo[3].u_fifo.g_early.early[0]`` missed by
40 ps in place-top-03: 500 ps of input budget, then about 590 ps of
arbitration logic over the column. In place-top-04 the worst path is of the
same kind (``out2_ready`` into ``u_xbar.g_fifo[1]``) and meets with 17.6 ps,
and no path misses.

4 Checks
========

``scripts/check_layout.py`` passed all 40 rules of the top on place-top-03
and place-top-04:
aspect 1.49, channels of 10.80 um, the four slices in one column at the
west edge, all macros in their orientation, and eight chains of 3,706 flops
with all 24 partition chains passed through. Hold is not repaired before
the clock tree and was not judged.
