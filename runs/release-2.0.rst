.. ===========================================================================
.. release-2.0.rst - the release run of Jacinth-MLS 2.0
.. ===========================================================================

=========================================
rel20-01: Release Run of 2.0
=========================================

1 Run
=====

The release run ``rel20-01`` was one invocation of ``make signoff`` in a
fresh clone of commit ``4558421``, whose ``build/`` started empty::

  git clone REPOSITORY release && cd release && git checkout 4558421
  make signoff

``make signoff`` removes any earlier layout and hand-off, builds both levels
from RTL to GDS with their views and hand-off (``make all``), holds the
layouts to the floorplan (``make check-layout-final``), runs the sign-off
command on ``signoff/mls_slice.toml`` and then on ``signoff/jacinth_mls.toml``
(``-j 12``, no ``--record``, so the record check compared every figure with
``runs/signoff.csv``) and the own checks (``make checks CHECK_STAGE=final``).
The layout ran at 4 threads. A hand-mutant run of the bench shared the
machine throughout.

=========================== ==========================================
Item                        rel20-01
=========================== ==========================================
Commit                      ``4558421``
Wall time                   67 min 10 s
Exit status                 2, from the own checks
mls_slice                   SIGNOFF PASS, 28 checks passed
jacinth_mls                 SIGNOFF PASS, 29 checks passed
Own checks                  10 of 11 pass; check-views fails
=========================== ==========================================

The sign-off lines, as printed (excerpts of both reports are in
``runs/signoff-slice-2.0.txt`` and ``runs/signoff-top-2.0.txt``)::

  SIGNOFF PASS mls_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jacinth_mls: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  CHECKS FAIL: check-views

Both levels are signed off with the locked limits unchanged. The top's
goals passed: 860 words per link per 1,000 cycles in ``dup_heavy`` against
850, an acceptance of 0.891 of its bound against 0.85, throughput 997,
latency 11, backlog 5 and both die areas. The record check passed at both
levels (27 of 27 figures at the top). The clone stood outside the project's
folder, where the sign-off command finds no locked limits to compare, so
``lock`` was not applicable there; ``signoff lock`` in the project's
checkout of the same commit gave LOCK PASS, and the development runs
signoff-slice-2.0 and signoff-top-2.0 passed it on the same layouts.

The netlists and DEFs that the run built are bit for bit those of the
development layout layout2-08 (sha256 ``5b26bb27b7b9`` slice and
``0714eee1fca1`` top netlists), on which ``runs/signoff.csv`` was recorded.

2 Figures
=========

The figures of both levels are given in the following table, beside those
of release 1.1's release run ``rel11-01``.

============================== ============ ============ ============ ============
Figure                         mls_slice    mls_slice    jacinth_mls  jacinth_mls
                               2.0          1.1          2.0          1.1
============================== ============ ============ ============ ============
Setup slack                    +58.3 ps     +51.0 ps     +53.5 ps     +52.9 ps
Hold slack                     +8.0 ps      +7.6 ps      +9.4 ps      +7.9 ps
Power, dup_heavy, SS           16.99 mW     16.26 mW     105.11 mW    97.94 mW
Static drop                    0.40%        0.40%        1.65% VDD,   1.31% VDD,
                                                         1.55% VSS    1.38% VSS
Cells synthesized              14,602       14,565       31,431       25,612
Mutants, all and control       30/30, 20/20 30/30, 20/20 30/30, 17/20 30/30, 17/20
Coverage, lines and branches   100%, 100%   100%, 100%   100%, 100%   100%, 100%
dup_heavy link use             860          649          860          649
dup_heavy acceptance           537 of 603   392 of 603   537 of 603   392 of 603
============================== ============ ============ ============ ============

3 Own checks
============

Ten checks passed: chains (3,652 or 3,653 a top chain), scan flush of both
levels, reset X, SLVT share, utilization 60.1%, outline, flat timing over
both levels (+48.9 ps setup, +8.0 ps hold over 4 modes at SS and FF), clock
arrival at the port registers, drop summed over both levels (2.57% VDD and
2.45% VSS at 1.25 times the workload, against 3%) and the resolved hand-off
constraints of every mode and corner (within 1 ps of the sign-off). The
views check failed::

  FAIL  func SS fb in setup: view 472.6 ps, flat 465.4 ps, off by +7.2 ps (u_tracker.g_bank[2].u_bank.ack_room$_DFF_P_/D)
  FAIL  scan SS fb in setup: view 9094.6 ps, flat 9087.4 ps, off by +7.2 ps (u_tracker.g_bank[2].u_bank.ack_room$_DFF_P_/D)
  VIEWS COMPARISON FAIL: 2 faults

Every other of the 120 compared paths agrees within 1.9 ps. What was
learnt of the cause, and the one attempt made, are in the Jacinth-MLS Own
Checks document, section 13. The miss stays listed.

4 Not run
=========

The hand mutants (``make hand-mutants``) are not part of ``make signoff``;
their verdicts are in the verification document. CI ran on a separate
clone of the final commit (``runs/runs.csv``).
