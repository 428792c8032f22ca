.. ===========================================================================
.. release-1.0.rst - the release run of Jacinth-MLS 1.0
.. ===========================================================================

=========================================
rel-01 to rel-03: Release Runs
=========================================

1 Run
=====

The release run ``rel-02`` was one invocation of ``make signoff`` in a
fresh clone of commit ``e1cfcdf``, with ``build/`` linked to an empty
folder. The tag ``v1.0`` stands on the commit of the last release run that
this record gives::

  git clone REPOSITORY release && cd release && git checkout v1.0
  ln -s /var/cache/EMPTY-FOLDER build
  make signoff

``make signoff`` removes any earlier synthesis, layout and hand-off, runs
``make all`` (synthesis, both layouts to GDS with the top's hold ECO, the
views, the sign-off command's extraction for the hand-off and the resolved
constraints), the layout checks, the sign-off command at ``mls_slice`` and
then at ``jacinth_mls`` (``-j 12``, no ``--record``, so its ``record`` check
compared every figure with ``runs/signoff.csv`` of the commit), and the
project's own checks (``make checks CHECK_STAGE=final``). The machine has
15 threads and 47 GB, and nothing else ran on it during the run. The
layout ran at 4 threads (``FLOW_THREADS``).

=========================== ==========================================
Item                        rel-02
=========================== ==========================================
Commit                      ``e1cfcdf``
Wall time                   59 min 23 s
Peak memory of one process  9.7 GB
Exit status                 0
mls_slice                   SIGNOFF PASS, 29 checks passed
jacinth_mls                 SIGNOFF PASS, 30 checks passed
Own checks                  CHECKS PASS, 11 checks on the final netlists
=========================== ==========================================

The sign-off lines, as printed::

  SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  CHECKS PASS: 11 checks on the final netlists

Counted from the start of the run, ``make all`` had written the top's
layout at 9.5 min and its hand-off at 23.6 min, the slice's sign-off
ended at 33.6 min, the top's at 55.0 min, and the own checks at 59.4 min. ``frozen`` and ``rebuilt`` have nothing to judge before a
later change, the kit has no antenna rules, and no planted fault is listed
for a whole run. ``levels`` at the slice has no lower level.

2 Figures
=========

Every figure of both sign-off runs equals the recorded one
(``runs/signoff.csv``: ``signoff-slice-05`` for the slice and
``signoff-top-09`` for the top), so the layouts rebuilt from the clean
clone are the layouts that those whole runs judged. The figures are given
in the following table.

=========================================== =================== ===================
Figure                                      mls_slice           jacinth_mls
=========================================== =================== ===================
Setup slack, SS                             +56.4 ps            +52.9 ps
Hold slack, every mode and corner           +7.6 ps             +7.9 ps
Static drop at the duplicate-heavy run      0.40% (share 0.6%)  1.31% VDD, 1.38% VSS
                                                                (share 1.8%)
Power, SS, duplicate-heavy run              16.19 mW            97.67 mW
Die area (goal)                             7,407.1 (7,408) um2 51,409 (51,410) um2
Cells synthesized, own logic                14,517              25,612
Throughput, latency, backlog                997, 11, 5          997, 11, 5
Coverage, lines and branches                100%, 100%          100%, 100%
Mutants, all and control                    30/30, 20/20        30/30, 17/20
Design-rule markers                         0                   0
=========================================== =================== ===================

3 Own Checks
============

The results of ``make checks CHECK_STAGE=final`` in the run are given in
the following table.

=================== ==================================================================
Check               Result
=================== ==================================================================
check-chains        Pass: slice chains 830 to 831 flops, top chains 3,690 and 3,691
check-scan          Pass: slice 6 chains in 2,655 cycles, block 8 chains in 11,241
                    cycles, no unknown and no wrong bit
check-reset-x       Pass: no control output unknown after reset at either level
check-vt            Pass: SLVT 4.1% of the slice's cells and 9.4% of the top's
check-utilization   Pass: 60.9% (53 to 64%)
check-outline       Pass: 185.760 x 276.750 um (1.490), slices at x = 6.048 um,
                    channels 10.752 and 10.8 um
check-flat-timing   Pass: worst setup +27.3 ps (SS), worst hold +5.7 ps (FF) over
                    func, shift, capture and bist
check-clocks        Pass: port-register spread 27.4 ps of 55.6 (clk_core, SS)
check-ir            Pass: 2.14% VDD and 2.23% VSS at 1.25 times the workload,
                    both levels summed, against 3%
check-views         Pass: 120 paths, largest difference 2.7 ps (tolerance 5 ps)
check-handoff-sdc   Pass: 12 modes and corners at each level within 1 ps of the
                    sign-off, largest difference 0.117 ps
