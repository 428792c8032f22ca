.. ===========================================================================
.. route-top.rst - top clock tree, routing and sign-off
.. ===========================================================================

===================================
route-top: Top from Tree to GDS
===================================

1 Setup
=======

The top was placed on the LEF and timing views of the routed slice
(route-slice-05), given its clock trees with the slices and reorder macros
hung on them (clock tree document), repaired at SS and FF, routed on M2 to
M7 under the M7 to M9 grid, filled and streamed with the slice's GDS
merged in. A layout from placement to GDS took 2 min 11 s to 4 min 31 s on
four threads, in at most 1.9 GB.

2 Runs
======

Ten layouts were made. Their outcome is given in the following table
(global-route overflow in tracks, markers of the detailed router).

============== ========== ======== ===================================================
Run            Overflow   Markers  Cause and change
============== ========== ======== ===================================================
route-top-01   590        stopped  the slice's insertion delay was read as 11.5 ps
                                   (a greedy pattern took the last table of the
                                   view), so the slices were hung 179 ps late:
                                   -413 ps into ``u_slice0/desc_data[24]``
route-top-02   478        8        fixed; M1 and M2 rails on the row edge at the
                                   reorder macros' south edges, 48 nm inside them
route-top-03   2,737      stopped  rows cut 0.3 um from every macro
route-top-04   3,507      stopped  rows not cut, macros lifted two M4 tracks; the
                                   east ends of the channels between slices
                                   overflowed (up to 144% at (130, 206) um)
route-top-05   2,232      stopped  M6 and M7 global-route reserve 10%
route-top-06   2,248      stopped  hold margin 2 ps; hold repair stopped at its cap
                                   of 8,434 buffers
route-top-07   2,543      stopped  HB delay cells freed: 5,992 hold buffers
route-top-08   19         8        soft blockage over the last 40 um of each
                                   channel; spacing at the lifted macros' north
                                   edges
route-top-09   6          0        rows 0.05 um short of every macro edge, macros
                                   not lifted; first whole sign-off (top-01)
route-top-10   37         0        chains end on clk_core; clk_fabric root
                                   delayed by 11 BUFx4 to the mean arrival of
                                   clk_core (top-02)
============== ========== ======== ===================================================

The channels' east ends held 803 cells in 23 x 10.8 um in route-top-07,
most of them repair buffers and the link-state registers that feed the
slices' link and backlog pins above each slice's north-east corner::

  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can
  fill, up to 154% near (130.0, 205.2) um.

With the soft blockage these cells stand in the column, and the overflow
fell from 2,543 to 19 tracks. Of the hold repair, 4,258 of the buffers
after the tree drove scan SI pins: a link from QN to SI has no logic and
misses hold at FF by about 8 ps on average (2,401 links, -19.2 ns in all,
before repair), so the HB delay cells are kept free for layout.

The worst path after placement varied from -37 to -571 ps between runs
and is always ``u_cfg.late_seen[2]`` into ``u_cfg.late_count[31]``: a
32-bit accumulate of a population count, built as a ripple carry, whose
bits placement spreads over the channel between slices 1 and 2. Repair
after the tree rebuilds it (+28.7 ps in route-top-09), but the path should
be pipelined in the RTL.

3 Sign-off top-01
=================

The whole run on route-top-09, with the bumps as power sources, took
53 min 17 s (8.8 GB at most) and ended SIGNOFF FAIL. Every layout check
passed on its own items: placement, macros (the slice's LEF, GDS and views
agree), grid, routing, antenna, drc (no new marker), lvs (the slice's GDS
merged in), parasitics, corners, electrical, clocks, sdc, constrained,
exceptions, power, ir, equiv and rtl failed only on pending rows under
which nothing fails any longer. Lock, design, size, bench, coverage,
mutants and goals passed. The items that failed are given in the
following table.

=================== ======================================================= ==============
Item                Figure                                                  Owner
=================== ======================================================= ==============
structure           48 constant outputs (out*_data[103:92]) and 88 unread   sign-off
                    inputs (fb*_data[63:42]) not under [[allow]], since the configuration
                    RTL ties and drops them
crossings           scan_out[7] takes u_ahb.req_wdata: chain 7 ended on a   layout
qualified/          clk_fabric flop
u_ahb.req_write
slack hold/shift    -263 ps at SS (-165 at FF), u_ahb.req to                layout
                    u_bridge.u_req_sync.sync_stage1; 51 ends, -9.3 ns
slack hold/capture  -6.8 ps at SS (-8.4 at FF), rst_fabric_n to              layout
                    u_fabric_reset.u_sync.sync_stage1; 1 end
gatesim final/      seed1 only, 1 error: slice 3 accepted 1010 descriptors  open
test=r4_policy,     in 1022 cycles with 0 misses and 9 policy accesses
cancel_order        (the other seeds, the synthesized netlist and the RTL
                    pass)
levels              the slice has no passing run on this GDS                slice
record              no row in runs/signoff.csv                              sign-off
=================== ======================================================= ==============

The figures read from the run are given in the following table.

=============================== =====================================
Figure                          Value
=============================== =====================================
Setup slack, worst mode         +52.4 ps
Setup slack, func (SS, FF)      +321.6 ps, +635.5 ps (top paths only)
Hold slack, func (SS, FF)       +12.3 ps, +5.3 ps
Hold slack, worst (shift)       -263.2 ps
Clock latency, skew (SS)        314 ps, 47 ps
Clock slew (TT), port skew      51.8 ps, 24.2 ps
IR drop, VDD and VSS            1.52% (9.6 mV), 1.31% (8.3 mV)
Power (SS, workload)            30.5 mW, of it 22.2 mW in macros
Placed cells, cell area         52,950, 7,436.5 um2
Utilization                     78.1% (slices and macros included)
Wire length                     486,367 um
DRC, router markers             0 new, 0
Bench throughput, latency,      997 permille, 11 cycles, 5 cycles
backlog
=============================== =====================================

4 Fixes and top-02
==================

The structure entries went into the sign-off configuration. The chain
order at the top now takes a band's clk_fabric flops first and its
clk_core flops last. The clk_fabric tree reached its registers 170 ps
before clk_core's, which the flow never saw because its constraints keep
the two clocks apart, so the root of every clock that reaches scan flops
is now delayed to the main clock's mean arrival (clock tree document,
section 3). The run limited to slack, electrical, structure and crossings
on route-top-10 gave the results of the following table.

====================== ================================ ================================
Item                   top-01 (route-top-09)            top-02 (route-top-10)
====================== ================================ ================================
structure              136 names not allowed            pass
crossings              scan_out[7] from clk_fabric      pass
hold in shift          -263 ps, 51 ends                 -38.6 ps, 1 end (rst_fabric_n)
hold in capture        -6.8 ps, 1 end                   -38.6 ps, 1 end (rst_fabric_n)
electrical             pass                             pass
====================== ================================ ================================

The one end left is the fabric reset's first synchronizer stage, which
the flow constraints time with no hold check (the reset is asynchronous
there) and the test modes time against the bypassed reset's budget. A
hold ECO of each test mode on the routed database
(``flow/common/eco_hold.tcl``, ``make eco-top``) was tried on route-top-10
and stopped, because its timing did not match sign-off's. With extracted
parasitics on both corners it saw 35 ends in capture at -4.4 ps at worst
(``fb_port_used[55]``), not the reset synchronizer that sign-off reports at
-38.6 ps, and it added 700 cells in capture and 72 in shift. Its result was
not signed off, and the routed database before it is kept. A route-top-10 is not yet in the build folder that the configuration
names; its layout is kept beside the run logs.
