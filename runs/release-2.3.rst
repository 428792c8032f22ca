.. ===========================================================================
.. release-2.3.rst - release run of release 2.3
.. ===========================================================================

==========================
rel23-01: Release Run 2.3
==========================

Release 2.3 was signed off by one ``make signoff`` in a clean clone of
commit ``2debba4`` at ``/work/rel23``, beside the project's locked limits
and bench, with ``build/`` empty. The run took 69 min 38 s and ended with
exit status 0. It built both levels from RTL to GDS with their hand-off
views, checked the layouts, built and checked the 2.3 bench, signed off
both levels, ran the own checks on the final netlists, and ran the
release's function checks beside the layout from the start. The verdicts
were the following (``runs/release-2.3.txt`` holds every check line):

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PENDING PASS: 0 failed own checks, each on the pending list
   CHECKS PASS: 12 checks on the final netlists
   release-function: 6 passed, 0 failed
   signoff: both levels, the own checks and the release's function checks passed

``lock`` passed at both levels, so the locked limits and the locked bench
``tb/`` and models ``sim/`` were compared and unchanged. ``record`` passed
(25 of 25 figures at the slice, 27 of 27 at the top), against the rows of
release 2.2 for the slice and of the development run so-dev-top-2.3 for the
top, and ``goals`` passed at both levels, the power goals among them.

1 Figures
=========

The figures of both levels are given in the following table, beside
release 2.2's release run rel22-01.

============================== ============ ============ ============ ============
Figure                         mls_slice    jacinth_mls  mls_slice    jacinth_mls
                               2.3          2.3          2.2          2.2
============================== ============ ============ ============ ============
Power, dup_heavy, SS           14.32 mW     90.01 mW     14.32 mW     90.51 mW
Goal on power                  15.29 mW     94.60 mW     15.29 mW     94.60 mW
Static drop at the workload    0.32%        1.47% VDD,   0.32%        1.25% VDD,
                                            1.61% VSS                 1.31% VSS
Static drop, levels summed     ..           2.23% VDD,   ..           1.97% VDD,
at 1.25x (own check)                        2.41% VSS                 2.04% VSS
Setup slack, every mode, SS    +44.3 ps     +53.5 ps     +44.3 ps     +73.0 ps
Hold slack, every mode, FF     +8.8 ps      +9.2 ps      +8.8 ps      +9.1 ps
Flat top, setup and hold       ..           +44.2 ps,    ..           +44.0 ps,
(own check, 4 modes, SS, FF)                +8.8 ps                   -8.1 ps
Flat top, worst port hold, FF  ..           +18.2 ps     ..           -8.1 ps
Slices less top, SS and FF     ..           -5.0 ps,     ..           +45.9 ps,
(own check, budget 12 ps)                   +0.2 ps                   +41.1 ps
Cells synthesized              14,631       31,569       14,631       31,653
Cell area                      3,343.8 um2  8,317.5 um2  3,343.8 um2  8,535.3 um2
Coverage, mutants, control     100%, 30/30, 100%, 30/30, 100%, 30/30, 100%, 30/30,
                               20/20        17/20        20/20        17/20
dup_heavy link use             860          860          860          860
dup_heavy acceptance           537 of 603   537 of 603   537 of 603   537 of 603
Throughput, latency, backlog   997, 11, 5   997, 11, 5   997, 11, 5   997, 11, 5
Identity, ID and IDCODE        ..           0x4A4D0203,  ..           0x4A4D0202,
                                            0x44A4D001                0x34A4D001
============================== ============ ============ ============ ============

Every FIGURE line of the locked bench's runs equals release 2.0's, at both
levels and in the gate-level runs. The gate-level runs read the 2.3
identity on the final netlists, and BIST and the TAP passed on them
fault-free and with one planted fault per macro (``tap_bist,bist_faults``,
24 of 24 at each level). The equivalence check proved each final netlist
equal to the 2.3 RTL.

