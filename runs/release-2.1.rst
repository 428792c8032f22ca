.. ===========================================================================
.. release-2.1.rst - release run of release 2.1
.. ===========================================================================

==========================
rel21-01: Release Run 2.1
==========================

Release 2.1 was signed off by one ``make signoff-21`` in a clean clone of
commit ``ded3b41`` at ``/work/rel21``, beside the project's locked limits,
with ``build/`` empty. The run took 74 min 14 s and ended with exit status
0. It rebuilt release 2.0 from RTL at both levels, checked the netlists and
DEFs against ``eco/2.1/start.sha256`` (all four OK), made the identity ECO
on the routed 2.0 top, signed off both levels in their 2.1 configurations
and ran the own checks on the 2.1 top. The verdicts were the following:

.. code-block:: text

   SIGNOFF PASS mls_slice_21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls_21: 31 passed; not applicable: antenna, rebuilt, faults
   CHECKS PASS: 10 checks on the final netlists

``lock`` passed at both levels (the clone stood beside the locked limits),
and so did ``record`` (25 of 25 figures at the slice, 27 of 27 at the top,
against the rows that the development runs so-rec-* wrote), ``goals`` (the
die areas and the duplicate-heavy goals) and ``levels``. The ECO made the
same layout as the development run eco21-04: the top's DEF and netlist
hash to ``3c5ca7282bd3`` and ``c0c33e7f6466`` in both.

1 Frozen base layers
====================

The ``[frozen]`` figures are given in the following table.

============== =========================================== ===== ===== ===== ===== ========
Level          Start and kept                              Added Remov Resiz Moved Rerouted
============== =========================================== ===== ===== ===== ===== ========
mls_slice      2.0 netlist: netlist, ports, clock tree     0     0     0     0     0
jacinth_mls    2.0 DEF: base layers, ports, pins, pin      0     0     0     0     30
               order, outline, clock tree
============== =========================================== ===== ===== ===== ===== ========

The sign-off command refuses a start DEF that equals the layout, and the
slice's layout is 2.0's own file, so the slice's start is its 2.0 netlist
and its base layers are shown by the hash check instead.

2 Figures
=========

The figures of both levels are given in the following table, beside release
2.0's release run rel20-01.

============================== ============ ============ ============ ============
Figure                         mls_slice    jacinth_mls  jacinth_mls  mls_slice
                               2.1          2.1          2.0          2.0
============================== ============ ============ ============ ============
Setup slack, every mode, SS    +58.3 ps     +53.5 ps     +53.5 ps     +58.3 ps
Hold slack, every mode, FF     +8.0 ps      +9.4 ps      +9.4 ps      +8.0 ps
Power, dup_heavy, SS           16.99 mW     105.11 mW    105.11 mW    16.99 mW
Static drop, levels summed     ..           2.57% VDD,   2.57% VDD,   ..
at 1.25x (own check)                        2.45% VSS    2.45% VSS
Cells synthesized              14,602       31,728       31,431       14,602
dup_heavy link use             860          860          860          860
dup_heavy acceptance           537 of 603   537 of 603   537 of 603   537 of 603
Throughput, latency, backlog   997, 11, 5   997, 11, 5   997, 11, 5   997, 11, 5
============================== ============ ============ ============ ============

The top's synthesized cell count is that of the patched RTL's synthesis,
which serves only as the reference of ``equiv``; the layout holds 2.0's
cells. The flat top (own check) reads +48.9 ps setup and +8.0 ps hold
over four modes at SS and FF, as in 2.0.

3 Changed nets
==============

The worst flat paths through the rewired nets over the four modes at SS
and FF (``check-flat-timing`` with ``FLAT_THROUGH``, reports
``build/dft-21/flat/*.through``) are given in the following table.

=============== ================= ================= ====================================
Net             Setup (worst)     Hold (worst)      Role
=============== ================= ================= ====================================
net7704         +172.3 ps, bist   +145.1 ps, func   ID-read term into cfg_rdata[9]'s XOR
_30069_         +172.3 ps, bist   +108.0 ps, func   ID-read term into cfg_rdata[0]'s XOR
eco21_net_0     +418.8 ps, bist   +108.0 ps, func   XOR out, cfg_rdata[0] read term
eco21_net_1     +390.1 ps, bist   +127.8 ps, func   XOR out, cfg_rdata[9] read term
eco21_net_2     +18,421.5 ps      +50.2 ps, func    XOR out, dr_shift[29] D (tck)
_32526_         +18,299.7 ps      +127.2 ps, func   Capture-DR under IDCODE
=============== ================= ================= ====================================

Setup is at SS and hold at FF in each row. No spare buffer served hold.

4 Identity in simulation
========================

``gatesim`` ran the 2.1 bench on the synthesized and the final top netlists
from three random starts and from all ones, and passed 24 of 24. Its runs
read ID over AHB-Lite after every reset and IDCODE over the TAP after
Test-Logic-Reset, after loading IDCODE and after ``trst_n`` in traffic, and
the ``tap_bist,bist_faults`` run plants one fault in each of the 12 macros
and reads the BIST status over the TAP. To show that the expectations bite,
the 2.1 configuration was pointed at the 2.0 netlists (a copy under
``build/eco21/bad/``, ``signoff run ... --only gatesim``): 0 of 24 passed,
with lines such as the following.

.. code-block:: text

   fail synth/test=workload: ... read of 0x0000 gave 0x4a4d0100, expected 0x4a4d0201
   ERROR: IDCODE after loading IDCODE read 0x14a4d001, expected 0x24a4d001

The five identity mutants of ``eco/2.1/mutants/`` were each caught by
``make eco21-mutants`` (66 min 35 s, before the bench's cancel-entry
probe was added; that probe stands behind a define that the mutant runs
do not set).

5 Own checks
============

All ten own checks passed on the 2.1 top: chains, scan flush of every
chain at both levels, reset X, Vt, utilization 60.1%, outline, flat timing,
clocks, IR (levels summed 2.57% VDD and 2.45% VSS at 1.25 times the
workload) and views. The views agree with the flat top within 1.9 ps
(``desc0_ready`` hold); the ``fb`` inputs' setup into ``ack_room`` now
differs by +0.2 ps. ``check-handoff-sdc`` was not run in this release: the
constraints are 2.0's files, resolved in ``make all`` on the 2.0 layouts.
