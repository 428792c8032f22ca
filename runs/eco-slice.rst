.. ===========================================================================
.. eco-slice.rst - the functional ECO of release 1.1 on the routed slice
.. ===========================================================================

=====================================
eco-01 to eco-03: Slice ECO
=====================================

1 Stage
=======

``make eco`` applies ``eco/rtl.patch`` to a copy of the RTL, synthesizes
the patched slice with the project's synthesis script (14,567 cells), and
changes a copy of the routed 1.0 slice (``6_1_fill.odb``, after fill). The
changed registers are the select stage's ``add_valid``, ``add_time``,
``s_kind``, ``s_first`` and ``s_second``. Their input cones are bounded by
registers (``u_predict.a_*`` and ``reset_q``) in both netlists.
``flow/common/eco_cone.py`` takes the new cones from the new netlist and
``flow/common/eco_function.tcl`` does the rest on the database:

#. remove the fillers, delete the old cells that feed nothing but the
   changed registers' D pins (316 of the 319 cells of the old cones), and
   create the 336 new cells and their nets, joined to the same-named
   registers' outputs;
#. start each new cell at the mean of the pins it connects and legalize it
   with every released cell held in place;
#. repair the design and the timing with incremental global routing, place
   what repair added, route in detail, add the fillers, and write the
   database for the flow's own final report and GDS.

The new cells moved 0.62 um on average from their starting points (2.40 um
at most) and no released cell moved. Every run routed with 0 violations
and proved the ECO netlist equal to the patched RTL (``eco-equivalence``,
exit 0 in 8 s). As a check of the proof, the 1.0 routed netlist against
the patched RTL ended without an answer (exit 2) after 7.4 min, and was
not taken as equal.

2 Runs
======

The first run repaired hold with the flow's 10 ps margin, as the 1.0
layout did before routing. The routed 1.0 slice has scan links (QN to SI)
at 8 to 10 ps at FF, so that repair padded 460 of them with delay cells
and rewired 445 released nets, for no change that the ECO asked. Hold is
now mended only where it misses. At a margin of exactly 0 the repair still
padded 826 ends that meet hold narrowly (it reports them and pads them
unless the margin is just below 0), so the stage sets the margin to
-0.001 ps. The runs are given in the following table (flow's extraction,
worst setup at SS and hold at FF after routing).

======= ============ ======== ======== ========== ========== =========
Run     Hold margin  Added by Resized  Setup      Hold       Route
                     repair                                  violations
======= ============ ======== ======== ========== ========== =========
1.0     ..           ..       ..       +46.67 ps  +8.17 ps   0
eco-01  10 ps        467      305      +43.13 ps  +8.26 ps   0
eco-02  0 ps         465      305      +43.65 ps  +8.08 ps   0
eco-03  -0.001 ps    5        304      +43.55 ps  +8.15 ps   0
======= ============ ======== ======== ========== ========== =========

Before repair the new cones missed setup by 158 ps, since the new cells
stood unbuffered at their pins' centres. Setup repair resized the new cells
and 112 released ones (248 of the 310 resizes are Vt swaps) and moved 20
released cells. The changed registers' D pins end at +97.8 ps setup and
+18.9 ps hold against +190.9 ps and +15.0 ps in 1.0.

3 Sign-off of eco-03
====================

The sign-off command's whole run on eco-03 (``signoff-slice-eco-01``,
``signoff/mls_slice_eco.toml``, recorded) passed 28 checks and failed only
the ECO's own goals of the duplicate-heavy run, which stand in
``signoff/pending``. Lines from its report::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  goals        1 of 3 items passed
  figures: setup_slack_ns=0.05102 hold_slack_ns=0.007567 power_mw=16.262
  cells_added 335, cells_removed 316, cells_resized 112, cells_moved 20, nets_rerouted 1051

========================= ============ ============
Figure                    Release 1.0  Release 1.1
========================= ============ ============
Setup slack (SS)          +56.4 ps     +51.0 ps
Hold slack (FF)           +7.6 ps      +7.6 ps
Power, dup_heavy, SS      16.19 mW     16.26 mW
Static drop               0.40%        0.40%
Mutants, all and control  30/30, 20/20 29/30, 20/20
========================= ============ ============

The one surviving mutant held bit 2 of link 3's AC_VO delay at 0 in the
slice's EDCA input register. Release 1.0's ``pressure`` run caught it only
by chance, through its random delays, and the 1.1 traffic drifted away from
that case. ``pressure`` now sets and clears each bit of every EDCA delay
against a neighbour one unit below it, which catches the mutant on both
releases; the recorded figures of ``workload`` and ``dup_heavy`` did not
change. The draw took none of the new logic, so eight hand mutants of it
run separately (``make eco-mutants``): all eight were caught.