2 Own checks and function checks
================================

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
check-flat-timing     pass   setup +44.2 ps, hold +8.8 ps over 4 modes at SS and FF; 18,208 port
                             checks at least 0; the top side equal to the sign-off's output slacks
check-clocks          pass   port registers of every clock within their limit at SS and FF
check-arrivals        pass   slices less top -5.0 ps (SS), +0.2 ps (FF); each slice -8.7 to
                             +1.1 ps; budget 12 ps
check-ir              pass   2.23% VDD and 2.41% VSS summed over the levels at 1.25 times the
                             workload, against 3%
check-views           pass   every port within 5 ps of the flat top at SS and FF, both view modes
check-handoff-sdc     pass   12 modes and corners of each level within 1 ps of the sign-off
===================== ====== =====================================================================

``signoff/pending`` held no row, and no own check failed, so the pending
comparison passed. ``make release-function`` passed its six steps: the
Murphi models, the replay of two bench runs by the reference model, the
cancel-entry bench, its bad crossbars, the seven bad bench patches and the
seven identity mutants of 2.3, each caught.

3 Flat top by interface
=======================

The flat top's worst hold slack at FF of each interface, with the top's own
sign-off in brackets, is given in the following table (``runs/flat-ports-2.3.txt``
and, for 2.2, ``runs/flat-ports-2.2.txt`` from flat22-05). Setup is met with
44 ps or more everywhere.

========== ================ =================== ===================
Interface  Check at FF      2.2 flat (top)      2.3 flat (top)
========== ================ =================== ===================
desc       input hold       48.1 (24.9) ps      18.4 (18.9) ps
desc       output hold      51.0 (105.2) ps     100.7 (129.4) ps
fb         input hold       53.9 (27.8) ps      24.3 (23.9) ps
fb         output hold      -1.8 (52.4) ps      31.5 (51.1) ps
out        input hold       59.5 (33.5) ps      26.9 (26.3) ps
out        output hold      -8.1 (41.8) ps      18.2 (33.9) ps
st         input hold       54.7 (28.7) ps      22.9 (22.4) ps
st         output hold      55.1 (109.3) ps     109.5 (129.1) ps
scan       output hold      8.3 (62.4) ps       54.5 (74.1) ps
========== ================ =================== ===================

The largest flat-less-top differences of 2.3 are on the outputs: 16 to 29
ps at FF and 37 to 48 ps at SS, from clock reconvergence credit that the
flat reference register does not earn (run record Release 2.3 Layouts,
section 3). The inputs agree within 2 ps at FF and 10 ps at SS, and the
AHB and TAP ports within 6 ps.

4 Layout
========

The release run made the slice of release 2.2 and the top of the
development run b07 bit for bit. The hashes are given in the following
table (first 12 hexadecimal digits of sha256).

=========== ============== ============== =====================================
Level       final.def      final.v        Equal to
=========== ============== ============== =====================================
mls_slice   d687afac5f5d   aaf6359ca633   rel22-01 (synthesis netlist too)
jacinth_mls f936c5a95643   0b6527e75424   b07
=========== ============== ============== =====================================

The top keeps 2.2's die, macro places, pins and power grid; its 560 spare
cells keep their groups and masters and moved 1.3 um on average in the new
placement (base23-01). The layout picture ``runs/jacinth_mls.png`` is b07.
The power-density pictures were not drawn again and stay those of 2.2.

5 Not run
=========

``make signoff`` does not run CI's steps of the slice's placed flow and the
early sign-off; those ran in ci-time-23 on the same commit. The 2.3
netlists were not proved equal to release 2.0's RTL, since the macros'
clock pins differ (run eq20-01). ``make check-faults`` is not part of
``make signoff``; it ran on the development layouts of b07 (faults23-01),
and every check, the two new ones and the pending list among them, failed
on its planted fault with its expected line.
