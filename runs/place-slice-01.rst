.. ===========================================================================
.. place-slice-01.rst - first placed slice
.. ===========================================================================

==================================
place-slice-01: First Placed Slice
==================================

1 Setup
=======

The slice was synthesized with FWD_DEPTH=40 and the flow constraints (mode
pins free), swapped to scan flops after the floorplan, placed globally,
stitched into six chains, given its scan_en tree, and placed in detail.
Timing is at SS with 5% derates, 33 ps of setup uncertainty, ideal clocks
and placement parasitics. The outline was 126.144 x 58.32 um at 53.9% of
the core from the netlist with its scan flops.

2 Result
========

The figures after detailed placement are given in the following table.

================================ ===================
Figure                           Value
================================ ===================
Worst setup slack                +54.2 ps
Total negative setup slack       0
Worst hold slack (ideal clocks)  -10.6 ps
Cells (without taps)             15,883
Cell area                        3,033.8 um2
Utilization                      56.1%
SLVT cells                       6.3%
Scan flops, chains               4,982 in 6 (830 or 831 each)
================================ ===================

3 Worst paths
=============

The twenty worst endpoints are all in the first half of the link
multipliers (stage M1, ``u_predict.m1_*``), launched by ``f_cost`` and
``f_length``. The worst path is a chain of 16 full adders and the two-bit
carry tail into ``u_predict.m1_middle[83]`` (992.7 ps of arrival against
1,046.9 ps required). The paths are logic-bound: wire adds under 1 ps a
stage, so placement does not limit them. Hold is left to the clock tree
step, as the flow repairs it there.

4 Decision
==========

The slice meets the placement target (-55 ps) with 54 ps to spare, so no
RTL change is asked for. The M1 stage keeps about 5% of the period in hand
for the clock tree and routing.

5 Later run
===========

With the core one row inside the die's south and north edges, so that the
edge rails reach their straps, and the outline at 127.008 x 58.32 um, the
slice met with +50.2 ps (place-slice-02). The worst paths are the same M1
adder chains.