=================== ==================================================================

The flat top's worst setup is the same endpoint as the top's sign-off
figure (``out1_ready`` into the early flags of crossbar FIFO 3), 25.6 ps
lower, and its worst hold is the output ``out1_data[57]`` at FF. Both are
port paths, whose budgets count from the mean register arrival: the flat
session averages over the slices' registers as well, which the top's
sign-off times through the slice's views, so the two budgets differ. The
size of that shift was not measured in this run.

4 What Limits Slack and Drop
============================

* Hold at the top (+7.9 ps) is limited in shift and capture at FF by
  ``rst_fabric_n`` into ``u_ahb.open_prev``: in the test modes the reset
  bypass makes the reset port a data input with a minimum input delay of
  0, against the clk_fabric tree's arrival. The functional worst is a scan
  link (QN to SI) in ``u_link_state`` at +10.3 ps, after the func hold ECO
  of the routed top (5 ps margin).
* Hold at the slice (+7.6 ps) is a scan link at FF, ``f_handle[31]`` to
  ``u_window.g_entry[38].tag_stored[3]``, in func, shift and capture alike.
* Setup at the top (+52.9 ps) is the input ``out1_ready`` into the early
  flags of crossbar FIFO 3, whose budget is 0.50 ns of the 1.111 ns period.
  At the slice (+56.4 ps) it is ``f_cost[49]`` into
  ``u_predict.m1_middle[83]``.
* The worst drop at the top is at a clock buffer of the clk_core tree,
  ``clkbuf_5_5__f_clk_core`` at (143.0, 241.9) um in the top's column,
  where the tree's switching current is drawn. The tracker banks, the
  worst spot before the grid change of run ir-top, are no longer the worst.

5 First Attempt
===============

The first release run, ``rel-01``, was made on commit ``4091703`` in the
same way. Both levels gave SIGNOFF PASS with the figures of
``signoff-slice-05`` and ``signoff-top-08`` unchanged, in 57 min 40 s, and
10 of the 11 own checks passed. ``check-views`` failed::

  FAIL  func SS out out setup: view -85.9 ps, flat -79.5 ps, off by -6.4 ps (out3_data[78])
  120 paths, largest difference 6.4 ps, tolerance 5 ps
  VIEWS COMPARISON FAIL: 18 faults

All 18 misses were clk_core groups at SS, each about 5.5 ps pessimistic on
input hold and output setup. In the path reports the clock port's driver
took 20.4 ps in the flat top and 25.9 ps into the view: the root of the
clk_core tree stood 108 um from its pin, and the driver met that resistive
net in the flat top but the view's lumped pin capacitance of 16.9 fF
through the view. The tck root stood 82 um from its pin (up to 3.3 ps off)
and the clk_fabric root 11 um from its pin (0.1 ps).

The fix is in the layout, not in the check: each clock port now drives one
BUFx12f set in 1.5 um from its pin, added after the tree
(``flow/common/clock_post.tcl``, ``CLOCK_PORTS`` in the top's
configuration). A buffer put on the port before the tree was moved and
cloned by the tree builder, so it is added afterwards, ahead of the
constraints and the repair. On the rebuilt top (run ``views-01``) the
largest difference fell to 2.7 ps, and the sign-off timing gave setup
+52.9 ps and hold +7.9 ps. The whole run ``signoff-top-09`` then gave
SIGNOFF PASS and renewed the top's recorded figures, and ``rel-02`` was
made on the commit that holds them. The finding is T2 of the design
review.

6 Run on the Tagged Commit
==========================

The commits after ``e1cfcdf`` changed only documents and records (the
integration notes, the scan protocol and the records of this run were
renewed from rel-02). So that the tag stands on a commit whose documents
are complete and whose own clean run is recorded, ``rel-03`` repeated the
release run in the same way on a fresh clone of commit ``b192f75``, which
is tagged ``v1.0``. It ended with exit status 0 in 1 h 0 min 17 s
(peak 9.8 GB)::

  SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  CHECKS PASS: 11 checks on the final netlists

Its figures lines at both levels are identical to rel-02's, character for
character, and so are the own checks' result lines. The hand-off netlists
are the same files (sha256 ``0df3382d2c62`` and ``086ff07be35a``). The
hand-off GDS files have the same size and the same records except the
library's and each structure's date records (``BGNLIB``, ``BGNSTR``),
compared record by record.

7 Reproducing
=============

* The whole release: ``make signoff`` in a clean checkout of ``v1.0``
  (about one hour at 15 threads).
* The views alone, on a built tree: ``make views-top`` and
  ``make check-views CHECK_STAGE=final``.
* Each sign-off level on a built tree: ``signoff run
  signoff/mls_slice.toml -j 12``, then the same for ``jacinth_mls``.
