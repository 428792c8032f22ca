.. ===========================================================================
.. ir-top.rst - top power grid and drop at the duplicate-heavy workload
.. ===========================================================================

========================================
Run Record ir-top: Top Grid and IR Drop
========================================

1 Cause
=======

The whole run ``signoff-top-06`` passed with a static drop of 1.73% VDD and
1.62% VSS against the top's 1.8% share, at the acceptance workload. Its
worst node was the centre of reorder bank 1 (152.22, 101.09 um). The drop
analysis takes a bank's 4 mA in the middle of its M4 rails. The bank grid had
three M5 VDD straps at 5.4 um pitch over the 16.7 um macro, so the current
ran 1.3 um along a 96 nm M4 rail to the nearest strap. About 3.6 mV of the
10.9 mV lay in that last stretch.

The trial layouts below were routed from the floorplan with only the grid
changed, in a scratch worktree, and judged by the sign-off command's power
and drop checks alone (``--only power,ir``). A partial run does not take a
slice's power from its own run, so each trial gave the slices the figure of
the slice's own run in ``macro_mw`` (15.31 mW at the acceptance workload,
16.19 mW at the duplicate-heavy one). That setting was never committed. The
drop maps were binned with ``scripts/ir_map.py``.

2 Trials
========

The trials and their worst nodes are given in the following table.

========= ========================================== ========= ========= ==========================================
Run       Grid change                                VDD       VSS       Worst node
========= ========================================== ========= ========= ==========================================
top-06    none (whole run, acceptance workload)      1.725%    1.625%    bank 1 centre, (152.22, 101.09)
ir-01     bank M5 straps at 2.7 um, VDD at centre    1.954%    1.498%    root clock buffer, (134.03, 96.66)
ir-02     and core M5 offset 4.0 um                  1.521%    2.022%    clock buffer east of bank 2, (161.24, 173.61)
ir-03     and core M5 pitch 2.7 um, M8/M9 2.0 um     not run   not run   6 router markers at the slices' south pins
ir-04     core M5 offset 4.05 um, M8/M9 2.0 um       1.290%    1.393%    clock buffers beside banks 3 and 2
ir-05     ir-04 at the duplicate-heavy workload      1.366%    1.448%    root clock buffer, clock buffer east of bank 2
========= ========================================== ========= ========= ==========================================

The bank straps took bank 1 from 10.9 to 9.7 mV, but the re-placed layout
then put the root clock buffer into the 3.4 um strip between the slices' east
edge (133.06 um) and the next core M5 strap (136.5 um). The strap west of it
was cut by the slice, so its row was fed from one side over 2.5 um of 18 nm
M2 rail, which carried 30 uA and lost about 3.6 mV. Moving the core M5 straps
to put a pair just east of the slices (offset 4.0 um) cured that, and showed
the same fault beside the banks' east edge (160.58 um). An offset of 4.05 um
serves both edges.

Halving the core M5 pitch instead broke the router at the slices' south
pins, so it was dropped. M8 and M9 carry power only, so they were widened
to 2.0 um, the layers' largest width (1.6 um before, pitch 8 um), with the
centres of the straps kept.

The following lines come from ir-05.

::

    drop/VDD  1.3656 % (at most 1.8), 8.6 mV at clkbuf_0_clk_core (134.028, 98.82)
    drop/VSS  1.4479 % (at most 1.8), 9.12 mV at clkbuf_leaf_6_clk_core (161.244, 181.71)
    total     97.53 mW on the run test=dup_heavy, mode func, corner SS

3 Workload
==========

The slice drew 16.19 mW in the duplicate-heavy run against 15.31 mW in the
acceptance run, with a drop of 0.40% of its 0.6% share. The top drew 97.53 mW
in all against 91.91 mW (its own logic 32.8 mW against 30.7 mW). The
duplicate-heavy run is therefore the sign-off workload of both levels. Most
of either figure is the SRAMs' clock pins, which the macros' Liberty charges
on every edge whether or not the macro is accessed, so the workloads differ
less in total than in the logic's share.

4 What is left
==============

The worst nodes still sit at clock buffers in the rows just east of a
slice or a bank, so the rails there limit the top's drop. The segments
between those buffers and the nearest straps were not traced after ir-04.
The final figures come from the whole runs recorded in ``runs/signoff.csv``
and the README.
