.. ===========================================================================
.. release-1.1.rst - the release run of Jacinth-MLS 1.1
.. ===========================================================================

=========================================
rel11-01: Release Run of 1.1
=========================================

1 Run
=====

The release run ``rel11-01`` was one invocation of ``make signoff-eco`` in
a fresh clone of commit ``7bce5f2``, with ``build/`` linked to an empty
folder::

  git clone REPOSITORY release && cd release && git checkout 7bce5f2
  ln -s /var/cache/EMPTY-FOLDER build
  make signoff-eco

``make signoff-eco`` removes any earlier layout, hand-off and ECO, rebuilds
release 1.0 with ``make all``, applies the ECO with ``make eco
eco-verification`` (patched copies, resynthesis, the cone swap on the
routed slice, the top's GDS merge and the views of both levels), runs the
sign-off command on ``signoff/mls_slice_eco.toml`` and then on
``signoff/jacinth_mls_eco.toml`` (``-j 12``, no ``--record``, so the record
check compared every figure with ``runs/signoff.csv``), and the own checks
on the ECO layouts (``make checks-eco``). The layout ran at 4 threads. A CI
run on a separate clone of the same commit shared the machine for its first
23 minutes.

=========================== ==========================================
Item                        rel11-01
=========================== ==========================================
Commit                      ``7bce5f2``
Wall time                   57 min 40 s
Exit status                 0
mls_slice                   SIGNOFF OPEN, 29 checks passed, goals open
jacinth_mls                 SIGNOFF OPEN, 29 checks passed, levels open
Own checks                  CHECKS PASS, 10 checks on the ECO layouts
=========================== ==========================================

The sign-off lines, as printed::

  SIGNOFF OPEN mls_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN jacinth_mls_eco (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
  CHECKS PASS: 10 checks on the final netlists

Neither level is signed off. The slice's only open check is its goals: the
duplicate-heavy run gives 649 words per link per 1,000 cycles against 850,
and an acceptance of 0.650 of its bound against 0.85. Both rows stand in
``signoff/pending`` with their cause. The top's only open check is
``levels``, which reads the slice's OPEN verdict; every other check of the
top passed, its goals (throughput 997, latency 11, backlog 5, die area)
among them. The record check passed at both levels (26 of 26 figures each).

The 1.0 netlists that ``make all`` rebuilt are the release-1.0 files (sha256
``0df3382d2c62`` and ``086ff07be35a``), and the ECO netlist equals that of
the development run ``eco-03`` (``e00fba3df8ca``). The own checks leave out
the hand-off's resolved constraints, which are release 1.0's; their check
was not run on the ECO layouts.

2 Figures
=========

The figures of both levels are given in the following table, beside those
of release 1.0's release run ``rel-03``.

============================== ============ ============ ============ ============
Figure                         mls_slice    mls_slice    jacinth_mls  jacinth_mls
                               1.1          1.0          1.1          1.0
============================== ============ ============ ============ ============
Setup slack                    +51.0 ps     +56.4 ps     +52.9 ps     +52.9 ps
Hold slack                     +7.6 ps      +7.6 ps      +7.9 ps      +7.9 ps
Power, dup_heavy, SS           16.26 mW     16.19 mW     97.94 mW     97.67 mW
Static drop                    0.40%        0.40%        1.31% VDD,   1.31% VDD,
                                                         1.38% VSS    1.38% VSS
Mutants, all and control       30/30, 20/20 30/30, 20/20 30/30, 17/20 30/30, 17/20
Coverage, lines and branches   100%, 100%   100%, 100%   100%, 100%   100%, 100%
dup_heavy link use             649          650          649          650
dup_heavy acceptance           392          390          392          390
============================== ============ ============ ============ ============

The slice's [frozen] table against the routed 1.0 slice: ports, pins, pin
order, outline and clock tree unchanged; 335 cells added, 316 removed, 112
resized, 20 moved, 1,051 nets rerouted. Flat timing over both levels gives
+28.3 ps setup and +5.6 ps hold over 4 modes at SS and FF, the top's views
follow the flat top within 5 ps, and the drop summed over both levels stays
within 3% at 1.25 times the workload.
