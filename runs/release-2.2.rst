.. ===========================================================================
.. release-2.2.rst - release run of release 2.2
.. ===========================================================================

==========================
rel22-01: Release Run 2.2
==========================

Release 2.2 was signed off by one ``make signoff`` in a clean clone of
commit ``c127313`` at ``/work/rel22``, beside the project's locked limits
and bench, with ``build/`` empty. The run took 80 min 40 s and ended with exit
status 2, because one own check failed (section 3) after both sign-off
runs had passed. It built both levels from RTL
to GDS with their hand-off views, checked the layouts, built and checked
the 2.2 bench, signed off both levels and ran the own checks on the final
netlists. The verdicts were the following:

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECKS FAIL: check-flat-timing

``lock`` passed at both levels, so the locked limits and the locked bench
``tb/`` and models ``sim/`` were compared and unchanged. ``record`` passed
(25 of 25 figures at the slice, 27 of 27 at the top), against the rows that the development runs so-dev-slice-2.2 and
so-dev-top-2.2 wrote, and ``goals`` passed at both levels, the power goals
of 2.2 among them. The layouts are those of the development run a05: the
DEFs and netlists hash alike (section 4).

1 Figures
=========

The figures of both levels are given in the following table, beside
release 2.0's release run rel20-01.

============================== ============ ============ ============ ============
Figure                         mls_slice    jacinth_mls  mls_slice    jacinth_mls
                               2.2          2.2          2.0          2.0
============================== ============ ============ ============ ============
Power, dup_heavy, SS           14.32 mW     90.51 mW     16.99 mW     105.11 mW
Goal on power                  15.29 mW     94.60 mW     ..           ..
Static drop at the workload    0.32%        1.31%        0.40%        1.65%
Static drop, levels summed     ..           1.97% VDD,   ..           2.57% VDD,
at 1.25x (own check)                        2.04% VSS                 2.45% VSS
Setup slack, every mode, SS    +44.3 ps     +73.0 ps     +58.3 ps     +53.5 ps
Hold slack, every mode, FF     +8.8 ps      +9.1 ps      +8.0 ps      +9.4 ps
Flat top, setup and hold       ..           +44.0 ps,    ..           +48.9 ps,
(own check, 4 modes, SS, FF)                -8.1 ps                   +8.0 ps
Cells synthesized              14,631       31,653       14,602       31,431
Cell area                      3,343.8 um2  8,535.3 um2  3,321.8 um2  8,242.6 um2
Coverage, mutants, control     100%, 30/30, 100%, 30/30, 100%, 30/30, 100%, 30/30,
                               20/20        17/20        20/20        17/20
dup_heavy link use             860          860          860          860
dup_heavy acceptance           537 of 603   537 of 603   537 of 603   537 of 603
Throughput, latency, backlog   997, 11, 5   997, 11, 5   997, 11, 5   997, 11, 5
Identity, ID and IDCODE        ..           0x4A4D0202,  ..           0x4A4D0100,
                                            0x34A4D001                0x14A4D001
============================== ============ ============ ============ ============

Every FIGURE line of the locked bench's runs equals release 2.0's, at both
levels and in the gate-level runs. The gate-level runs read the 2.2
identity on the final netlists, BIST and the TAP passed on them fault-free
and with one planted fault per macro (``tap_bist,bist_faults``), and the
equivalence check proved each final netlist equal to the 2.2 RTL. The
power by group, unit and class of 2.0 beside 2.2 is the run record Power
of Release 2.2 beside 2.0.

2 Own checks
============

The own checks on the final netlists are given in the following table.

===================== ====== =====================================================================
Check                 Result Figure
===================== ====== =====================================================================
check-chains          pass   6 slice and 8 top chains, each within 110% of its level's mean
check-scan            pass   flush of every chain at both levels, 0011 and a walking one
check-reset-x         pass   no control output unknown after reset at either level
check-vt              pass   SLVT at most 28% of the cells at every level
check-utilization     pass   60.4% within 53 to 64%
check-outline         pass   aspect 1.49, four slices in R0, channels at most 12.0 um
check-flat-timing     FAIL   hold -8.1 ps at FF in every mode, ``u_xbar.g_output[1].word[75]`` to
                             ``out1_data[75]``; setup +44.0 ps at SS
check-clocks          pass   port registers of every clock within their limit at SS and FF
check-ir              pass   1.97% VDD and 2.04% VSS summed over the levels at 1.25 times the
                             workload, against 3%
check-views           pass   every port within 3.1 ps of the flat top at SS and FF, both view modes
check-handoff-sdc     pass   12 modes and corners of each level within 1 ps of the sign-off
===================== ====== =====================================================================

3 Flat hold at the output ports
===============================

``check-flat-timing`` fails on the hold of the crossbar's output ports at
FF, by 8.1 ps at ``out1_data[75]`` and 8.0 ps at ``out0_data[87]``. The
top's sign-off gives the same path +41.8 ps. Both sessions read the same
constraints, whose output budgets count from the clock arrival of the
register nearest the mean arrival. In the sign-off that mean is over the
top's own registers, in the flat session over every register of the
block, two thirds of them inside the slices. A probe of the flat FF
session (flat22-01) measured the mean clock arrivals given in the
following table.

=============================== ========== ==========
Registers or pins               2.0        2.2
=============================== ========== ==========
Top's own registers             247.2 ps   248.8 ps
Slices' registers               239.0 ps   272.8 ps
Crossbar output registers       225.0 ps   231.3 ps
Slice clock pins                98.1 to    132.2 to
                                134.9 ps   163.4 ps
=============================== ========== ==========

The slices' clock pins arrive 31 ps later at FF than in 2.0, on average,
so the flat reference moved 24 ps past the top's own registers and 61 ps
past the output registers' clock. The flow hangs each slice's clock pin on
the tree net whose SS arrival best meets the top's mean less the slice's
SS insertion delay (Jacinth-MLS Clock Trees, section 1). In 2.2 the nets
chosen arrive 16 ps later at SS on average than 2.0's, and no figure of
the FF corner enters the choice. The item stays open. A later release
can take the FF arrival into the choice, or repair the output ports' hold
against the flat reference by a scripted ECO of the routed top.

4 Layout
========

The release run made the layouts of the development run a05 bit for bit.
The hashes are given in the following table (first 12 hexadecimal digits
of sha256), and every figure of both reports but the simulation's run time
equals that of so-dev-slice-2.2 and so-dev-top-2.2.

=========== ============== ==============
Level       final.def      final.v
=========== ============== ==============
mls_slice   d687afac5f5d   aaf6359ca633
jacinth_mls cbc4f0a8f5f9   fc20bd1f90a7
=========== ============== ==============

The layout and power-density pictures of both levels
(``runs/mls_slice.png``, ``runs/jacinth_mls.png``,
``runs/power-mls_slice.png``, ``runs/power-jacinth_mls.png``) were drawn
from a05, which is the same layout, and its sign-off reports. The power
pictures of 2.0 (``runs/power-*-2.0.png``) are drawn on the same scales
from prof20-01.

5 Not run
=========

``make signoff`` does not run ``make ci``'s mutants of the identity and
the bench check's bad patches; those ran in CI and in the development runs
(run bench22-01). The 2.2 netlists were not proved equal to release 2.0's
RTL, since the macros' clock pins differ (run eq20-01).
